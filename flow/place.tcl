# Bromo-RTE placement and timing repair

source flow/setup.tcl
load_stage pdn

# Buffer the ports, so that every switching port has a cell of its own
buffer_ports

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

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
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
