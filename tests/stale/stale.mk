# Stale append unit test

STALE_BUILD ?= build/stale
STALE_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
STALE_DEFINES ?=

.PHONY: stale

# Hold appends across a close and reopen, then check that each is dropped as closed
stale:
	@mkdir -p $(STALE_BUILD)
	@echo "stale: building in $(STALE_BUILD)"
	@verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style $(STALE_DEFINES) \
	  -Itb/macros $(STALE_FILES) tb/macros/*.sv tests/stale/stale_tb.sv --top-module stale_tb \
	  --Mdir $(STALE_BUILD) -o stale_tb > $(STALE_BUILD)/build.log 2>&1
	@$(STALE_BUILD)/stale_tb | tee $(STALE_BUILD)/stale.log
	@grep -qx "STALE PASS" $(STALE_BUILD)/stale.log
