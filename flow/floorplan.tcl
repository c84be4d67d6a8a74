# Bromo-RTE floorplan

source flow/setup.tcl

# Read the netlist and the functional constraints
read_verilog $build_dir/synth/$top.v
link_design $top
read_sdc constraints/bromo_rte.sdc

# Swap in the scan flops
if {[file exists flow/scan_swap.tcl]} {
  puts "floorplan: swapping scan flops"
  source flow/scan_swap.tcl
}

# Fix the core at 5,967 sites by 918 rows, which the synthesized cells with scan
# flops, 10% more for repair and tree, and the memories gave at 63% and 1.3 to 1.
# Leave 2.16 um around it for the pins and rings.
set site_width 0.054
set row_height 0.27
set core_width [expr {5967 * $site_width}]
set core_height [expr {918 * $row_height}]
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: core %.3f by %.3f um, die %.3f by %.3f um" \
  $core_width $core_height $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Make the routing tracks
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Save the stage
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
