# Bromo-RTE floorplan

source flow/setup.tcl

# Read the netlist and the functional constraints
read_verilog $build_dir/synth/$top.v
link_design $top
read_sdc constraints/bromo_rte.sdc

# Swap in the scan flops first, so that their area counts
if {[file exists flow/scan_swap.tcl]} {
  puts "floorplan: swapping scan flops"
  source flow/scan_swap.tcl
}

# Measure the cells, scan flops included, and the memories
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core from the measured areas:
#   core area = (cells with scan flops * 1.10 + macros) / 0.63
#   height = sqrt(core area / 1.3) in whole rows, width = 1.3 * height in whole sites
# The 10% keeps room for repair buffers and the clock tree. With two slices this
# gives about 320 by 246 um, and the stripes need 2 * (6 * 16.72 + 3 * 13) + 12 = 290.6 um.
set repair_share 0.10
set utilization 0.63
set aspect 1.3
set site_width 0.054
set row_height 0.27
set planned_cells [expr {$cell_area * (1 + $repair_share)}]
set core_area [expr {($planned_cells + $macro_area) / $utilization}]
set rows [expr {int(ceil(sqrt($core_area / $aspect) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($aspect * $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
puts [format "floorplan: cells %.0f um2, with %.0f%% for repair and tree %.0f um2" \
  $cell_area [expr {100 * $repair_share}] $planned_cells]
puts [format "floorplan: (%.0f + %.0f macros) / %.2f = %.0f um2" \
  $planned_cells $macro_area $utilization $core_area]
puts [format "floorplan: core %d sites by %d rows, %.3f by %.3f um (%.0f um2, %.1f%% planned utilization)" \
  $sites $rows $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {100 * ($planned_cells + $macro_area) / ($core_width * $core_height)}]]

# Add the margin for the pins and rings
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: die %.3f by %.3f um" $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Make the routing tracks
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Save the stage
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
