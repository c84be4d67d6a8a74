# Bromo-RTE final timing at one corner

# Load only the corner that CORNER names, as sign-off does, because with several
# corners in one session the fast corner's hold can read wrongly
source flow/setup.tcl
set corner $::env(CORNER)
set ::clock_tree_built 1
read_db $build_dir/final/$top.odb
set report_dir $build_dir/reports
file mkdir $report_dir

# Take the wires that the open extractor read from the final DEF
file copy -force $::env(CORNER_PARASITICS) $build_dir/final/${top}_$corner.spef
read_spef $build_dir/final/${top}_$corner.spef
source constraints/bromo_rte.sdc

# Report setup and hold
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > $report_dir/final_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > $report_dir/final_${corner}_hold.rpt
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
set lines [list \
  [format "setup_wns_ps %.1f" $setup_wns] \
  [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]] \
  [format "hold_wns_ps %.1f" $hold_wns] \
  [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]]
set handle [open $report_dir/final_$corner.rpt w]
foreach line $lines {
  puts $handle $line
  puts "corner: $corner $line"
}
close $handle

# Fail on negative setup slack at SS and negative hold slack at FF
if {$corner eq "ss" && $setup_wns < 0} {
  error [format "corner: setup WNS %.1f ps at SS" $setup_wns]
}
if {$corner eq "ff" && $hold_wns < 0} {
  error [format "corner: hold WNS %.1f ps at FF" $hold_wns]
}
