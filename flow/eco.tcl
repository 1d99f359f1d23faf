# ----------------------------------------------------------------------------
# eco.tcl  Scripted repair round on the routed database
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
open_stage route
set ::clock_tree_built 1
read_constraints
add_shift_mode

extract_wires
set before_setup [sta::worst_slack -max]
set before_hold  [sta::worst_slack -min]

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before $inst [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin 0

# Cells that repair left alone are locked, so that only new and resized cells
# move in legalization
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before $inst] && [dict get $before $inst] eq [[$inst getMaster] getName] && \
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter $drt_iterations -output_drc $build_dir/eco_drc.rpt -verbose 0

extract_wires
puts [format "eco: setup %.1f -> %.1f, hold %.1f -> %.1f" \
  $before_setup [sta::worst_slack -max] $before_hold [sta::worst_slack -min]]
note_timing eco
save_stage eco 1
