# ----------------------------------------------------------------------------
# cts.tcl  Clock trees, SRAM clock lead, repair at SS and FF
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
open_stage detail_place

set block [ord::get_db_block]

proc arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
  expr {($early + $late) / 2}
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The SRAM clock pins are asked to lead the registers, since their views want
# 50 ps of hold on every input; the builder turns the pin latency into skew
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram_*" *] -filter "name == clk"]
set_clock_latency -$sram_lead_request $sram_clock_pins

set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer {*}$cts_args
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# APB tree
# ----------------------------------------------------------------------------
# The shift mode times both trees as one clock. The APB tree is far shallower
# than the core tree, so it is held back by buffers at its root until it lands
# on the core tree's mean at FF; crossings then need no hold padding there,
# which would eat their functional bound. In the functional mode the APB
# latency costs nothing.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set core_mean [mean_clock_arrival clk_core ff]
set apb_port  [$block findBTerm clk_apb]
lassign [near_port $apb_port] root_x root_y
set apb_delays {}
for {set step 0} {$step < $apb_delay_limit} {incr step} {
  if {$core_mean - [mean_clock_arrival clk_apb ff] < $apb_balance_margin} break
  set root_net [$apb_port getNet]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $apb_delay_cell] clk_apb_delay_$step]
  $delay setLocation $root_x $root_y
  $delay setPlacementStatus PLACED
  # The net needs a name of its own: a netlist reader takes a net and a cell
  # of one name for one object, and SPEF nodes of such a net for cell pins
  set tree_net [odb::dbNet_create $block clk_apb_delayed_$step]
  $tree_net setSigType CLOCK
  foreach iterm [$root_net getITerms] {
    $iterm disconnect
    $iterm connect $tree_net
  }
  [$delay findITerm A] connect $root_net
  [$delay findITerm Y] connect $tree_net
  lappend apb_delays $delay
  estimate_parasitics -placement
}
puts [format "clk_apb: %d delay buffers, core mean %.1f ps, APB mean %.1f ps at FF" \
  $step $core_mean [mean_clock_arrival clk_apb ff]]
global_connect
detailed_placement
foreach delay $apb_delays {
  set_dont_touch [get_cells [$delay getName]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
add_shift_mode
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew > $build_dir/cts_skew.txt

set lead_report [open $build_dir/sram_clock.txt w]
foreach corner {ss ff} {
  set mean [mean_clock_arrival clk_core $corner]
  foreach pin $sram_clock_pins {
    set lead [expr {$mean - [arrival $pin $corner]}]
    set inside [expr {$lead >= $sram_lead_min && $lead <= $sram_lead_max}]
    puts $lead_report [format "%-2s %-44s lead %6.1f ps %s" $corner [get_full_name $pin] $lead \
      [expr {$inside ? "" : "outside"}]]
  }
}
close $lead_report

report_checks -path_delay max -group_path_count 10 -format end > $build_dir/cts_paths.txt
report_checks -path_delay min -group_path_count 10 -format end > $build_dir/cts_hold.txt
report_checks -path_delay max -digits 1 > $build_dir/cts_worst.txt
note_timing cts
save_stage cts
