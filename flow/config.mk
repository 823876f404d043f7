# ORFS synthesis settings for ska

export DESIGN_NAME = ska
export DESIGN_NICKNAME = ska
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/ska.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM views, read from the platform in place
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# corner and threshold voltages
# We map at the slow corner with LVT and RVT only, and leave SLVT out until placed timing shows where it is needed.
# LVT comes first, so flops and clock buffers are LVT. With RVT first, place-5 had 83% RVT cells and missed the
# directory paths by up to 150 ps, where LVT is about 15% faster.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# mapping
# ABC's area script after a plain synth pass, with no adder map. The stock delay script has not been compared
# on this design yet.
export ABC_CLOCK_PERIOD_IN_PS = 1176
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_MEMORY_MAX_BITS = 4096
