# Own simulation checks

OWN_SIM := build/own-sim
OWN_SIM_THREADS := 3

# Take the final netlist where it has been written, else the final database.
# The stripe's tile instances take the tile database that its views came from.
OWN_SIM_TILE ?= $(firstword $(wildcard build/tile/6_final.v build/tile/6_final.odb) build/tile/6_final.odb)
OWN_SIM_STRIPE ?= $(firstword $(wildcard build/stripe/6_final.v build/stripe/6_final.odb) build/stripe/6_final.odb)
OWN_SIM_STRIPE_TILE ?= $(or $(STRIPE_TILE_ODB),build/tile/6_final.odb)

OWN_SCAN_TILE = python3 scripts/sim/scan_shift.py tile $(OWN_SIM_TILE) \
  --chain-report build/tile/scan_chains.txt --threads $(OWN_SIM_THREADS) --out $(OWN_SIM)/scan-tile
OWN_SCAN_STRIPE = python3 scripts/sim/scan_shift.py stripe $(OWN_SIM_STRIPE) --tile $(OWN_SIM_STRIPE_TILE) \
  --chain-report build/stripe/scan_chains.txt --threads $(OWN_SIM_THREADS) --out $(OWN_SIM)/scan-stripe
OWN_XCHECK_TILE = python3 scripts/sim/xcheck.py tile --out $(OWN_SIM)/xcheck-tile
OWN_XCHECK_STRIPE = python3 scripts/sim/xcheck.py stripe --out $(OWN_SIM)/xcheck-stripe

.PHONY: own-scan own-scan-tile own-scan-stripe own-xcheck own-xcheck-tile own-xcheck-stripe

# Run both levels even when the first fails, and fail if either does.
own-scan:
	@status=0; $(OWN_SCAN_TILE) || status=1; $(OWN_SCAN_STRIPE) || status=1; exit $$status

own-xcheck:
	@status=0; $(OWN_XCHECK_TILE) || status=1; $(OWN_XCHECK_STRIPE) || status=1; exit $$status

# one level at a time
own-scan-tile:
	$(OWN_SCAN_TILE)

own-scan-stripe:
	$(OWN_SCAN_STRIPE)

own-xcheck-tile:
	$(OWN_XCHECK_TILE)

own-xcheck-stripe:
	$(OWN_XCHECK_STRIPE)
