# ----------------------------------------------------------------------------
# grade_1600.tcl  Settings of the 1.6 GHz grade, over the block's own
# ----------------------------------------------------------------------------

set func_sdc $project_dir/constraints/bfr_1600_func.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline, keep-out and rows of 1.0. The grade's placed utilization may lie
# between 1.0's 63% and the placer's density target of 68%, which leaves
# every bin some free sites for repair and the tree.
set utilization_target    0.655
set utilization_tolerance 0.025

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every signal pin where release 1.0 has it
set pin_plan $flow_dir/pin_plan.txt

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
# At 625 ps the scan outputs' paths with scan mode free took most of the
# tree stage's repair, for paths that no mode times, so the flow holds scan
# mode at 0 in the functional mode
set scan_mode_free 0

# ----------------------------------------------------------------------------
# SRAM clock branches
# ----------------------------------------------------------------------------
# The report buffers' pairs lie 94 to 184 um from the nearest level-2 tree
# buffer, and the wire delay of one long feed, alike at both corners, left
# their advance short at FF (run 13). Each pair may instead take its feed from
# the level-1 buffer, which is some 40 ps earlier at SS, and spend that on up
# to three relays, which cut the long wire into short stretches whose delay
# is mostly cell delay and scales with the corner as the tree does.
set sram_tap_levels  {1 2}
set sram_relay_most  3
# The size search of each branch runs up to three rounds, since a relay's input
# load moves the stage before it
set sram_size_rounds 3
