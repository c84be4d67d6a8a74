# Bromo-RTE placement and timing repair

source flow/setup.tcl
load_stage pdn

# Buffer the ports, so that every switching port has a cell of its own
buffer_ports
set block [ord::get_db_block]

# Place globally, driven by timing
global_placement -timing_driven -density 0.65

# Stitch the scan chains by location and place the new cells
if {[file exists flow/scan_stitch.tcl]} {
  puts "place: stitching scan chains"
  source flow/scan_stitch.tcl
  global_placement -incremental -timing_driven -density 0.65

  # Stitch again by the moved flops, because the first order sends chains back into a stripe
  puts "place: stitching scan chains again"
  source flow/scan_stitch.tcl
}

# Keep the port buffers, because setup repair removed one (app_data[8]) and left the
# port on logic. The scan stitch rewires the scan ports' buffers, so this follows it.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr port_buffers
  }
}
puts "place: $port_buffers port buffers kept"

# Repair slew, capacitance and fanout with the case analysis on scan_en lifted and the
# stitch's scan_en tree free, because repair_design leaves a net under case analysis
# alone, and the tree's trunk wires span half the die
unset_case_analysis [get_ports scan_en]
foreach part [scan_enable_tree] {
  $part setDoNotTouch 0
}
estimate_parasitics -placement
repair_design
detailed_placement

# Upsize the scan_en buffers whose nets pass 120 ps in the placed estimate, because
# the routed slew of a long net in the tree came out 75% above that estimate, then keep
# the whole tree from later repairs
estimate_parasitics -placement
set scan_buffers [upsize_scan_enable_tree 120]
set scan_slew 0.0
foreach {inst net} [scan_enable_tree] {
  set scan_slew [expr {max($scan_slew, [worst_net_slew $net])}]
}
set scan_parts [scan_enable_tree]
foreach part $scan_parts {
  $part setDoNotTouch 1
}
puts [format "place: scan_en tree of %d repeaters, %d upsized, worst slew %.1f ps" \
  [expr {[llength $scan_parts] / 2}] $scan_buffers $scan_slew]
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Repair setup, which the slow corner binds, while the clock is still ideal
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# Report setup slack
report_worst_slack -max
report_tns

# Save the stage
write_db $build_dir/place.odb
write_def $build_dir/place.def
