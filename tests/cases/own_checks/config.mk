export PLATFORM = asap7
export DESIGN_NAME = check_block
export DESIGN_NICKNAME = check_block

CASE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export VERILOG_FILES = $(CASE_DIR)/check_block.v
export SDC_FILE = $(CASE_DIR)/check_block.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

export CORE_UTILIZATION = 35
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 4
export MACRO_PLACE_HALO = 2 2
export PLACE_DENSITY = 0.55
export SKIP_LAST_GASP = 1
