# Equivalence checks

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/bromo_rte
EQCHECK := eqcheck
EQCHECK_REFERENCE := gatesyn ref
EQCHECK_BUILD ?= build/eqcheck
EQCHECK_TOP := bromo_rte
EQCHECK_HINTS ?= $(FLOW_BUILD)/synth/stages
EQCHECK_THREADS ?= 4

EQCHECK_WALL ?= 1800
EQCHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Read the libraries that synthesis reads, memories last
EQCHECK_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQCHECK_LIBS = $(foreach flavour,LVT RVT SLVT, \
  $(EQCHECK_LIB_DIR)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
  $(EQCHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  $(EQCHECK_LIB_DIR)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
  $(EQCHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
  $(EQCHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib) \
  $(EQCHECK_LIB_DIR)/fakeram_256x128.lib $(EQCHECK_LIB_DIR)/fakeram_256x64.lib

.PHONY: equiv-synth equiv-routed

# Prove a netlist equal to the RTL: check name, netlist, reference options, job options
# The checker refuses paths through a symbolic link and inputs in its own folder, so it
# runs in the real path of the run folder with its inputs in in/ below.
define eqcheck_run
@run=$$(mkdir -p $(EQCHECK_BUILD)/$(1) && cd $(EQCHECK_BUILD)/$(1) && pwd -P); \
rm -rf $$run/in $$run/job.yaml $$run/report.json $$run/eqcheck.log $$run/eqcheck.out; \
mkdir -p $$run/in; \
echo "equiv-$(1): reference from the RTL of design.json"; \
$(EQCHECK_REFERENCE) --top $(EQCHECK_TOP) $(addprefix --lib ,$(EQCHECK_LIBS)) $(3) -o $$run/in/ref.v \
  --findings $$run/findings.txt $(EQCHECK_RTL) > $$run/reference.log 2>&1 \
  || { tail -n 20 $$run/reference.log; echo "equiv-$(1): FAIL, no reference was written"; exit 1; }; \
python3 tools/eqcheck_job.py --run $$run --netlist $(2) --top $(EQCHECK_TOP) --clock clk \
  $(addprefix --lib ,$(EQCHECK_LIBS)) $(4) --hints $(EQCHECK_HINTS) \
  --threads $(EQCHECK_THREADS) --wall $(EQCHECK_WALL) \
  || { echo "equiv-$(1): FAIL, no job was written"; exit 1; }; \
echo "equiv-$(1): proving $(2) against the RTL, at most $(EQCHECK_WALL) s"; \
start=$$(date +%s); \
( cd $$run && timeout $$(( $(EQCHECK_WALL) + 300 )) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 ); \
status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
verdict=$$(sed -n 's/.*Verdict: \([A-Z-]*\).*/\1/p' $$run/eqcheck.out | tail -n 1); \
if [ $$status -eq 0 ]; then \
  echo "equiv-$(1): PASS, $(2) is equivalent to the RTL ($$verdict in $$seconds s)"; \
else \
  grep -h -m 8 -E "Found difference|first difference:|diagnosis: suspect" $$run/eqcheck.out | cut -c 1-240; \
  echo "equiv-$(1): FAIL, exit $$status ($${verdict:-no verdict}) for $(2) after $$seconds s, log in $$run/eqcheck.out"; \
  exit 1; \
fi
endef

# Prove the synthesized netlist, ports and scan enable as the RTL has them
equiv-synth:
	$(call eqcheck_run,synth,$(FLOW_BUILD)/synth/bromo_rte.v,,)

# Prove the routed netlist of the last stage in the functional mode
# The stitched chains drive scan_out, which the RTL ties low, so the outputs are taken
# off both designs and scan_en is held at 0.
equiv-routed:
	$(call eqcheck_run,routed,$(FLOW_BUILD)/final/bromo_rte.v,--remove-port scan_out,--remove-port scan_out --constant scan_en=0)
