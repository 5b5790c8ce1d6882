# Budgie-TDCR build

.PHONY: all tile stripe signoff clean

all: tile stripe

include flow/tile/tile.mk
include flow/stripe/stripe.mk
include flow/handoff.mk
include scripts/report.mk
include scripts/sim.mk
include model/model.mk

# integration checks, as run on every landing
.PHONY: ci
ci:
	bash scripts/ci.sh

# every level to GDS, the sign-off command on each, then the own checks
signoff:
	bash scripts/signoff.sh
