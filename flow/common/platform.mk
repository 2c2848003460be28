# kit and macro views
PLATFORM := ihp-sg13g2
PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
STD_SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STD_FAST_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
STD_TYP_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

SRAM_NAME := RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_LEF := $(SRAM_DIR)/lef/$(SRAM_NAME).lef
SRAM_GDS := $(SRAM_DIR)/gds/$(SRAM_NAME).gds
SRAM_SLOW_LIB := $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
SRAM_FAST_LIB := $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
SRAM_TYP_LIB := $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib

# Results repeat exactly only at a fixed thread count.
NUM_CORES := 8
