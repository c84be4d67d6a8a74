# Bromo-RTE flow stages

# Build folder and thread count; pin the count, since runs repeat exactly only at one count
FLOW_BUILD ?= build/bromo_rte
export THREADS ?= 8
export FLOW_BUILD
export FLOW_HOME ?= /opt/orfs/flow
FLOW_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SETUP := flow/setup.tcl constraints/bromo_rte.sdc

include tools/tools.mk

.PHONY: synth floorplan place
.DELETE_ON_ERROR:

synth: $(FLOW_BUILD)/synth/bromo_rte.v
floorplan: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/reports/place.rpt $(FLOW_BUILD)/place.png

# Stamp each stage by the content of its inputs, so that new dates alone rerun nothing
define content_stamp
$(FLOW_BUILD)/stamps/$(1).sum: flow-force $(2)
	@mkdir -p $$(@D)
	@{ echo "$$(TOOL_VERSIONS) THREADS=$$(THREADS)"; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: inputs of $(1) changed"; fi
endef

$(eval $(call content_stamp,synth,design.json tools/synth.tcl constraints/bromo_rte.sdc $(FLOW_RTL)))
$(eval $(call content_stamp,floorplan,$(FLOW_BUILD)/synth/bromo_rte.v flow/floorplan.tcl $(FLOW_SETUP) $(wildcard flow/scan_swap.tcl)))
$(eval $(call content_stamp,macros,$(FLOW_BUILD)/floorplan.odb flow/macros.tcl $(FLOW_SETUP)))
$(eval $(call content_stamp,pins,$(FLOW_BUILD)/macros.odb flow/pins.tcl $(FLOW_SETUP)))
$(eval $(call content_stamp,pdn,$(FLOW_BUILD)/pins.odb flow/pdn.tcl $(FLOW_SETUP)))
$(eval $(call content_stamp,place,$(FLOW_BUILD)/pdn.odb flow/place.tcl $(FLOW_SETUP) $(wildcard flow/scan_stitch.tcl)))
$(eval $(call content_stamp,report,$(FLOW_BUILD)/place.odb flow/report.tcl $(FLOW_SETUP)))
$(eval $(call content_stamp,image,$(FLOW_BUILD)/place.odb flow/image.tcl))

# Report the placed layout
$(FLOW_BUILD)/reports/place.rpt: $(FLOW_BUILD)/stamps/report.sum
	@mkdir -p $(@D)
	@echo "flow: reports of the placed layout"
	@$(call run_layout,report)
	@grep -E "^report:" $(FLOW_BUILD)/report.log

# Draw the placed layout from its DEF
$(FLOW_BUILD)/place.png: $(FLOW_BUILD)/stamps/image.sum
	@echo "flow: picture of the placed layout"
	@QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/image.tcl > $(FLOW_BUILD)/image.log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/image.log; exit 1; }
	@test -s $@

.PHONY: flow-force
flow-force:
