# ECO stripe synthesis settings

# Take every setting of the stripe's own synthesis
include $(dir $(lastword $(MAKEFILE_LIST)))../stripe/config.mk

# Read the patched copy of the sources
# The copy's design file names its sources under the ECO's build folder,
# either relative to the repository or absolute. The tile's top module
# stays out, as in the stripe's synthesis.
export VERILOG_FILES = $(shell python3 -c 'import json, os, sys; \
  print(" ".join(os.path.join(sys.argv[2], name) for name in json.load(open(sys.argv[1]))["files"] \
  if not name.endswith("rtl/tdcr_tile.sv")))' $(ECO_DESIGN) $(STRIPE_ROOT))
