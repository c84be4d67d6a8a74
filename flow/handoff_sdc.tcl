# Bromo-RTE mode constraints

source flow/setup.tcl
set mode $::env(MODE)
set sdc_files {func constraints/bromo_rte.sdc shift constraints/bromo_rte_shift.sdc}
set ::clock_tree_built 1
read_db $build_dir/final/$top.odb

# Read each corner's parasitics, so that the port budgets' reference pin is the
# register nearest the mean clock arrival at every corner, not at one
foreach corner $corners {
  read_spef -corner $corner $build_dir/final/${top}_$corner.spef
}

# Resolve the mode's constraints on the final layout and write them out
read_sdc [dict get $sdc_files $mode]
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir
write_sdc -digits 4 $handoff_dir/${top}_$mode.sdc
puts "handoff: $handoff_dir/${top}_$mode.sdc"
