# Budgie-TDCR build

.PHONY: all tile stripe signoff clean

all: tile stripe

include flow/tile/tile.mk
include flow/stripe/stripe.mk
include scripts/report.mk
include scripts/sim.mk

# integration checks, as run on every landing
.PHONY: ci
ci:
	bash scripts/ci.sh
