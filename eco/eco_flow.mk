# Decoder ECO on release 1.0.1's routed stripe

ECO_FLOW := flow/eco
ECO_STRIPE := $(ECO_BUILD)/stripe
ECO_STAMPS := $(ECO_STRIPE)/stamps
ECO_LOGS := $(ECO_STRIPE)/logs

# Release 1.0.1's stripe, where the ECO starts
ECO_START ?= $(STRIPE_BUILD)/6_final.odb
ECO_START_SYNTH ?= $(dir $(ECO_START))1_synth.v
ECO_START_CHAINS ?= $(dir $(ECO_START))scan_chains.txt
ECO_TILE_VIEWS ?= $(STRIPE_TILE_VIEWS)
ECO_TILE_GDS ?= $(STRIPE_TILE_GDS)
ECO_TILE_LEF := $(ECO_TILE_VIEWS)/tdcr_tile.lef

# Placement stages on 4 threads, routing on its own count
ECO_CORES := 4
ECO_ROUTE_CORES ?= 8

.PHONY: eco-synth eco-patch eco-scan eco-spares eco-place eco-route eco-final eco-gds eco-stripe

eco-synth: $(ECO_STRIPE)/1_synth.v
eco-patch: $(ECO_STRIPE)/2_patch.odb
eco-scan: $(ECO_STRIPE)/3_scan.odb
eco-spares: $(ECO_STRIPE)/4_spares.odb
eco-place: $(ECO_STRIPE)/5_place.odb
eco-route: $(ECO_STRIPE)/5_route.odb
eco-final: $(ECO_STRIPE)/6_final.odb
eco-gds: $(ECO_STRIPE)/6_final.gds
eco-stripe: eco-final eco-gds eco-summary

# Content-hash stamps, as in the stripe's flow
define eco-stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "eco: inputs of $(basename $(@F)) changed"; fi
endef

# Synthesis of the patched sources
# The stripe's own settings through ORFS, with the tile as a black box;
# only the source files are the patched copy's.
ECO_RTL = $(ECO_SRC)/stamp $(ECO_RTL_PATCH) $(filter-out %/rtl/tdcr_tile.sv, \
  $(shell test -f $(ECO_SRC)/design.json && python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))'))
ECO_ORFS := env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL $(MAKE) --no-print-directory \
  -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(ECO_FLOW)/config.mk) \
  WORK_HOME=$(abspath $(ECO_STRIPE)/orfs) NUM_CORES=$(STRIPE_CORES) \
  TILE_VIEWS=$(abspath $(ECO_TILE_VIEWS)) ECO_DESIGN=$(abspath $(ECO_SRC)/design.json) \
  DONT_USE_CELLS="$(STRIPE_DONT_USE)"

$(ECO_STAMPS)/synth.sha: $(ECO_RTL) $(STRIPE_SDC) $(STRIPE_FLOW)/config.mk $(ECO_FLOW)/config.mk \
                         $(ECO_TILE_LEF) $(ECO_TILE_VIEWS)/tdcr_tile_slow.lib FORCE
	$(call eco-stamp,$(ECO_ORFS) $(STRIPE_TOOLS))

$(ECO_STRIPE)/1_synth.v: $(ECO_STAMPS)/synth.sha
	@mkdir -p $(ECO_LOGS)
	@echo "eco: synthesis of $(ECO_SRC)"
	@start=$$(date +%s); \
	$(ECO_ORFS) clean_synth > $(ECO_LOGS)/synth.log 2>&1; \
	$(ECO_ORFS) synth >> $(ECO_LOGS)/synth.log 2>&1 || { tail -30 $(ECO_LOGS)/synth.log; exit 1; }; \
	echo "eco: synthesis took $$(( $$(date +%s) - start )) s"
	cp $(ECO_STRIPE)/orfs/results/asap7/stripe/base/1_2_yosys.v $@
	cp $(ECO_STRIPE)/orfs/reports/asap7/stripe/base/synth_stat.txt $(ECO_STRIPE)/synth_stat.txt

# OpenROAD sessions of the ECO
ECO_COMMON := $(ECO_FLOW)/setup.tcl $(STRIPE_FLOW)/setup.tcl $(STRIPE_SDC) $(ECO_TILE_LEF) \
  $(ECO_TILE_VIEWS)/tdcr_tile_slow.lib $(ECO_TILE_VIEWS)/tdcr_tile_fast.lib
eco-openroad = env DONT_USE_CELLS="$(STRIPE_DONT_USE)" STRIPE_FLOW=$(STRIPE_FLOW) STRIPE_BUILD=$(ECO_STRIPE) \
  TILE_VIEWS=$(ECO_TILE_VIEWS) STRIPE_SDC=$(STRIPE_SDC) STRIPE_CORES=$(1) \
  ECO_FLOW=$(ECO_FLOW) ECO_START=$(ECO_START) ECO_START_CHAINS=$(ECO_START_CHAINS) \
  ECO_PATCH=$(ECO_STRIPE)/patch.txt ECO_REMOVED=$(ECO_STRIPE)/removed_cells.txt \
  openroad -no_init -no_splash -exit -threads $(1)

# One session: its log name, its script, the thread count and any
# variables of its own
define eco-session
	@mkdir -p $(ECO_LOGS)
	@echo "eco: $(1) on $(3) threads"
	@start=$$(date +%s); \
	$(4) $(call eco-openroad,$(3)) $(2) > $(ECO_LOGS)/$(1).log 2>&1 \
	  || { grep -v STA-1 $(ECO_LOGS)/$(1).log | tail -30; exit 1; }; \
	grep -h "^eco:\|^stripe:" $(ECO_LOGS)/$(1).log; \
	echo "eco: $(1) took $$(( $$(date +%s) - start )) s"
endef

# Patch: compare the netlists, then edit the routed database
# The comparison reads the gates' functions from the kit's Liberty.
ECO_GATE_LIBS := $(foreach group,AO_LVT AO_RVT OA_LVT OA_RVT SIMPLE_LVT SIMPLE_RVT,$(wildcard \
  $(STRIPE_KIT)/lib/NLDM/asap7sc7p5t_$(group)_TT_nldm_211120.lib.gz)) \
  $(wildcard $(STRIPE_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_[LR]VT_TT_nldm_220122.lib.gz)
$(ECO_STAMPS)/2_patch.sha: $(ECO_START) $(ECO_START_SYNTH) $(ECO_STRIPE)/1_synth.v $(ECO_FLOW)/netlist.tcl \
                           $(ECO_FLOW)/compare.py $(ECO_FLOW)/patch.tcl $(ECO_COMMON) FORCE
	$(call eco-stamp,$(ECO_CORES) $(STRIPE_TOOLS))

$(ECO_STRIPE)/2_patch.odb: $(ECO_STAMPS)/2_patch.sha
	@mkdir -p $(ECO_LOGS)
	@for netlist in start eco; do \
	  source=$$( [ $$netlist = start ] && echo $(ECO_START_SYNTH) || echo $(ECO_STRIPE)/1_synth.v ); \
	  env ECO_NETLIST=$$source ECO_CONNECTIVITY=$(ECO_STRIPE)/connectivity_$$netlist.txt \
	    $(call eco-openroad,$(ECO_CORES)) $(ECO_FLOW)/netlist.tcl > $(ECO_LOGS)/netlist_$$netlist.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/netlist_$$netlist.log; exit 1; }; \
	  grep -h "^eco:" $(ECO_LOGS)/netlist_$$netlist.log; \
	done
	@python3 $(ECO_FLOW)/compare.py $(ECO_STRIPE)/connectivity_start.txt $(ECO_STRIPE)/connectivity_eco.txt \
	  $(ECO_STRIPE)/patch.txt $(ECO_GATE_LIBS) > $(ECO_LOGS)/compare.log 2>&1 || { cat $(ECO_LOGS)/compare.log; exit 1; }
	@cat $(ECO_LOGS)/compare.log
	$(call eco-session,patch,$(ECO_FLOW)/patch.tcl,$(ECO_CORES))

# Scan, spares and placement of the new cells
define eco-stage
$(ECO_STAMPS)/$(1).sha: $(ECO_STRIPE)/$(3).odb $(ECO_FLOW)/$(2).tcl $(ECO_COMMON) $(4) FORCE
	$$(call eco-stamp,$(ECO_CORES) $(STRIPE_TOOLS))

$(ECO_STRIPE)/$(1).odb: $(ECO_STAMPS)/$(1).sha
	$$(call eco-session,$(2),$(ECO_FLOW)/$(2).tcl,$(ECO_CORES))
endef

$(eval $(call eco-stage,3_scan,scan,2_patch,$(ECO_START_CHAINS)))
$(eval $(call eco-stage,4_spares,spares,3_scan))
$(eval $(call eco-stage,5_place,place,4_spares,$(ECO_START)))

# Routing of the changed nets
$(ECO_STAMPS)/5_route.sha: $(ECO_STRIPE)/5_place.odb $(ECO_START) $(ECO_FLOW)/route.tcl $(ECO_COMMON) FORCE
	$(call eco-stamp,$(ECO_ROUTE_CORES) $(STRIPE_TOOLS))

# Each session routes one window, or leaves a net that DRT-1231 named to
# the next, until the last writes 5_route.odb.
$(ECO_STRIPE)/5_route.odb: $(ECO_STAMPS)/5_route.sha
	@mkdir -p $(ECO_LOGS) $(ECO_STRIPE)/reports
	@rm -f $(ECO_STRIPE)/5_route_window.odb $@ $(ECO_STRIPE)/reports/eco_route_retried.txt
	@from=5_place; \
	for session in 1 2 3 4 5 6 7 8; do \
	  echo "eco: routing session $$session from $$from on $(ECO_ROUTE_CORES) threads"; \
	  start=$$(date +%s); \
	  env ECO_ROUTE_FROM=$$from $(call eco-openroad,$(ECO_ROUTE_CORES)) $(ECO_FLOW)/route.tcl \
	    > $(ECO_LOGS)/route_$$session.log 2>&1 || { grep -v STA-1 $(ECO_LOGS)/route_$$session.log | tail -30; exit 1; }; \
	  grep -h "^eco:\|^stripe:\|DRT-1231" $(ECO_LOGS)/route_$$session.log; \
	  echo "eco: routing session $$session took $$(( $$(date +%s) - start )) s"; \
	  if [ -f $@ ]; then exit 0; fi; \
	  from=5_route_window; \
	done; \
	echo "eco: routing did not end in 8 sessions"; exit 1

# Timing repair, fill and final views by the stripe's own stages
# The stripe's extraction, routed timing ECO and final stage read and
# write the ECO's folder under the stripe's stage names.
$(ECO_STAMPS)/5_route_spef.sha: $(ECO_STRIPE)/5_route.odb $(STRIPE_FLOW)/extract.tcl $(ECO_COMMON) FORCE
	$(call eco-stamp,$(STRIPE_TOOLS))

$(ECO_STRIPE)/5_route.spef: $(ECO_STAMPS)/5_route_spef.sha
	$(call eco-session,extract_5_route,$(STRIPE_FLOW)/extract.tcl,$(ECO_CORES),env STRIPE_STAGE=5_route)

$(ECO_STAMPS)/5_3_eco.sha: $(ECO_STRIPE)/5_route.odb $(ECO_STRIPE)/5_route.spef $(STRIPE_FLOW)/eco.tcl $(ECO_COMMON) FORCE
	$(call eco-stamp,$(ECO_ROUTE_CORES) $(STRIPE_TOOLS))

$(ECO_STRIPE)/5_3_eco.odb: $(ECO_STAMPS)/5_3_eco.sha
	$(call eco-session,timing_repair,$(STRIPE_FLOW)/eco.tcl,$(ECO_ROUTE_CORES))

$(ECO_STAMPS)/6_final.sha: $(ECO_STRIPE)/5_3_eco.odb $(STRIPE_FLOW)/final.tcl $(ECO_COMMON) FORCE
	$(call eco-stamp,$(ECO_CORES) $(STRIPE_TOOLS))

$(ECO_STRIPE)/6_final.odb: $(ECO_STAMPS)/6_final.sha
	$(call eco-session,final,$(STRIPE_FLOW)/final.tcl,$(ECO_CORES))

# GDS from the final DEF, as the stripe's is streamed
$(ECO_STAMPS)/gds.sha: $(ECO_STRIPE)/6_final.odb $(ECO_TILE_LEF) $(ECO_TILE_GDS) FORCE
	$(call eco-stamp,$(shell klayout -v))

$(ECO_STRIPE)/6_final.gds: $(ECO_STAMPS)/gds.sha
	@mkdir -p $(ECO_LOGS)
	@echo "eco: gds"
	@test -s $(ECO_TILE_GDS) || { echo "eco: no tile GDS at $(ECO_TILE_GDS), so the tiles would stream empty"; exit 1; }
	@start=$$(date +%s); \
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(STRIPE_KIT)/KLayout/asap7.lyt --output $(ECO_STRIPE)/klayout.lyt \
	  --lef-files $(STRIPE_KIT)/lef/asap7_tech_1x_201209.lef \
	    $(STRIPE_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(STRIPE_KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	    $(abspath $(ECO_TILE_LEF)) \
	  --reference-dir $(ECO_STRIPE) > $(ECO_LOGS)/gds.log 2>&1 || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }; \
	env -u GDS_ALLOW_EMPTY klayout -zz -rd design_name=tdcr_stripe \
	  -rd in_def=$(ECO_STRIPE)/6_final.def \
	  -rd in_files="$(STRIPE_KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(STRIPE_KIT)/gds/asap7sc7p5t_28_R_220121a.gds $(abspath $(ECO_TILE_GDS))" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO_STRIPE)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(ECO_LOGS)/gds.log 2>&1 || { rm -f $@; tail -20 $(ECO_LOGS)/gds.log; exit 1; }; \
	grep -h "ERROR\|WARN" $(ECO_LOGS)/gds.log | head -20; \
	echo "eco: gds took $$(( $$(date +%s) - start )) s"

# Cells and nets of the final database against the start
.PHONY: eco-summary
eco-summary: $(ECO_STRIPE)/reports/eco_summary.txt

$(ECO_STRIPE)/reports/eco_summary.txt: $(ECO_STRIPE)/6_final.odb $(ECO_START) $(ECO_FLOW)/summary.tcl
	@mkdir -p $(@D)
	$(call eco-session,summary,$(ECO_FLOW)/summary.tcl,$(ECO_CORES))
	grep -h "^eco:" $(ECO_LOGS)/summary.log > $@
