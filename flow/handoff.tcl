# Bromo-RTE timing views

# Load only the corner that CORNER names, because with several corners in one
# session the fast view takes the slow corner's clock-to-output
source flow/setup.tcl
set corner $::env(CORNER)
set ::clock_tree_built 1
read_db $build_dir/final/$top.odb

# Read the corner's own parasitics. The kit ships one set of RC rules
# (rcx_patterns.rules), so every corner's SPEF comes from the same RC corner and
# the views differ only in the cells' Liberty.
read_spef $build_dir/final/${top}_$corner.spef

# Read the functional constraints without their driving cells, because the timing
# model would count the port driver into every arc and show the top a better hold
# than it has
set handle [open constraints/bromo_rte.sdc]
set lines [split [read $handle] "\n"]
close $handle
set view_dir $build_dir/handoff_views
file mkdir $view_dir
set view_sdc $view_dir/${top}_view_$corner.sdc
set handle [open $view_sdc w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $handle $line
  }
}
close $handle
read_sdc $view_sdc

# Write the corner's timing view
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir
write_timing_model -library_name ${top}_$corner $handoff_dir/${top}_$corner.lib
puts "handoff: $handoff_dir/${top}_$corner.lib"
