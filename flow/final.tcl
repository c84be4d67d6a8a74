# Bromo-RTE final database

source flow/setup.tcl
set ::clock_tree_built 1
load_stage eco

# Write the hand-off database, DEF and netlist
file mkdir $build_dir/final
write_db $build_dir/final/$top.odb
write_def $build_dir/final/$top.def
write_verilog $build_dir/final/$top.v
