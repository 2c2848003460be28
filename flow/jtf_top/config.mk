PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
include $(PROJECT_DIR)/flow/common/platform.mk

export DESIGN_NAME = jtf_top
export PLATFORM
export PLATFORM_DIR
export NUM_CORES = 4

export VERILOG_FILES = $(TOP_VERILOG_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/jtf_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8317

# The sectors are hardened: Yosys gets no sector source, only the cell of the
# abstract's typical view, and maps none of the sector's logic.
export SYNTH_BLACKBOXES = jtf_sector
export ADDITIONAL_LEFS = $(TOP_SECTOR_LEF)
export ADDITIONAL_LIBS = $(TOP_SECTOR_TYP_LIB)
export ADDITIONAL_TYP_LIBS = $(TOP_SECTOR_TYP_LIB)
export ADDITIONAL_SLOW_LIBS = $(TOP_SECTOR_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(TOP_SECTOR_FAST_LIB)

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
