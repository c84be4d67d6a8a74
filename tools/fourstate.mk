# Four-state reset simulation

FOURSTATE_BUILD := build/fourstate
FOURSTATE_RTL ?= rtl
FOURSTATE_FILES := $(patsubst rtl/%,$(FOURSTATE_RTL)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
FOURSTATE_MODELS := tb/macros/fakeram_256x128.sv tb/macros/fakeram_256x64.sv tb/macros/ICGx2_ASAP7_75t_SL.sv
FOURSTATE_SIMULATOR := poppy
FOURSTATE_SEED ?= 1

.PHONY: fourstate

# Run the reset and idle traffic from an unknown start in four states
fourstate:
	@mkdir -p $(FOURSTATE_BUILD)
	@echo "fourstate: RTL from $(FOURSTATE_RTL)"
	@set -o pipefail; timeout 300 $(FOURSTATE_SIMULATOR) sim --timescale 1ns/1ps --threads 4 --build-threads 4 \
	  --seed $(FOURSTATE_SEED) $(FOURSTATE_FILES) $(FOURSTATE_MODELS) \
	  tests/fourstate/fourstate_tb.sv --top fourstate_tb 2>&1 | tee $(FOURSTATE_BUILD)/fourstate.log
	@test "$$(tail -n 1 $(FOURSTATE_BUILD)/fourstate.log)" = "FOURSTATE PASS"
