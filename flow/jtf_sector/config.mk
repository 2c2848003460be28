FLOW_CONFIG_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_CONFIG_DIR)/../..)
include $(PROJECT_DIR)/flow/common/platform.mk

export DESIGN_NAME = jtf_sector
export PLATFORM
export PLATFORM_DIR
export NUM_CORES

export VERILOG_FILES = $(SECTOR_VERILOG_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/jtf_sector.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8317

# macros
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_TYP_LIB)
export ADDITIONAL_TYP_LIBS = $(SRAM_TYP_LIB)
export ADDITIONAL_SLOW_LIBS = $(SRAM_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(SRAM_FAST_LIB)
export ADDITIONAL_GDS = $(SRAM_GDS)
export CORNERS = slow fast

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_INCLUDE_DIRS = $(PROJECT_DIR)/rtl
export VERILOG_DEFINES = $(NBINS_DEFINE)
export SYNTH_HIERARCHICAL = 0
export SYNTH_REPEATABLE_BUILD = 1

# The default ABC script gives slow logic on this kit; the area script maps
# for delay, and synth's own ABC pass only adds a second mapping.
export ABC_AREA = 1
export SYNTH_ARGS = -noabc
