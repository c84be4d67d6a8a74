# Stale append unit simulation

STALE_BUILD ?= build/stale
STALE_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
STALE_MODELS := tb/macros/fakeram_256x128.sv tb/macros/fakeram_256x64.sv tb/macros/ICGx2_ASAP7_75t_SL.sv
STALE_SIMULATOR := poppy

.PHONY: stale

# Hold appends across a close and reopen, then check that each is dropped as closed
stale:
	@mkdir -p $(STALE_BUILD)
	@echo "stale: appends held across a close and reopen"
	@set -o pipefail; timeout 300 $(STALE_SIMULATOR) sim --timescale 1ns/1ps --threads 4 --build-threads 4 \
	  $(STALE_FILES) $(STALE_MODELS) tests/stale/stale_tb.sv --top stale_tb 2>&1 | tee $(STALE_BUILD)/stale.log
	@test "$$(tail -n 1 $(STALE_BUILD)/stale.log)" = "STALE PASS"
