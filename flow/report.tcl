# Bromo-RTE placed layout reports

source flow/setup.tcl
load_stage place
set report_dir $build_dir/reports
file mkdir $report_dir
estimate_parasitics -placement

# Report the worst setup paths at the slow corner, with derates and uncertainty
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > $report_dir/place_paths.rpt
report_checks -path_delay max -scenes ss -group_path_count 200 -format end -digits 1 \
  > $report_dir/place_ends.rpt
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
puts [format "report: setup WNS %.1f ps, TNS %.1f ps at SS" $setup_wns $setup_tns]

# Sum the cells, macros and taps over the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "report: %d cells of %.0f um2 and macros of %.0f um2 in a core of %.0f um2, utilization %.1f%%" \
  $cell_count $cell_area $macro_area $core_area $utilization]

# Route globally to measure congestion, without saving the routes
with_output_to_variable route_log {
  global_route -allow_congestion -verbose -congestion_report_file $report_dir/place_congestion.rpt
}
set handle [open $report_dir/place_route.log w]
puts $handle $route_log
close $handle
set overflow [lindex [regexp -all -inline -line {^Total.*$} $route_log] end]
if {$overflow eq ""} {
  error "report: the global route printed no usage table"
}
puts "report: global route $overflow"

# Estimate the static drop at TT, fed from bumps on a 140 um pitch
set drops {}
foreach net {VDD VSS} {
  with_output_to_variable grid_log {
    analyze_power_grid -net $net -corner tt
  }
  if {![regexp {Percentage drop\s*:\s*([\d.]+)} $grid_log -> drop]} {
    error "report: no drop reported for $net"
  }
  dict set drops $net $drop
  puts "report: $net static drop $drop% at TT"
}

# Write the summary
set handle [open $report_dir/place.rpt w]
puts $handle [format "setup_wns_ps %.1f" $setup_wns]
puts $handle [format "setup_tns_ps %.1f" $setup_tns]
puts $handle "cells $cell_count"
puts $handle [format "cell_area_um2 %.0f" $cell_area]
puts $handle [format "macro_area_um2 %.0f" $macro_area]
puts $handle [format "utilization_pct %.1f" $utilization]
puts $handle "congestion $overflow"
dict for {net drop} $drops {
  puts $handle "ir_drop_${net}_pct $drop"
}
close $handle
