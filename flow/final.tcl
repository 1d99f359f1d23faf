# ----------------------------------------------------------------------------
# final.tcl  Final database, netlists, parasitics and abstract
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
open_stage recover
set ::clock_tree_built 1
read_constraints

set final_dir $build_dir/final
file mkdir $final_dir

write_def $final_dir/bfr.def
write_verilog $final_dir/bfr.v
write_verilog -include_pwr_gnd $final_dir/bfr_pg.v
write_db $final_dir/bfr.odb

extract_wires
write_spef $final_dir/bfr.spef

# This abstract obstructs the whole outline on every layer in use, the monitor
# keep-out too. The hand-off view is made from it with the keep-out reopened.
write_abstract_lef -bloat_occupied_layers $final_dir/bfr_abstract.lef

report_checks -path_delay max -digits 1 > $final_dir/setup.txt
report_checks -path_delay min -digits 1 > $final_dir/hold.txt
report_power -scene ss > $final_dir/power.txt
note_timing final
