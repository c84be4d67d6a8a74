# Time base wrap simulation

WRAP_BUILD ?= build/wrap
WRAP_RTL ?= rtl
WRAP_FILES := $(patsubst rtl/%,$(WRAP_RTL)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
WRAP_MODELS := tb/macros/fakeram_256x128.sv tb/macros/fakeram_256x64.sv tb/macros/ICGx2_ASAP7_75t_SL.sv
WRAP_SIMULATOR := poppy

.PHONY: wrap

# Run the repeat hold-off through two wraps of the time base
wrap:
	@mkdir -p $(WRAP_BUILD)
	@echo "wrap: repeat hold-off across the time base's wrap, RTL from $(WRAP_RTL)"
	@set -o pipefail; timeout 300 $(WRAP_SIMULATOR) sim --timescale 1ns/1ps --threads 4 --build-threads 4 \
	  $(WRAP_FILES) $(WRAP_MODELS) tests/wrap/wrap_tb.sv --top wrap_tb 2>&1 | tee $(WRAP_BUILD)/wrap.log
	@test "$$(tail -n 1 $(WRAP_BUILD)/wrap.log)" = "WRAP PASS"
