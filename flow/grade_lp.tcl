# ----------------------------------------------------------------------------
# grade_lp.tcl  Settings of the low-power release, over the block's own
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline, keep-out and rows of 1.0. The gated registers lose their load
# multiplexers, so the placed cells take less than 1.0's 63%: 61.8% placed
# and 63.0% on the final DEF in the trial layout (run 19). The band is 60 to
# 65%, which holds 1.0's figure and leaves the placer's density target of 68%
# room for repair.
set utilization_target    0.625
set utilization_tolerance 0.025

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every signal pin where release 1.0 has it
set pin_plan $flow_dir/pin_plan.txt

# ----------------------------------------------------------------------------
# SRAM clock branches
# ----------------------------------------------------------------------------
# Each SRAM has a clock gate of its own, which adds its delay to the branch
# and leaves the pin buffer driving two gate inputs. Each pair may take its
# feed from the level-1 or level-2 tree buffer with up to three relays, chosen
# by trial, and the gates are sized with the branch. A gate's pin must keep
# its slew at SS within 70 ps, which holds the typical slew under the clock
# pin limit of 60 ps.
set sram_clock_gates    1
set sram_tap_levels     {1 2}
set sram_relay_most     3
set sram_size_rounds    3
set sram_pin_slew_most  70
