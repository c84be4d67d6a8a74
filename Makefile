# Bromo-RTE build

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_CONFIG := signoff/bromo_rte.toml
BUILD := build

# Release 1.1 is a margin ECO on the final database of release 1.0, in a build folder of its own
MARGIN_BUILD := build/bromo_rte_margin
MARGIN_CONFIG := signoff/bromo_rte_margin.toml
MARGIN_VARS = FLOW_BUILD=$(MARGIN_BUILD) FLOW_ECO_START=$(FLOW_BUILD)/final/bromo_rte.odb \
  SCAN_BUILD=$(MARGIN_BUILD)/scan_shift $(EQUIVALENCE_MARGIN_VARS)
MARGIN_MAKE = $(MAKE) --no-print-directory $(MARGIN_VARS)

# Placed design targets: 11 macros per slice at NUM_SLICES = 2, and the placed
# utilization allowed once scan flops, repair buffers and taps are in
MACRO_COUNT := 22
MAX_UTILIZATION := 72

.PHONY: all lint bench ci ci-parts early check-floorplan signoff-function signoff handoff help eco-margin signoff-1.0 handoff-views handoff-1.0

all: place

help:
	@echo "make lint              lint the RTL"
	@echo "make bench             sign-off's bench, design and lock checks"
	@echo "make model             the two Murphi models (outside CI)"
	@echo "make synth|floorplan|place   the layout flow"
	@echo "make early             sign-off's early checks on the placed DEF"
	@echo "make check-floorplan   the placed design against the floorplan and scan targets"
	@echo "make fourstate         four-state check that no control output is unknown after reset"
	@echo "make stale             appends held across a close and reopen are dropped"
	@echo "make wrap              repeat hold-off across two wraps of the time base"
	@echo "make scan-shift NETLIST=...   shift a pattern through every scan chain"
	@echo "make clock-report DB=...   insertion and skew per sink group at SS and FF"
	@echo "make check-cells DB=...    SLVT share, hold buffer area, utilization and outline"
	@echo "make cts|route|eco|final   the layout flow on to the GDS and the timing at SS and FF; eco repairs what routing left"
	@echo "make handoff           release 1.1: every hand-off view of the ECO's layout, with its manifest"
	@echo "make handoff-1.0       release 1.0: every hand-off view of its final layout"
	@echo "make eco-margin        release 1.1: the margin ECO on release 1.0's final database, to its GDS"
	@echo "make signoff           release 1.1: the own checks of the ECO's layout, then its whole sign-off (SIGNOFF_FLAGS=--record renews runs/signoff.csv)"
	@echo "make signoff-1.0       release 1.0: the own checks of its routed layout, then its whole sign-off"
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

# Hold the placed layout to the floorplan and scan targets
check-floorplan: $(FLOW_BUILD)/place.def
	@openroad -python -exit -no_init scripts/check_floorplan.py --def $(FLOW_BUILD)/place.def \
	  --max-utilization $(MAX_UTILIZATION) --macros $(MACRO_COUNT)

# Shift through the chains of the placed netlist
scan-placed: $(FLOW_BUILD)/place.odb
	@$(MAKE) --no-print-directory scan-shift SCAN_DATABASE=$(FLOW_BUILD)/place.odb

# Run what CI runs at eight threads: the source checks, the flow to the GDS with the
# timing at SS and FF, sign-off's early checks, the own checks of both layouts, the
# equivalence of the synthesized and routed netlists with the RTL, and the margin ECO
# with its timing at SS and FF
ci: THREADS := 8
ci:
	@$(MAKE) --no-print-directory -j 2 ci-parts
	$(call own_check,scan-routed,scan_shift)
	$(call own_check,clock-routed,clock_report)
	$(call own_check,cells-routed,check_cells)
	@$(MAKE) --no-print-directory equiv-synth
	@$(MAKE) --no-print-directory equiv-routed
	@$(MARGIN_MAKE) $(MARGIN_BUILD)/reports/final_ss.rpt $(MARGIN_BUILD)/reports/final_ff.rpt
	@echo "ci: passed"

# Run the source checks beside the flow, two jobs at a time, to keep CI short
ci-parts: lint fourstate stale wrap signoff-function place early check-floorplan scan-placed final

# Run the own checks of release 1.1's layout, then the whole sign-off of the files that
# signoff/bromo_rte_margin.toml names
signoff: eco-margin
	$(call own_check,scan-routed $(MARGIN_VARS),scan_shift)
	$(call own_check,fourstate,fourstate)
	$(call own_check,clock-routed $(MARGIN_VARS),clock_report)
	$(call own_check,cells-routed $(MARGIN_VARS),check_cells)
	@$(MARGIN_MAKE) equiv-routed
	@signoff run $(MARGIN_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/margin

# Run release 1.0's own checks and its whole sign-off, of the files that
# signoff/bromo_rte.toml names
signoff-1.0: final
	$(call own_check,scan-routed,scan_shift)
	$(call own_check,fourstate,fourstate)
	$(call own_check,clock-routed,clock_report)
	$(call own_check,cells-routed,check_cells)
	@signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full

# Run the margin ECO on release 1.0's final database, on to its GDS and timing at SS and FF
eco-margin: final
	@$(MARGIN_MAKE) final

# Write the hand-off views and copies of the routed block of a build folder
handoff-views: $(FLOW_HANDOFF)
	@echo "handoff: $(FLOW_HANDOFF_DIR)"
	@ls -l $(FLOW_HANDOFF_DIR)

# Write release 1.1's hand-off views, from the ECO's layout
handoff: eco-margin
	@$(MARGIN_MAKE) handoff-views

# Write release 1.0's hand-off views
handoff-1.0: final
	@$(MAKE) --no-print-directory handoff-views
