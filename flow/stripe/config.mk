# Stripe synthesis settings

STRIPE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = tdcr_stripe
export DESIGN_NICKNAME = stripe
export PLATFORM = asap7

# Sources and constraints
# Every file of the design is read except the tile's top module, which the
# tile's Liberty view stands for as a black box.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(STRIPE_ROOT)/, $(filter-out rtl/tdcr_tile.sv, \
  $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(STRIPE_ROOT)/design.json)))
export SDC_FILE = $(STRIPE_ROOT)/constraints/stripe_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Tile macro
TILE_VIEWS ?= $(STRIPE_ROOT)/build/stripe/tile-views
export ADDITIONAL_LEFS = $(TILE_VIEWS)/tdcr_tile.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/tdcr_tile_slow.lib

# Mapping at the slow corner
# LVT comes first, so flip-flops and clock buffers are LVT; RVT serves
# paths with slack. SLVT is left out to keep within its cell share.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Keep module boundaries
# Cells then carry their module's path, which the spine placement and the
# timing reports use.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
