# Budgie-TDCR tile synthesis

TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = tdcr_tile
export DESIGN_NICKNAME = tile
export PLATFORM = asap7

# sources and constraints
VERILOG_FILES ?= $(addprefix $(TILE_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(TILE_ROOT)/designs/tile.json'))['files']))"))
export VERILOG_FILES
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TILE_ROOT)/constraints/tile_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Map at the slow corner, LVT first. The LVT library then gives the flip-flops
# and clock buffers, and RVT holds the port driver that the SDC names.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# The stock adder map (FAx1, HAxp5) gives slow carry chains at this size.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Keep the units as modules, so that cell names carry their unit.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
