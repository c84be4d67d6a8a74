# Synthesis and layout tools

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>/dev/null; $(LAYOUT_TOOL) -version 2>/dev/null)

# Run one layout script, logged under its own name or the second word
define run_layout
$(LAYOUT_TOOL) -exit flow/$(1).tcl > $(FLOW_BUILD)/$(or $(2),$(1)).log 2>&1 || { tail -n 30 $(FLOW_BUILD)/$(or $(2),$(1)).log; exit 1; }
endef

# Synthesize the RTL of design.json into the netlist and its stages
$(FLOW_BUILD)/synth/bromo_rte.v: $(FLOW_BUILD)/stamps/synth.sum
	@mkdir -p $(@D)
	@echo "flow: synthesis"
	@$(SYNTH_TOOL) tools/synth.tcl $(@D) design.json > $(@D)/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack) " $(@D)/synth.log

# Run a layout stage, whose script writes its database and DEF
$(FLOW_BUILD)/%.odb: $(FLOW_BUILD)/stamps/%.sum
	@echo "flow: layout stage $*"
	@rm -f $@
	@$(call run_layout,$*)
	@test -s $@ || { echo "flow: stage $* wrote no database"; exit 1; }
