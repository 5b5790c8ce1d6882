# Release 1.1: decoder resynchronisation ECO

ECO_NAME := decoder_resync
ECO_DIR := eco/$(ECO_NAME)
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_RTL_PATCH := $(ECO_DIR)/rtl.patch
ECO_TB_PATCH := $(ECO_DIR)/tb.patch

.PHONY: eco-src eco-bench-base

# Copy the released RTL, bench and design file, then apply the ECO's patches.
# The copy's design file names the copy's sources, so that the sign-off
# command and the simulators read the patched files.
define eco-copy
	rm -rf $(1).new
	mkdir -p $(1).new
	cp -r rtl tb design.json $(1).new/
	$(foreach patch,$(2),patch -s -p1 -d $(1).new < $(patch) &&) true
	python3 $(ECO_DIR)/design_paths.py $(1).new/design.json $(1)
	rm -rf $(1)
	mv $(1).new $(1)
endef

eco-src: $(ECO_SRC)/stamp

$(ECO_SRC)/stamp: design.json $(wildcard rtl/*.sv tb/*.sv) $(ECO_RTL_PATCH) $(ECO_TB_PATCH) $(ECO_DIR)/design_paths.py
	$(call eco-copy,$(ECO_SRC),$(ECO_RTL_PATCH) $(ECO_TB_PATCH))
	touch $@

# The 1.1 bench on the 1.0.1 RTL, where each new case must fail
ECO_BASE := $(ECO_BUILD)/base
eco-bench-base: $(ECO_BASE)/stamp

$(ECO_BASE)/stamp: design.json $(wildcard rtl/*.sv tb/*.sv) $(ECO_TB_PATCH) $(ECO_DIR)/design_paths.py
	$(call eco-copy,$(ECO_BASE),$(ECO_TB_PATCH))
	touch $@

# Stages of the ECO on the routed stripe
include eco/eco_flow.mk

