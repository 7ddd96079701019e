PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# DESIGN
export PLATFORM    = asap7
export DESIGN_NAME = acacia_mpr

ifeq ($(origin VERILOG_FILES),undefined)
export VERILOG_FILES := $(shell cd $(PROJECT_DIR) && python3 -c 'import json, glob, os; files = json.load(open("design.json"))["files"] if os.path.exists("design.json") else sorted(glob.glob("rtl/*.sv")); print(" ".join(os.path.abspath(f) for f in files if f.startswith("rtl/")))')
endif

export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc

# LIBRARIES
# LVT comes first, so flops and clock buffers take it.
export ASAP7_USE_VT = LVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Synthesis maps at the slow corner. Placement and later stages time both.
export CORNER  = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ABC_CLOCK_PERIOD_IN_PS := $(shell sed -n 's/^set clk_period \([0-9.]*\).*/\1/p' $(PROJECT_DIR)/constraints/clocks_func.tcl)

# The stock adder map gives FAx1 and HAxp5 chains that miss the clock.
export ADDER_MAP_FILE =
