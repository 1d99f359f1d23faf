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
# The SRAM clock pins leave the net while the register tree is built, and are
# hung on it afterwards at a level that clocks them early. Latency asked of
# the builder is built as delay on every register branch instead.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram_*" *] -filter "name == clk"]
set sram_clock_net [[sta::sta_to_db_pin [lindex $sram_clock_pins 0]] getNet]
foreach pin $sram_clock_pins {
  [sta::sta_to_db_pin $pin] disconnect
}
puts "SRAM clock pins taken off [$sram_clock_net getName]"

# Clock gates take the tree's Vt, since their delay is insertion delay
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(ICGx[0-9p]+_ASAP7_75t_)R$} $master_name -> stem]} {
    $inst swapMaster [[ord::get_db] findMaster ${stem}$cts_vt]
  }
}

set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer {*}$cts_args
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------
# The SRAM clock pins sit at the north end of the channel between the two
# macros of a pair, 85 to 175 um from the level-2 tree buffers, and each
# loads its net with 25 fF. Driven from the south end of the channel, that
# load on 50 um of M4 and M5 costs some 60 ps of wire delay, which is alike at
# both corners, while the levels that the pins skip are cell delay that
# scales with the corner: the advance then misses at FF. So each pair gets
# two buffers: a pin buffer at the pins' centroid, in the channel, whose
# short net carries the 50 fF, and a feed buffer beside the level-2 tree
# buffer nearest to the pins, driven from the same net, whose long wire
# carries only the pin buffer's input. The pins then skip three levels of
# the register tree for two buffers, and the advance is mostly cell delay,
# which scales with the corner as the tree does. Both buffers are sized on
# the extracted layout after routing (eco.tcl).
proc place_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# A net never takes a cell's name: a netlist reader takes the two for one
# object, and SPEF nodes of the net for the cell's pins
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Levels of tree buffers above a buffer, up to the clk_core port; -1 where
# the way passes a clock gate or ends elsewhere
proc tree_level {inst} {
  set level 0
  while 1 {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return -1 }
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk_core" ? $level : -1}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return -1 }
    set inst $driver
    incr level
  }
}

set taps {}
foreach inst [$block getInsts] {
  if {![string match $cts_tap_pattern [[$inst getMaster] getName]]} continue
  if {[tree_level $inst] != $sram_tap_level} continue
  lassign [$inst getLocation] x y
  lappend taps [list $inst $x $y]
}
puts "[llength $taps] tree buffers at level $sram_tap_level"

# Pairs: pins of one channel lie within the reach of the first one found
set groups {}
foreach pin $sram_clock_pins {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
  set found -1
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index 0] first_x first_y
    if {abs($x - $first_x) + abs($y - $first_y) < 1000 * $sram_pair_reach} {
      set found $index
      break
    }
  }
  if {$found < 0} {
    lappend groups [list [list $x $y] [list $pin]]
  } else {
    set group [lindex $groups $found]
    lset groups $found 1 [concat [lindex $group 1] [list $pin]]
  }
}

set sram_buffers {}
set index 0
foreach group $groups {
  set pins [lindex $group 1]
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
  set nearest ""
  set nearest_distance 1e12
  foreach tap $taps {
    lassign $tap inst tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $inst
      set nearest_x $tap_x
      set nearest_y $tap_y
    }
  }
  set buffer [place_cell $sram_pair_buffer sram_clkbuf_pair_$index $x $y]
  set feed [place_cell $sram_feed_buffer sram_clkbuf_feed_$index $nearest_x $nearest_y]
  set net [clock_net sram_clock_pair_$index]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [sta::sta_to_db_pin $pin] connect $net
  }
  set feed_net [clock_net sram_clock_feed_$index]
  [$feed findITerm Y] connect $feed_net
  [$buffer findITerm A] connect $feed_net
  [$feed findITerm A] connect [[$nearest findITerm A] getNet]
  puts [format "SRAM pair %d: %d pins from %s, %.0f um away" $index [llength $pins] [$nearest getName] \
    [expr {$nearest_distance / 1000.0}]]
  lappend sram_buffers $buffer $feed
  incr index
}
global_connect
detailed_placement
foreach buffer $sram_buffers {
  set_dont_touch [get_cells [$buffer getName]]
}

estimate_parasitics -placement
set ss_mean [mean_clock_arrival clk_core ss]
set ff_mean [mean_clock_arrival clk_core ff]
foreach pin $sram_clock_pins {
  puts [format "%-44s ahead by %5.1f ps at SS, %5.1f ps at FF, placement estimate" [get_full_name $pin] \
    [expr {$ss_mean - [arrival $pin ss]}] [expr {$ff_mean - [arrival $pin ff]}]]
}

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

# Spread of the flip-flops' clock arrivals, midway between early and late
set sink_report [open $build_dir/cts_sinks.txt w]
dict for {corner pins} [::clock_arrival::sinks clk_core] {
  set pins [dict filter $pins script {pin value} {
    expr {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]}
  }]
  set ranked [lsort -real -stride 2 -index 1 $pins]
  set values [dict values $pins]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $sink_report [format "%-2s %6d flip-flops  min %6.1f  mean %6.1f  max %6.1f  spread %5.1f ps" $corner \
    [llength $values] [lindex $ranked 1] $mean [lindex $ranked end] [expr {[lindex $ranked end] - [lindex $ranked 1]}]]
  foreach {pin value} [concat [lrange $ranked 0 5] [lrange $ranked end-5 end]] {
    puts $sink_report [format "     %-60s %6.1f" [get_full_name $pin] $value]
  }
}
close $sink_report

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
