# ----------------------------------------------------------------------------
# bfr_shift.sdc  Scan shift mode constraints (ps, fF)
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester drives both clock ports from one 100 MHz source, so a single
# clock on the two ports times the trees as one
create_clock -name clk_shift -period 10000 [get_ports {clk_core clk_apb}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their arcs carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan mode: reset synchronizers follow their ports
set_case_analysis 1 [get_ports scan_mode]
# Shift: every scan flip-flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set shift_edge [at_mean_arrival clk_shift]

# ----------------------------------------------------------------------------
# Tester ports (clk_shift)
# ----------------------------------------------------------------------------
set tester_inputs [all_inputs -no_clocks]
set tester_outputs [all_outputs]

set_input_delay  {*}$shift_edge -max 2000 $tester_inputs
set_input_delay  {*}$shift_edge -min 0    $tester_inputs
set_output_delay {*}$shift_edge -max 2000 $tester_outputs
set_output_delay {*}$shift_edge -min 0    $tester_outputs
