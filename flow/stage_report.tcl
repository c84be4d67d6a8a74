# Bromo-RTE stage summary

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $build_dir/reports
file mkdir $report_dir

# Report setup at SS and hold at FF
set setup_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ff] min]]
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > $report_dir/${stage}_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > $report_dir/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_limits.rpt

# Read the worst slew on the scan_en tree with its case analysis lifted
unset_case_analysis [get_ports scan_en]
set scan_slew 0.0
foreach {inst net} [scan_enable_tree] {
  set scan_slew [expr {max($scan_slew, [worst_net_slew $net])}]
}
set_case_analysis 0 [get_ports scan_en]

# Count cells, their area and the SLVT share
set cell_area 0.0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
  if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  incr cell_count
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_count
  }
}
set slvt_share [expr {100.0 * $slvt_count / $cell_count}]

# Write the summary
set lines [list \
  [format "setup_wns_ss_ps %.1f" $setup_wns] \
  [format "setup_tns_ss_ps %.1f" $setup_tns] \
  [format "hold_wns_ff_ps %.1f" $hold_wns] \
  [format "hold_tns_ff_ps %.1f" $hold_tns] \
  "cells $cell_count" \
  [format "cell_area_um2 %.0f" $cell_area] \
  "slvt_cells $slvt_count" \
  [format "slvt_pct %.2f" $slvt_share] \
  [format "scan_en_slew_ps %.1f" $scan_slew]]
if {[info exists hold_area]} {
  lappend lines [format "hold_cell_area_um2 %.1f" $hold_area]
  lappend lines [format "hold_cell_area_pct %.2f" [expr {100.0 * $hold_area / $cell_area}]]
}
if {[info exists hold_cells]} {
  lappend lines "hold_cells $hold_cells"
}
if {[info exists crossings_after]} {
  lappend lines "scan_shift_paths [lindex $crossings_after 0]"
  lappend lines "scan_driver_crossings_by_place [lindex $crossings_before 1]"
  lappend lines "scan_gate_crossings_by_place [lindex $crossings_before 2]"
  lappend lines "scan_driver_crossings [lindex $crossings_after 1]"
  lappend lines "scan_gate_crossings [lindex $crossings_after 2]"
  lappend lines "scan_chain_length_by_place_um [lindex $crossings_before 4]"
  lappend lines "scan_chain_length_um [lindex $crossings_after 4]"
}
set spare_count 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spare_count
  }
}
lappend lines "spare_cells $spare_count"
set handle [open $report_dir/$stage.rpt w]
foreach line $lines {
  puts $handle $line
  puts "$stage: $line"
}
close $handle
