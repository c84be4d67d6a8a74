# Bromo-RTE scan enable timing at one corner

# Load one corner, the final database, its extraction and the shift constraints
source flow/setup.tcl
set corner $::env(CORNER)
set ::clock_tree_built 1
read_db $build_dir/final/$top.odb
read_spef $::env(CORNER_PARASITICS)
source constraints/bromo_rte_shift.sdc
set report_dir $build_dir/reports
file mkdir $report_dir

# Gather the worst path from scan_en to each SE pin and clock gate test enable
set limit 100000
set lines {}
foreach {delay kind} {max setup min hold} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay \
    -group_path_count $limit -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "scan_enable: no $kind path from scan_en at $corner"
  }
  if {[llength $paths] >= $limit} {
    error "scan_enable: $limit or more $kind endpoints, more than this report reads"
  }

  # Measure the tree from the port to each endpoint, apart from the budget outside
  set longest 0.0
  set shortest 1e9
  foreach path $paths {
    set points [get_property $path points]
    set start [get_property [lindex $points 0] arrival]
    set tree [expr {[get_property $path arrival] - $start}]
    set longest [expr {max($longest, $tree)}]
    set shortest [expr {min($shortest, $tree)}]
  }
  set worst [get_property [lindex $paths 0] slack]
  lappend lines [format "%s_endpoints %d" $kind [llength $paths]]
  lappend lines [format "%s_tree_ps %.1f %.1f" $kind $shortest $longest]
  lappend lines [format "%s_slack_ps %.1f" $kind $worst]
  report_checks -from [get_ports scan_en] -path_delay $delay -group_path_count 5 -digits 1 \
    > $report_dir/scan_enable_${corner}_$kind.rpt
}

# Write the figures, and fail on a negative slack
set handle [open $report_dir/scan_enable_$corner.rpt w]
foreach line $lines {
  puts $handle $line
  puts "scan_enable: $corner $line"
}
close $handle
foreach line $lines {
  if {[string match *_slack_ps* $line] && [lindex $line 1] < 0} {
    error "scan_enable: $corner [lindex $line 0] [lindex $line 1]"
  }
}
