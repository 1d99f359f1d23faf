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
