# Own report checks

REPORT_DIR := scripts/report
REPORT_BUILD := build/own-reports
REPORT_TILE_ODB ?= build/tile/6_final.odb
REPORT_STRIPE_ODB ?= build/stripe/6_final.odb
REPORT_TILE_SCAN_ODB ?= build/tile/2_1_scan.odb
REPORT_TILE_RUN ?= build/signoff/tile
REPORT_STRIPE_RUN ?= build/signoff/stripe
REPORT_FLAT_JOBS ?= 2
REPORT_CHECKS := own-slvt own-outline own-channels own-ir own-ir-maps own-flat-timing
REPORT_TOOL := $(REPORT_DIR)/run.sh

.PHONY: own-reports $(REPORT_CHECKS)

# Each check keeps its log, and a failure fails the recipe through the pipe.
$(REPORT_CHECKS): SHELL := /bin/bash
$(REPORT_CHECKS): .SHELLFLAGS := -o pipefail -c

# run every check, then report those that failed
own-reports:
	@failed=""; \
	for check in $(REPORT_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-reports: FAIL:$$failed"; exit 1; fi; \
	echo "own-reports: PASS"

own-slvt:
	@mkdir -p $(REPORT_BUILD)
	$(REPORT_TOOL) openroad $(REPORT_DIR)/slvt.tcl $(REPORT_TILE_ODB) $(REPORT_STRIPE_ODB) \
	  2>&1 | tee $(REPORT_BUILD)/slvt.log

own-outline:
	@mkdir -p $(REPORT_BUILD)
	$(REPORT_TOOL) openroad $(REPORT_DIR)/outline.tcl $(REPORT_TILE_ODB) $(REPORT_TILE_SCAN_ODB) \
	  2>&1 | tee $(REPORT_BUILD)/outline.log

own-channels:
	@mkdir -p $(REPORT_BUILD)
	$(REPORT_TOOL) openroad $(REPORT_DIR)/channels.tcl $(REPORT_STRIPE_ODB) \
	  2>&1 | tee $(REPORT_BUILD)/channels.log

own-ir:
	@mkdir -p $(REPORT_BUILD)
	python3 $(REPORT_DIR)/ir_margin.py $(REPORT_TILE_RUN)/report.json $(REPORT_STRIPE_RUN)/report.json \
	  2>&1 | tee $(REPORT_BUILD)/ir.log

own-ir-maps:
	@mkdir -p $(REPORT_BUILD)
	python3 $(REPORT_DIR)/ir_maps.py $(REPORT_BUILD)/ir-maps tile=$(REPORT_TILE_RUN) stripe=$(REPORT_STRIPE_RUN) \
	  2>&1 | tee $(REPORT_BUILD)/ir_maps.log

own-flat-timing:
	@mkdir -p $(REPORT_BUILD)
	$(REPORT_DIR)/flat_timing.sh $(REPORT_STRIPE_RUN) $(REPORT_TILE_RUN) $(REPORT_BUILD)/flat-timing $(REPORT_FLAT_JOBS) \
	  2>&1 | tee $(REPORT_BUILD)/flat_timing.log
