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

# Repair slew, capacitance and fanout with the case analysis on scan_en lifted, because
# repair_design leaves a net under case analysis alone, and scan_en's tree reached 342 ps
# against the pins' 320 ps at SS once routed
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement

# Upsize the scan_en buffers whose loads come within 30% of the slew limit, because
# routed wires add about that much to the placed estimate
estimate_parasitics -placement
set scan_buffers 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst getFirstOutput] getNet]
      lappend next $output
      set worst_slew 0.0
      foreach pin [get_pins -of_objects [get_nets [$output getName]]] {
        set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
      }
      if {$worst_slew > 220} {
        $inst swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
        $inst setDoNotTouch 1
        incr scan_buffers
      }
    }
  }
  set nets $next
}
set_case_analysis 0 [get_ports scan_en]
puts "place: $scan_buffers scan_en buffers upsized"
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
