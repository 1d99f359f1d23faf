# ----------------------------------------------------------------------------
# grade_1600.tcl  Settings of the 1.6 GHz grade, over the block's own
# ----------------------------------------------------------------------------

set func_sdc $project_dir/constraints/bfr_1600_func.sdc

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every signal pin where release 1.0 has it
set pin_plan $flow_dir/pin_plan.txt
