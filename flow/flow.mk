# Bromo-RTE flow stages

# Build folder and thread count; pin the count, since runs repeat exactly only at one count
FLOW_BUILD ?= build/bromo_rte
export THREADS ?= 8
export FLOW_BUILD
export FLOW_HOME ?= /opt/orfs/flow
FLOW_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SETUP := flow/setup.tcl constraints/bromo_rte.sdc
FLOW_REPORTS := flow/clock_report.tcl flow/stage_report.tcl

include tools/tools.mk

.PHONY: synth floorplan place cts route eco final
.DELETE_ON_ERROR:

synth: $(FLOW_BUILD)/synth/bromo_rte.v
floorplan: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/reports/place.rpt $(FLOW_BUILD)/place.png
cts: $(FLOW_BUILD)/cts.odb
route: $(FLOW_BUILD)/route.odb
eco: $(FLOW_BUILD)/eco.odb
final: $(FLOW_BUILD)/final/bromo_rte.gds $(FLOW_BUILD)/reports/final_ss.rpt $(FLOW_BUILD)/reports/final_ff.rpt \
  $(FLOW_BUILD)/final/bromo_rte.png $(FLOW_BUILD)/final/bromo_rte_units.png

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
$(eval $(call content_stamp,pins,$(FLOW_BUILD)/macros.odb flow/pins.tcl flow/pin_places.tcl $(FLOW_SETUP)))
$(eval $(call content_stamp,pdn,$(FLOW_BUILD)/pins.odb flow/pdn.tcl $(FLOW_SETUP)))
$(eval $(call content_stamp,place,$(FLOW_BUILD)/pdn.odb flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl $(FLOW_SETUP)))
$(eval $(call content_stamp,cts,$(FLOW_BUILD)/place.odb flow/cts.tcl flow/scan_stitch.tcl flow/scan_crossings.tcl \
  $(FLOW_REPORTS) $(FLOW_SETUP)))
$(eval $(call content_stamp,route,$(FLOW_BUILD)/cts.odb flow/route.tcl flow/extract_rc.tcl $(FLOW_REPORTS) $(FLOW_SETUP)))
$(eval $(call content_stamp,eco,$(FLOW_BUILD)/route.odb flow/eco.tcl flow/extract_rc.tcl flow/stage_report.tcl $(FLOW_SETUP)))
$(eval $(call content_stamp,final,$(FLOW_BUILD)/eco.odb flow/final.tcl $(FLOW_SETUP)))
$(eval $(call content_stamp,extract,$(FLOW_BUILD)/final/bromo_rte.def flow/extract_rc.tcl))
$(eval $(call content_stamp,gds,$(FLOW_BUILD)/final/bromo_rte.def flow/gds.py))
$(eval $(call content_stamp,corner,$(FLOW_BUILD)/final/bromo_rte.odb $(FLOW_BUILD)/final/bromo_rte.spef flow/corner_report.tcl \
  $(FLOW_SETUP)))
$(eval $(call content_stamp,report,$(FLOW_BUILD)/place.odb flow/report.tcl $(FLOW_SETUP)))
$(eval $(call content_stamp,image,$(FLOW_BUILD)/place.odb flow/image.tcl))
$(eval $(call content_stamp,image_final,$(FLOW_BUILD)/final/bromo_rte.def flow/image.tcl))
$(eval $(call content_stamp,image_units,$(FLOW_BUILD)/final/bromo_rte.def scripts/unit_picture.py))

# The placement stage writes its DEF beside its database
$(FLOW_BUILD)/place.def: $(FLOW_BUILD)/place.odb
	@test -s $@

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

# Draw the routed layout from its final DEF
$(FLOW_BUILD)/final/bromo_rte.png: $(FLOW_BUILD)/stamps/image_final.sum
	@echo "flow: picture of the routed layout"
	@QT_QPA_PLATFORM=offscreen IMAGE_LAYOUT=$(FLOW_BUILD)/final/bromo_rte.def IMAGE_FILE=$@ IMAGE_RESOLUTION=0.4 \
	  openroad -exit -no_init flow/image.tcl > $(FLOW_BUILD)/final/image.log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/final/image.log; exit 1; }
	@test -s $@

# Draw the final layout shaded by unit, for the README
$(FLOW_BUILD)/final/bromo_rte_units.png: $(FLOW_BUILD)/stamps/image_units.sum
	@echo "flow: picture of the units"
	@python3 scripts/unit_picture.py $(FLOW_BUILD)/final/bromo_rte.def $@ > $(FLOW_BUILD)/final/unit_picture.log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/final/unit_picture.log; exit 1; }
	@grep -E "^unit_picture: wrote" $(FLOW_BUILD)/final/unit_picture.log
	@test -s $@

# Write the final database, DEF and netlist from the repaired layout
$(FLOW_BUILD)/final/bromo_rte.odb: $(FLOW_BUILD)/stamps/final.sum
	@mkdir -p $(@D)
	@echo "flow: final database"
	@rm -f $@
	@$(call run_layout,final)
	@test -s $@ || { echo "flow: final wrote no database"; exit 1; }

$(FLOW_BUILD)/final/bromo_rte.def $(FLOW_BUILD)/final/bromo_rte.v: $(FLOW_BUILD)/final/bromo_rte.odb
	@test -s $@

# Stream the final DEF with the kit's cell layouts
$(FLOW_BUILD)/final/bromo_rte.gds: $(FLOW_BUILD)/stamps/gds.sum
	@echo "flow: GDS merge"
	@rm -f $@
	@klayout -zz -rd in_def=$(FLOW_BUILD)/final/bromo_rte.def -rd out_gds=$@ -r flow/gds.py \
	  > $(FLOW_BUILD)/final/gds.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/final/gds.log; exit 1; }
	@grep -E "^gds:" $(FLOW_BUILD)/final/gds.log
	@test -s $@

# Extract the final DEF with the open extractor, as sign-off does
$(FLOW_BUILD)/final/bromo_rte.spef: $(FLOW_BUILD)/stamps/extract.sum
	@echo "flow: extraction of the final layout"
	@rm -f $@
	@EXTRACT_DEF=$(FLOW_BUILD)/final/bromo_rte.def EXTRACT_SPEF=$@ openroad -exit -no_init flow/extract_rc.tcl \
	  > $(FLOW_BUILD)/final/extract.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/final/extract.log; exit 1; }
	@test -s $@

# Time the final layout with one corner loaded, as sign-off does, on that extraction
$(FLOW_BUILD)/reports/final_%.rpt: $(FLOW_BUILD)/stamps/corner.sum
	@mkdir -p $(@D)
	@echo "flow: final timing at $*"
	@CORNER=$* CORNER_PARASITICS=$(FLOW_BUILD)/final/bromo_rte.spef $(call run_layout,corner_report,corner_$*)
	@grep -E "^corner:" $(FLOW_BUILD)/corner_$*.log
	@test -s $@

.PHONY: flow-force
flow-force:

# Sort the failing setup endpoints of a final layout at SS by path class, against this
# commit's constraints or PERIOD_SDC, on the layout's extraction (PERIOD_LAYOUT: its
# build folder)
PERIOD_LAYOUT ?= $(FLOW_BUILD)
PERIOD_SDC ?= constraints/bromo_rte.sdc
.PHONY: period-report
period-report:
	@mkdir -p $(FLOW_BUILD)/period
	@echo "flow: setup endpoints of $(PERIOD_LAYOUT) by class"
	@CORNER=ss PERIOD_DB=$(PERIOD_LAYOUT)/final/bromo_rte.odb PERIOD_SPEF=$(PERIOD_LAYOUT)/final/bromo_rte.spef \
	  PERIOD_SDC=$(PERIOD_SDC) PERIOD_OUT=$(FLOW_BUILD)/period/classes.rpt \
	  $(call run_layout,period_report,period/period_report)
	@grep -E "^(period|class):" $(FLOW_BUILD)/period/classes.rpt

# Time scan_en to every SE pin and clock gate test enable in the shift mode, at SS and
# FF on the final layout's extraction, and print the tree's delay and the worst slack
.PHONY: scan-enable-report
scan-enable-report: $(FLOW_BUILD)/final/bromo_rte.spef
	@mkdir -p $(FLOW_BUILD)/reports
	@for corner in ss ff; do \
	  CORNER=$$corner CORNER_PARASITICS=$< $(call run_layout,scan_enable_report,scan_enable_$$corner) || exit 1; \
	  grep -E "^scan_enable:" $(FLOW_BUILD)/scan_enable_$$corner.log; \
	done
