# Bromo-RTE floorplan

source flow/setup.tcl

# Read the netlist and the functional constraints
read_verilog $build_dir/synth/$top.v
link_design $top
read_sdc constraints/bromo_rte.sdc

# Size the core from the plan's area estimate at 1.3 to 1: 7296 sites by 1122 rows, 393.984 by 302.94 um
set margin 2.16
set core_width [expr {7296 * 0.054}]
set core_height [expr {1122 * 0.27}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [format %.3f [expr {$die_width / 1.3}]]
puts "floorplan: die $die_width by $die_height um, core $core_width by $core_height um"
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Make the routing tracks
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Swap in the scan flops
if {[file exists flow/scan_swap.tcl]} {
  puts "floorplan: swapping scan flops"
  source flow/scan_swap.tcl
}

# Save the stage
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
