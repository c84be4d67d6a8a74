# Bromo-RTE taps and power grid

source flow/setup.tcl
load_stage pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the row keep-out from the memories' halos
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}
set halo_box [[lindex $memories 0] getHalo]
set halo_x [expr {[$halo_box xMin] / double($dbu)}]
set halo_y [expr {[$halo_box yMin] / double($dbu)}]
puts "pdn: [llength $memories] memories, rows kept $halo_x by $halo_y um off them"

# Place taps and end caps within the well-tie distance
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the rails on M1 and M2 and the straps on M9, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid core -layers {M1 M2}

# Alternate the M9 straps every 1.08 um, because the thin rails between their stacks set
# the drop. At twice that pitch the rail ends at the core edge and beside the macros
# dropped 3.1%.
add_pdn_stripe -grid core -layer M9 -width 0.5 -spacing 0.58 -pitch 2.16 -offset 1.0

# Keep the rails' via stacks to two cuts and minimum metal, because wider stacks block M3 to M7 under every strap
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -min_width_layers {M5 M6 M7 M8}

# Lay the M8 straps over the memories only, because a stack cannot reach a rail that an M8 strap covers
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
  -halo [list $halo_x $halo_y]
add_pdn_stripe -grid memories -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid memories -layers {M4 M9} -min_width_layers {M5 M6 M7}

# Space the M8 to M9 cuts, because the default array breaks the wire spacing of the kit's rules
add_pdn_connect -grid memories -layers {M8 M9} -cut_pitch 0.114
pdngen

# Check that every supply shape reaches the pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Save the stage
write_db $build_dir/pdn.odb
write_def $build_dir/pdn.def
