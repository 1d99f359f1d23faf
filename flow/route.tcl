# ----------------------------------------------------------------------------
# route.tcl  Global and detailed routing, antennas, fill
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
open_stage cts
set ::clock_tree_built 1
read_constraints
add_shift_mode

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $build_dir/route_congestion.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

repair_antennas -ratio_margin $antenna_margin

# ----------------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter $drt_iterations -output_drc $build_dir/route_drc.rpt -verbose 0

check_antennas -report_file $build_dir/route_antennas.rpt

set report [open $build_dir/route_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report

estimate_parasitics -global_routing
note_timing route "$violations router violations"
save_stage route 1
