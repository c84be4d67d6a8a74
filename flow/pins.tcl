# Bromo-RTE pin placement

source flow/setup.tcl
load_stage macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

# Find the top of the memory stripes, where the north strip begins
set stripe_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set stripe_top [expr {max($stripe_top, [[$inst getBBox] yMax] / double($dbu))}]
  }
}

# Set each interface's stretch of edge: the two West streams in bands of their
# own, the DMA pins over the builder in the north strip's east half, the segment
# pins beside the north strip at the east edge, and the completions and reset mid-south
set east_half [expr {$die_width / 2}]
set west_split [expr {$die_height / 2}]
set regions [dict create \
  ack_ "left:$west_split-[expr {$die_height - 10.0}]" \
  app_ "left:30-$west_split" \
  dreq_ "top:$east_half-$die_width" \
  drsp_ "top:$east_half-$die_width" \
  seg_ "right:$stripe_top-$die_height" \
  cpl_ "bottom:[expr {$die_width * 0.3}]-[expr {$die_width * 0.7}]" \
  rst_n "bottom:[expr {$die_width * 0.45}]-[expr {$die_width * 0.55}]" \
  scan_en "bottom:[expr {$die_width * 0.45}]-[expr {$die_width * 0.55}]"]

# Spread the scan chains evenly along the south edge, each scan_in beside its
# scan_out, because the stitch cuts the chains by x and runs each up and back down
set chain_count 32
set chain_pitch [expr {$die_width / $chain_count}]
set pin_step 0.048
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set centre [expr {($chain + 0.5) * $chain_pitch}]
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] offset {-0.48 0.48} {
    set x [expr {round(($centre + $offset - 0.012) / $pin_step) * $pin_step + 0.012}]
    place_pin -pin_name $name -layer M5 -location [list $x 0.0] -force_to_die_boundary
  }
}

# Gather the ports of each interface by prefix
set interface_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk" || [regexp {^scan_(in|out)\[} $name]} continue
  set found 0
  foreach prefix [dict keys $regions] {
    if {[string first $prefix $name] == 0} {
      dict lappend interface_ports $prefix $name
      set found 1
    }
  }
  if {!$found} {
    error "pins: $name has no edge"
  }
}
dict for {prefix names} $interface_ports {
  puts "pins: [llength $names] $prefix pins on [dict get $regions $prefix]"
  set_io_pin_constraint -pin_names $names -region [dict get $regions $prefix]
}

# Fix the clock at the southwest corner, where the clock spine taps in
place_pin -pin_name clk -layer M5 -location {3.0 0.0} -force_to_die_boundary

# Place the others on M4 at the sides and M5 at the top and bottom
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks \
  -write_pin_placement $build_dir/pin_order.tcl

# Save the stage
write_db $build_dir/pins.odb
write_def $build_dir/pins.def
