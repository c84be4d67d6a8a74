# Bromo-RTE memory placement

source flow/setup.tcl
load_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Channel widths and strips
set ingress_channel 12.0
set channel 13.0
set halo 1.0

# Collect the memories by slice and role
set slices {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![regexp {g_slice\\?\[(\d+)\\?\]\..*u_(rec[0-7]|sack_lo|sack_hi|state)\.} $name -> slice role]} {
    error "macros: $name belongs to no slice role"
  }
  dict set slices $slice $role $inst
}
set slice_count [dict size $slices]
puts "macros: $slice_count slices found"

# Measure the macros from their masters
set record_master [[dict get $slices 0 rec0] getMaster]
set macro_width [expr {[$record_master getWidth] / double($dbu)}]
set macro_height [expr {[$record_master getHeight] / double($dbu)}]
set state_height [expr {[[[dict get $slices 0 state] getMaster] getHeight] / double($dbu)}]
set stripe_width [expr {6 * $macro_width + 3 * $channel}]
set stack_gap 0.24
set stripe_height [expr {2 * $macro_height + $stack_gap}]
set used_width [expr {$ingress_channel + $slice_count * $stripe_width}]
puts [format "macros: stripe %.3f by %.3f um, %.3f of %.3f um width used" \
  $stripe_width $stripe_height $used_width [expr {$core_right - $core_left}]]
if {$used_width > $core_right - $core_left} {
  error "macros: the stripes do not fit the core"
}

# Face each pair's pins across its channel: MY puts them on the east edge, R0 on the west
set column_x [dict create \
  A 0.0 \
  B [expr {$macro_width + $channel}] \
  C [expr {2 * $macro_width + $channel}] \
  D [expr {3 * $macro_width + 2 * $channel}] \
  E [expr {4 * $macro_width + 2 * $channel}] \
  F [expr {5 * $macro_width + 3 * $channel}]]
set column_orient {A MY B R0 C MY D R0 E MY F R0}

# Put four records on each outer channel, where their slot compares sit, and the
# SACK and state memories on the middle channel around the scoreboard. The state
# memory is centred in its column, so the pockets above and below it widen the
# middle channel for the scoreboard. Every macro edge stays on the M4 track step,
# so the pins meet tracks.
set track_step 0.048

# Stack the upper memory of each column five M4 tracks above the lower one, because the
# upper one's lowest pin (rd_out[0]) sits 0.048 um off its edge, and a wire into it
# breaks M4 spacing to an abutting memory's obstruction
set upper_y [expr {$macro_height + $stack_gap}]
set state_offset [expr {round(($stripe_height - $state_height) / 2 / $track_step) * $track_step}]
set slots [dict create \
  rec0 [list A 0.0] \
  rec1 [list A $upper_y] \
  rec2 [list B 0.0] \
  rec3 [list B $upper_y] \
  sack_lo [list C 0.0] \
  sack_hi [list C $upper_y] \
  state [list D $state_offset] \
  rec4 [list E 0.0] \
  rec5 [list E $upper_y] \
  rec6 [list F 0.0] \
  rec7 [list F $upper_y]]

# Share the height left over between the strips: two parts north for the
# builder and arbiter, one part south for the egress and the clock trunk
set spare_height [expr {$core_top - $core_bottom - $stripe_height}]
set south_strip [expr {$spare_height / 3}]
puts [format "macros: south strip %.3f um, north strip %.3f um" $south_strip [expr {$spare_height - $south_strip}]]

# Set the stripes' base above the south strip
set base_y [expr {round(($core_bottom + $south_strip) / $track_step) * $track_step}]
puts [format "macros: stripes from y %.3f to %.3f um" $base_y [expr {$base_y + $stripe_height}]]

# Give a halo edge that would fall within 0.03 um of a rail half a row more, because
# the grid puts no via stack on a rail that reaches into a halo
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
proc rail_margin {edge direction} {
  set rail [expr {$::core_bottom + round(($edge - $::core_bottom) / $::row_height) * $::row_height}]
  if {abs($edge - $rail) >= 0.03} {
    return $::halo
  }
  return [expr {$::halo + abs($rail + $direction * $::row_height / 2 - $edge)}]
}

# Place every stripe, slice 0 at the west edge, with a halo that keeps cells off the pin edges
set margin [expr {round($halo * $dbu)}]
dict for {slice roles} $slices {
  if {[dict size $roles] != 11} {
    error "macros: slice $slice has [dict size $roles] memories, not 11"
  }
  set stripe_x [expr {$core_left + $ingress_channel + $slice * $stripe_width}]
  dict for {role inst} $roles {
    lassign [dict get $slots $role] column offset_y
    set x [expr {round(($stripe_x + [dict get $column_x $column]) * $dbu)}]
    set y [expr {round(($base_y + $offset_y) * $dbu)}]
    $inst setOrient [dict get $column_orient $column]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set bottom [expr {$y / double($dbu)}]
    set top [expr {$bottom + [[$inst getMaster] getHeight] / double($dbu)}]
    set bottom_margin [expr {round([rail_margin [expr {$bottom - $halo}] -1] * $dbu)}]
    set top_margin [expr {round([rail_margin [expr {$top + $halo}] 1] * $dbu)}]
    odb::dbBox_create $inst $margin $bottom_margin $margin $top_margin
  }
  puts [format "macros: slice %d placed from x %.3f um" $slice $stripe_x]
}

# Save the stage
write_db $build_dir/macros.odb
write_def $build_dir/macros.def
