# ----------------------------------------------------------------------------
# bfr_func.sdc  Functional mode constraints (ps, fF)
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# A speed grade's own file sets core_period before it reads this one
if {![info exists core_period]} {
  set core_period 690
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_apb  -period 5000 [get_ports clk_apb]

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
# Scan is off in the functional mode
set_case_analysis 0 [get_ports scan_mode]
# Chains hold still in the functional mode
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set apb_edge  [at_mean_arrival clk_apb]

# ----------------------------------------------------------------------------
# Report stream (clk_core)
# ----------------------------------------------------------------------------
set rpt_inputs  [get_ports {rpt_tvalid rpt_tdata[*] rpt_tlast rpt_tid[*]}]
set rpt_outputs [get_ports rpt_tready]

set_input_delay  {*}$core_edge -max 310 $rpt_inputs
set_input_delay  {*}$core_edge -min 0   $rpt_inputs
set_output_delay {*}$core_edge -max 310 $rpt_outputs
set_output_delay {*}$core_edge -min 0   $rpt_outputs

# ----------------------------------------------------------------------------
# Precoder port (clk_core)
# ----------------------------------------------------------------------------
set pcd_inputs  [get_ports {pcd_req_valid pcd_req_user[*] pcd_req_addr[*] pcd_rsp_ready}]
set pcd_outputs [get_ports {pcd_req_ready pcd_rsp_valid pcd_rsp_data[*] pcd_rsp_user[*] pcd_rsp_addr[*] pcd_rsp_err pcd_rsp_seq[*]}]

set_input_delay  {*}$core_edge -max 275 $pcd_inputs
set_input_delay  {*}$core_edge -min 0   $pcd_inputs
set_output_delay {*}$core_edge -max 275 $pcd_outputs
set_output_delay {*}$core_edge -min 0   $pcd_outputs

# ----------------------------------------------------------------------------
# APB (clk_apb)
# ----------------------------------------------------------------------------
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]

set_input_delay  {*}$apb_edge -max 2500 $apb_inputs
set_input_delay  {*}$apb_edge -min 0    $apb_inputs
set_output_delay {*}$apb_edge -max 2500 $apb_outputs
set_output_delay {*}$apb_edge -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Crossings between clk_core and clk_apb
# ----------------------------------------------------------------------------
# The clocks are asynchronous: every crossing is a synchronizer or a handshake
# whose data is held while its request passes, so one core period bounds it
# and hold has no meaning
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
# Same bound in the other direction
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
# Asynchronous crossing, see the bound above
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
# Asynchronous crossing, see the bound above
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# The reset ports are asynchronous and are released through synchronizers, so
# they carry a bound of one core period instead of a port budget
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_apb_n}]
# Asynchronous input, see the bound above
set_false_path -hold -from [get_ports {rst_core_n rst_apb_n}]

# ----------------------------------------------------------------------------
# Scan ports (clk_core)
# ----------------------------------------------------------------------------
# The scan ports carry no data in the functional mode, but their paths stay
# timed there, so they take the report stream's budget
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$core_edge -max 310 $scan_inputs
set_input_delay  {*}$core_edge -min 0   $scan_inputs
set_output_delay {*}$core_edge -max 310 $scan_outputs
set_output_delay {*}$core_edge -min 0   $scan_outputs
