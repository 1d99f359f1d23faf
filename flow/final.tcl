# ----------------------------------------------------------------------------
# final.tcl  Hand-off views: DEF, netlist, GDS, SPEF, timing views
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

write_abstract_lef -bloat_occupied_layers $final_dir/bfr.lef
write_sdc -no_timestamp $final_dir/bfr.sdc

report_checks -path_delay max -digits 1 > $final_dir/setup.txt
report_checks -path_delay min -digits 1 > $final_dir/hold.txt
report_power -scene ss > $final_dir/power.txt
note_timing final
