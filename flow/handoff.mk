# Bromo-RTE hand-off views

FLOW_HANDOFF_DIR := $(FLOW_BUILD)/handoff
FLOW_RELEASE := 1.4
FLOW_HANDOFF_CHECKS := $(FLOW_BUILD)/handoff_checks
FLOW_HANDOFF_CORNERS := ss tt ff
FLOW_HANDOFF_MODES := func shift
FLOW_HANDOFF_ABSTRACT := $(addprefix $(FLOW_HANDOFF_DIR)/bromo_rte,.lef _lvs.v _pins.tsv)
FLOW_HANDOFF_VIEWS := $(addprefix $(FLOW_HANDOFF_DIR)/bromo_rte.,gds v def) $(FLOW_HANDOFF_ABSTRACT) \
  $(foreach corner,$(FLOW_HANDOFF_CORNERS),$(addprefix $(FLOW_HANDOFF_DIR)/bromo_rte_$(corner),.lib .spef)) \
  $(foreach mode,$(FLOW_HANDOFF_MODES),$(FLOW_HANDOFF_DIR)/bromo_rte_$(mode).sdc) \
  $(FLOW_HANDOFF_DIR)/clock_report_SS.txt $(FLOW_HANDOFF_DIR)/clock_report_FF.txt
FLOW_HANDOFF := $(FLOW_HANDOFF_VIEWS) $(FLOW_HANDOFF_DIR)/manifest.txt
FLOW_HANDOFF_TIMING := $(foreach corner,$(FLOW_HANDOFF_CORNERS),$(FLOW_BUILD)/reports/final_$(corner).rpt)

# Keep the timing reports, because make would delete the typical one as an intermediate
.SECONDARY: $(FLOW_HANDOFF_TIMING)

$(eval $(call content_stamp,handoff,$(FLOW_BUILD)/final/bromo_rte.odb flow/handoff.tcl $(FLOW_SETUP)))
$(eval $(call content_stamp,handoff_abstract,$(FLOW_BUILD)/final/bromo_rte.odb flow/handoff_abstract.tcl $(FLOW_SETUP)))
$(eval $(call content_stamp,handoff_sdc,$(FLOW_BUILD)/final/bromo_rte.odb flow/handoff_sdc.tcl $(FLOW_SETUP) \
  constraints/bromo_rte_shift.sdc))

# Write each corner's timing view in a session of its own
$(FLOW_HANDOFF_DIR)/bromo_rte_%.lib: $(FLOW_BUILD)/stamps/handoff.sum $(FLOW_BUILD)/reports/final_%.rpt
	@mkdir -p $(@D)
	@echo "handoff: timing view at $*"
	@rm -f $@
	@CORNER=$* $(call run_layout,handoff,handoff_$*)
	@test -s $@

# Write the abstract, the netlist with supplies and the pin table
$(FLOW_HANDOFF_ABSTRACT) &: $(FLOW_BUILD)/stamps/handoff_abstract.sum
	@mkdir -p $(FLOW_HANDOFF_DIR)
	@echo "handoff: abstract, LVS netlist and pin table"
	@rm -f $(FLOW_HANDOFF_ABSTRACT)
	@CORNER=ss $(call run_layout,handoff_abstract)
	@grep -E "^handoff: (VDD|VSS) " $(FLOW_BUILD)/handoff_abstract.log
	@for file in $(FLOW_HANDOFF_ABSTRACT); do test -s $$file || { echo "handoff: no $$file"; exit 1; }; done

# Write each mode's constraints with every value resolved on the final layout
$(FLOW_HANDOFF_DIR)/bromo_rte_%.sdc: $(FLOW_BUILD)/stamps/handoff_sdc.sum $(FLOW_HANDOFF_TIMING)
	@mkdir -p $(@D)
	@echo "handoff: constraints of mode $*"
	@rm -f $@
	@MODE=$* $(call run_layout,handoff_sdc,handoff_sdc_$*)
	@test -s $@

# Copy the final layout, netlist and parasitics beside the views
$(addprefix $(FLOW_HANDOFF_DIR)/bromo_rte.,gds v def): $(FLOW_HANDOFF_DIR)/bromo_rte.%: $(FLOW_BUILD)/final/bromo_rte.%
	@mkdir -p $(@D)
	@cp $< $@

$(FLOW_HANDOFF_DIR)/bromo_rte_%.spef: $(FLOW_BUILD)/reports/final_%.rpt
	@mkdir -p $(@D)
	@cp $(FLOW_BUILD)/final/bromo_rte_$*.spef $@

# Report the clock per sink group at SS and FF, which may miss only where
# signoff/pending has a clock_report row
FLOW_CLOCK_TABLES := $(FLOW_BUILD)/checks/clock_report_SS.txt $(FLOW_BUILD)/checks/clock_report_FF.txt

$(FLOW_CLOCK_TABLES) &: $(FLOW_BUILD)/final/bromo_rte.def $(FLOW_BUILD)/reports/final_ss.rpt \
  $(FLOW_BUILD)/reports/final_ff.rpt scripts/clock_report.tcl constraints/bromo_rte.sdc constraints/bromo_rte_shift.sdc
	@rm -f $(FLOW_CLOCK_TABLES)
	$(call own_check,clock-report $(ROUTED_LAYOUT) CHECK_DIR=$(FLOW_BUILD)/checks HANDOFF_DIR=,clock_report)
	@for file in $(FLOW_CLOCK_TABLES); do test -s $$file || { echo "handoff: no $$file"; exit 1; }; done

$(FLOW_HANDOFF_DIR)/clock_report_%.txt: $(FLOW_BUILD)/checks/clock_report_%.txt
	@mkdir -p $(@D)
	@cp $< $@

# Load each mode's constraints in a fresh session with only the kit and the netlist,
# and fail on any message that reading them gives
$(FLOW_HANDOFF_CHECKS)/sdc_%.log: $(FLOW_HANDOFF_DIR)/bromo_rte_%.sdc $(FLOW_HANDOFF_DIR)/bromo_rte.v \
  scripts/check_handoff_sdc.tcl
	@mkdir -p $(@D)
	@echo "handoff: loading the $* constraints alone"
	@HANDOFF_MODE=$* HANDOFF_SDC=$< HANDOFF_NETLIST=$(FLOW_HANDOFF_DIR)/bromo_rte.v \
	  openroad -exit -no_init scripts/check_handoff_sdc.tcl > $@.new 2>&1 || { tail -n 30 $@.new; exit 1; }
	@if awk '/^check_sdc: reading/ { reading = 1 } reading && /^\[(WARNING|ERROR)/' $@.new | grep .; then \
	  echo "handoff: reading $< gave the messages above"; exit 1; fi
	@grep -E "^check_sdc:" $@.new
	@mv $@.new $@

# Load the abstract and the three timing views in a fresh session
$(FLOW_HANDOFF_CHECKS)/views.log: $(FLOW_HANDOFF_DIR)/bromo_rte.lef \
  $(foreach corner,$(FLOW_HANDOFF_CORNERS),$(FLOW_HANDOFF_DIR)/bromo_rte_$(corner).lib) scripts/check_handoff_views.tcl
	@mkdir -p $(@D)
	@echo "handoff: loading the abstract and timing views alone"
	@HANDOFF_DIR=$(FLOW_HANDOFF_DIR) openroad -exit -no_init scripts/check_handoff_views.tcl > $@.new 2>&1 \
	  || { grep -E "^check_views:" $@.new; tail -n 30 $@.new; exit 1; }
	@grep -E "^check_views:" $@.new
	@mv $@.new $@

# List the views with the run and commit that made them
$(FLOW_HANDOFF_DIR)/manifest.txt: $(FLOW_HANDOFF_VIEWS) scripts/handoff_manifest.py \
  $(foreach mode,$(FLOW_HANDOFF_MODES),$(FLOW_HANDOFF_CHECKS)/sdc_$(mode).log) $(FLOW_HANDOFF_CHECKS)/views.log \
  $(foreach corner,$(FLOW_HANDOFF_CORNERS),$(FLOW_HANDOFF_CHECKS)/timing_$(corner).log)
	@python3 scripts/handoff_manifest.py --dir $(FLOW_HANDOFF_DIR) --release $(FLOW_RELEASE) \
	  --run $(or $(HANDOFF_RUN),$(notdir $(abspath $(FLOW_BUILD))))

# Time each corner's view under a top of its own and the routed layout flat, both with
# the hand-off constraints' port budgets counted from the clock port, and table the
# worst slack of each interface
$(FLOW_HANDOFF_CHECKS)/timing_%.log: $(FLOW_HANDOFF_DIR)/bromo_rte_%.lib $(FLOW_HANDOFF_DIR)/bromo_rte.lef \
  $(FLOW_HANDOFF_DIR)/bromo_rte_func.sdc $(FLOW_BUILD)/final/bromo_rte.odb $(FLOW_BUILD)/reports/final_%.rpt \
  scripts/check_handoff_timing.tcl scripts/handoff_timing_table.py $(FLOW_SETUP)
	@mkdir -p $(@D)
	@rm -f $(@D)/timing_$*_flat.tsv $(@D)/timing_$*_view.tsv
	@echo "handoff: flat timing at $*"
	@CORNER=$* HANDOFF_TIMING_SIDE=flat HANDOFF_DIR=$(FLOW_HANDOFF_DIR) HANDOFF_CHECK_DIR=$(@D) \
	  $(LAYOUT_TOOL) -exit scripts/check_handoff_timing.tcl > $(@D)/timing_$*_flat.log 2>&1 \
	  || { grep -E "^(check_timing:|\[ERROR|Error)" $(@D)/timing_$*_flat.log || tail -n 30 $(@D)/timing_$*_flat.log; exit 1; }
	@echo "handoff: timing view at $* under a top"
	@CORNER=$* HANDOFF_TIMING_SIDE=view HANDOFF_DIR=$(FLOW_HANDOFF_DIR) HANDOFF_CHECK_DIR=$(@D) \
	  $(LAYOUT_TOOL) -exit scripts/check_handoff_timing.tcl > $(@D)/timing_$*_view.log 2>&1 \
	  || { grep -E "^(check_timing:|\[ERROR|Error)" $(@D)/timing_$*_view.log || tail -n 30 $(@D)/timing_$*_view.log; exit 1; }
	@python3 scripts/handoff_timing_table.py --corner $* --flat $(@D)/timing_$*_flat.tsv \
	  --view $(@D)/timing_$*_view.tsv > $@.new || { cat $@.new; exit 1; }
	@cat $@.new
	@mv $@.new $@

.PHONY: handoff-timing
handoff-timing: $(foreach corner,$(FLOW_HANDOFF_CORNERS),$(FLOW_HANDOFF_CHECKS)/timing_$(corner).log)
