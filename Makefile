# Bromo-RTE build

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_CONFIG := signoff/bromo_rte-1.4.toml
BUILD := build

# Release 1.2 is built from its own commit, in a folder of its own. That commit's flow
# builds releases 1.0 and 1.1 in turn from release 1.1's commit, in its own build folder.
RELEASE_COMMIT := 90a78a270b6f6f6d3be00a00712f5dd983dc9b52
RELEASE_DIR := build/release-1.2
RELEASE_1_2_DEF := $(RELEASE_DIR)/build/bromo_rte/final/bromo_rte.def
RELEASE_1_2_SHA256 := 3edc24f595fc6edede269cad2faf2c37143ad4f70f546c3ac326594f07ca4ae7
RELEASE_MAKE = env -u MAKEFLAGS -u MFLAGS -u FLOW_BUILD $(MAKE) --no-print-directory -C $(RELEASE_DIR) THREADS=8

# Placed design targets: 11 macros per slice at NUM_SLICES = 2, and the placed
# utilization allowed once scan flops, repair buffers and taps are in
MACRO_COUNT := 22
MAX_UTILIZATION := 72

.PHONY: all lint bench ci ci-parts early check-floorplan check-floorplan-routed signoff-function signoff handoff help handoff-views \
  releases signoff-1.0 signoff-1.1 signoff-1.2 handoff-1.0 handoff-1.1 handoff-1.2 handoff-pins period-before pin-places

all: place

help:
	@echo "make lint              lint the RTL"
	@echo "make bench             sign-off's bench, design and lock checks"
	@echo "make model             the two Murphi models (outside CI)"
	@echo "make synth|floorplan|place   the layout flow"
	@echo "make early             sign-off's early checks on the placed DEF"
	@echo "make check-floorplan   the placed design against the floorplan and scan targets (check-floorplan-routed: the final one)"
	@echo "make fourstate         four-state check that no control output is unknown after reset"
	@echo "make stale             appends held across a close and reopen are dropped"
	@echo "make wrap              repeat hold-off across two wraps of the time base"
	@echo "make scan-shift NETLIST=...   shift a pattern through every scan chain"
	@echo "make clock-report DB=...   insertion and skew per sink group at SS and FF"
	@echo "make check-cells DB=...    SLVT share, hold buffer area, utilization and outline"
	@echo "make cts|route|eco|final   the layout flow on to the GDS and the timing at SS and FF; eco repairs what routing left"
	@echo "make handoff           release 1.4: every hand-off view of the final layout, with its manifest, and its pins against release 1.2's"
	@echo "make signoff           release 1.4: the own checks of the final layout, then its whole sign-off (SIGNOFF_FLAGS=--record renews runs/signoff.csv)"
	@echo "make releases          releases 1.0, 1.1 and 1.2: their layouts, rebuilt from their commits, held to their SHA-256"
	@echo "make signoff-1.0|1.1|1.2, handoff-1.0|1.1|1.2   sign-off or hand-off views of an earlier release, from its commit"
	@echo "make period-before     release 1.2's final layout timed at 640 ps, its failing setup ends by class"
	@echo "make pin-places        flow/pin_places.tcl written again from release 1.2's final DEF"
	@echo "make equiv-synth|equiv-routed   prove the synthesized or routed netlist equal to the RTL"
	@echo "make ci                what CI runs"

include flow/flow.mk
include scripts/checks.mk
include flow/handoff.mk
include tools/fourstate.mk
include tools/scan.mk
include tools/equivalence.mk
include tools/stale.mk
include tools/wrap.mk
-include model/model.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Lint the RTL with the project's memory and clock gate models
lint:
	@echo "lint: RTL of design.json"
	@verilator --lint-only -Wall -Wno-UNUSEDPARAM -Itb/macros $(RTL_FILES) tb/macros/*.sv --top-module bromo_rte

# Run the sign-off checks that need only the sources
bench:
	@signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

signoff-function:
	@signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function

# Judge constraints and taps on the placed layout
early: $(FLOW_BUILD)/place.def
	@signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/place.def --out $(BUILD)/signoff/early

# Hold the placed layout, or the final one, to the floorplan and scan targets
FLOORPLAN_DEF ?= $(FLOW_BUILD)/place.def
check-floorplan: $(FLOORPLAN_DEF)
	@openroad -python -exit -no_init scripts/check_floorplan.py --def $(FLOORPLAN_DEF) \
	  --max-utilization $(MAX_UTILIZATION) --macros $(MACRO_COUNT)

check-floorplan-routed: $(FLOW_BUILD)/final/bromo_rte.def
	@$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DEF=$<

# Shift through the chains of the placed netlist
scan-placed: $(FLOW_BUILD)/place.odb
	@$(MAKE) --no-print-directory scan-shift SCAN_DATABASE=$(FLOW_BUILD)/place.odb

# Run what CI runs at eight threads: the source checks, the flow to the GDS with the
# timing at SS and FF, sign-off's early checks, the own checks of the layout and the
# equivalence of the synthesized and routed netlists with the RTL. The two proofs run
# side by side, since they have no prerequisite and work in folders of their own.
ci: THREADS := 8
ci:
	@$(MAKE) --no-print-directory -j 2 ci-parts
	$(call own_check,check-floorplan-routed,check_floorplan)
	$(call own_check,scan-routed,scan_shift)
	$(call own_check,clock-routed,clock_report)
	$(call own_check,cells-routed,check_cells)
	@$(MAKE) --no-print-directory -j 2 equiv-synth equiv-routed
	@echo "ci: passed"

# Run the source checks beside the flow, two jobs at a time, to keep CI short
ci-parts: lint fourstate stale wrap signoff-function place early check-floorplan scan-placed final

# Run the own checks of the final layout, then the whole sign-off of the files that
# the configuration names, whose frozen check reads release 1.2's final DEF
signoff: final releases
	$(call own_check,check-floorplan,check_floorplan)
	$(call own_check,check-floorplan-routed,check_floorplan)
	$(call own_check,scan-routed,scan_shift)
	$(call own_check,fourstate,fourstate)
	$(call own_check,clock-routed,clock_report)
	$(call own_check,cells-routed,check_cells)
	@$(MAKE) --no-print-directory equiv-routed
	@signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full

# Write the hand-off views of the final layout
handoff-views: $(FLOW_HANDOFF)
	@echo "handoff: $(FLOW_HANDOFF_DIR)"
	@ls -l $(FLOW_HANDOFF_DIR)

# Write the hand-off views, then hold the abstract's pins to release 1.2's, whose views
# are built from its commit, so that release 1.4 drops in where release 1.2 stood
handoff: final
	@$(MAKE) --no-print-directory handoff-views
	@$(MAKE) --no-print-directory handoff-pins

handoff-pins: $(FLOW_HANDOFF_DIR)/bromo_rte.lef handoff-1.2
	@python3 scripts/compare_abstract_pins.py $< $(RELEASE_DIR)/build/bromo_rte/handoff/bromo_rte.lef

# Check out release 1.2's commit, which this clone must hold, in a folder of its own
$(RELEASE_DIR)/.git:
	@git cat-file -e $(RELEASE_COMMIT)^{commit} || { echo "releases: commit $(RELEASE_COMMIT) is not in this clone"; exit 1; }
	@rm -rf $(RELEASE_DIR)/.checkout
	@git clone -q --no-checkout . $(RELEASE_DIR)/.checkout
	@mv $(RELEASE_DIR)/.checkout/.git $@
	@rm -rf $(RELEASE_DIR)/.checkout
	@git -C $(RELEASE_DIR) checkout -q -f $(RELEASE_COMMIT)
	@echo "releases: commit $(RELEASE_COMMIT) checked out in $(RELEASE_DIR)"

# Rebuild release 1.2's layout with its commit's scripts, and releases 1.0 and 1.1 with
# the rule of that commit, which holds their final DEFs to their SHA-256, then hold
# release 1.2's final DEF to its own
releases: $(RELEASE_DIR)/.git
	@$(RELEASE_MAKE) final releases
	@found=$$(sha256sum $(RELEASE_1_2_DEF) | cut -d ' ' -f 1); \
	if [ "$$found" = "$(RELEASE_1_2_SHA256)" ]; then \
	  echo "releases: release 1.2 final DEF rebuilt bit for bit, SHA-256 $$found"; \
	else \
	  echo "releases: release 1.2 final DEF has SHA-256 $$found, not $(RELEASE_1_2_SHA256)"; exit 1; \
	fi

# Run an earlier release's own checks and whole sign-off, or write its hand-off views
signoff-1.0 signoff-1.1 handoff-1.0 handoff-1.1: releases
	@$(RELEASE_MAKE) $@

signoff-1.2: releases
	@$(RELEASE_MAKE) signoff

handoff-1.2: releases
	@$(RELEASE_MAKE) handoff

# Write release 1.2's pin places, which the pin stage of release 1.4 takes, from its
# final DEF
pin-places: releases
	@python3 scripts/pin_places.py $(RELEASE_1_2_DEF) flow/pin_places.tcl --release 1.2

# Time release 1.2's final layout against this commit's constraints, at 640 ps
period-before: releases
	@$(MAKE) --no-print-directory period-report PERIOD_LAYOUT=$(RELEASE_DIR)/build/bromo_rte
