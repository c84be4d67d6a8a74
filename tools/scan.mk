# Scan shift simulation

FLOW_HOME ?= /opt/orfs/flow
SCAN_BUILD ?= build/scan_shift
SCAN_DATABASE ?= build/bromo_rte/place.odb
NETLIST ?= $(SCAN_BUILD)/place.v
SCAN_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MODELS := tb/macros/fakeram_256x128.sv tb/macros/fakeram_256x64.sv tb/macros/ICGx2_ASAP7_75t_SL.sv
SCAN_SIMULATOR := poppy
SCAN_LAYOUT_TOOL := laypnr
SCAN_SEED ?= 1
SCAN_TRACE_FLAGS ?= --chained-spares

.PHONY: scan-shift

# Write the netlist of the placed database
$(SCAN_BUILD)/place.v: $(SCAN_DATABASE) tests/scan/write_netlist.tcl
	@mkdir -p $(@D)
	@echo "scan: netlist of $(SCAN_DATABASE)"
	@SCAN_DATABASE=$(SCAN_DATABASE) SCAN_NETLIST=$@ $(SCAN_LAYOUT_TOOL) -exit tests/scan/write_netlist.tcl \
	  > $(SCAN_BUILD)/write_netlist.log 2>&1 || { tail -n 20 $(SCAN_BUILD)/write_netlist.log; rm -f $@; exit 1; }
	@test -s $@

# Trace the chains, then shift a pattern through every chain in four states
# The kit's cell models run without their specify blocks, as zero-delay logic.
scan-shift: $(NETLIST)
	@mkdir -p $(SCAN_BUILD)
	@set -o pipefail; python3 tests/scan/scan_netlist.py $(NETLIST) --kit-models $(SCAN_KIT_MODELS) \
	  --models $(SCAN_MODELS) --cells-out $(SCAN_BUILD)/cells.v --table-out $(SCAN_BUILD)/chains.txt $(SCAN_TRACE_FLAGS) \
	  | tee $(SCAN_BUILD)/trace.log
	@set -o pipefail; timeout 900 $(SCAN_SIMULATOR) sim --timescale 1ns/10ps -nospecify --threads 4 --build-threads 4 \
	  --seed $(SCAN_SEED) rtl/rte_pkg.sv $(SCAN_BUILD)/cells.v $(SCAN_MODELS) $(NETLIST) \
	  tests/scan/scan_shift_tb.sv --top scan_shift_tb +chains=$(SCAN_BUILD)/chains.txt +seed=$(SCAN_SEED) 2>&1 \
	  | tee $(SCAN_BUILD)/shift.log
	@test "$$(tail -n 1 $(SCAN_BUILD)/shift.log)" = "SCAN PASS"
