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

# Where each SRAM has a clock gate of its own, the gates' clock inputs leave
# the net instead, and each gate is moved to its macro's clock pin, a quarter
# of the channel out, so that its output net stays a few um long. Its macro
# pin is what the branch is judged at.
set sram_macro_pins $sram_clock_pins
set sram_gates {}
if {$sram_clock_gates} {
  set sram_clock_pins {}
  foreach pin $sram_macro_pins {
    set gate [sram_gate $pin]
    if {$gate eq "NULL"} {
      puts "FAIL SRAM clock gates: [get_full_name $pin] is not driven by a clock gate of its own"
      exit 1
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - pin_x pin_y
    set macro [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set outward [expr {2 * $pin_x < [$macro xMin] + [$macro xMax] ? -1 : 1}]
    set width [[$gate getMaster] getWidth]
    $gate setLocation [expr {int($pin_x + $outward * 1000 * $sram_gate_offset - $width / 2)}] [expr {int($pin_y)}]
    $gate setPlacementStatus PLACED
    set gate_pin [get_pins [$gate getName]/CLK]
    lappend sram_gates $gate
    lappend sram_clock_pins $gate_pin
    set gated_pin([get_full_name $gate_pin]) $pin
  }
}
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
#
# Where the pins lie far from every level-2 buffer, that feed is itself a long
# wire. A grade may then offer each pair a tap one level up, which is earlier,
# and relay buffers at even steps along the way, which cut the wire into
# stretches short enough to be mostly cell delay. The branch of each pair is
# then chosen by trial on the placement's wire estimate, sized as the ECO
# stage sizes it.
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

# Tree buffers at each level that may feed a pair
foreach level $sram_tap_levels {
  set taps($level) {}
}
foreach inst [$block getInsts] {
  if {![string match $cts_tap_pattern [[$inst getMaster] getName]]} continue
  set level [tree_level $inst]
  if {![info exists taps($level)]} continue
  lassign [$inst getLocation] x y
  lappend taps($level) [list $inst $x $y]
}
foreach level $sram_tap_levels {
  puts "[llength $taps($level)] tree buffers at level $level"
}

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

# Centroid of a pair's pins and the tree buffer of one level nearest to it
proc pin_centroid {pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
}

proc nearest_tap {level x y} {
  global taps
  set nearest ""
  set nearest_distance 1e12
  foreach tap $taps($level) {
    lassign $tap inst tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest [list $inst $tap_x $tap_y $distance]
    }
  }
  return $nearest
}

# One pair's branch: the pin buffer at the pins, the feed buffer beside the
# tap, driven from the tap's input net, and relays at even steps along the way
# between them, first along the tap's row and then up the pins' channel, so
# that no stretch of wire carries more than a third of the way. Where each
# pin is a clock gate's input, the gates drive the macro pins and the branch
# has no pin buffer. Returns the new cells and nets.
proc build_branch {index pins tap relays} {
  global sram_pair_buffer sram_feed_buffer sram_clock_gates
  lassign [pin_centroid $pins] x y
  lassign $tap nearest tap_x tap_y distance
  if {!$sram_clock_gates} {
    set buffer [place_cell $sram_pair_buffer sram_clkbuf_pair_$index $x $y]
  }
  set feed [place_cell $sram_feed_buffer sram_clkbuf_feed_$index $tap_x $tap_y]
  set cells {}
  set nets {}
  if {!$sram_clock_gates} {
    set net [clock_net sram_clock_pair_$index]
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
      [sta::sta_to_db_pin $pin] connect $net
    }
    set cells [list $buffer]
    set nets [list $net]
  }
  set feed_net [clock_net sram_clock_feed_$index]
  [$feed findITerm Y] connect $feed_net
  lappend cells $feed
  lappend nets $feed_net
  set run [expr {abs($x - $tap_x)}]
  for {set step 1} {$step <= $relays} {incr step} {
    set along [expr {$distance * $step / ($relays + 1.0)}]
    if {$along <= $run} {
      set relay_x [expr {$tap_x + ($x > $tap_x ? $along : -$along)}]
      set relay_y $tap_y
    } else {
      set relay_x $x
      set relay_y [expr {$tap_y + ($y > $tap_y ? 1 : -1) * ($along - $run)}]
    }
    set relay [place_cell $sram_feed_buffer sram_clkbuf_relay_${index}_$step $relay_x $relay_y]
    [$relay findITerm A] connect $feed_net
    set feed_net [clock_net sram_clock_relay_${index}_$step]
    [$relay findITerm Y] connect $feed_net
    lappend cells $relay
    lappend nets $feed_net
  }
  if {$sram_clock_gates} {
    foreach pin $pins {
      [sta::sta_to_db_pin $pin] connect $feed_net
    }
  } else {
    [$buffer findITerm A] connect $feed_net
  }
  [$feed findITerm A] connect [[$nearest findITerm A] getNet]
  list $cells $nets
}

proc remove_branch {branch pins} {
  lassign $branch cells nets
  foreach pin $pins {
    [sta::sta_to_db_pin $pin] disconnect
  }
  foreach cell $cells {
    odb::dbInst_destroy $cell
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

# Macro pins behind a branch's pins, and the gates between them
proc judged_pins {pins} {
  global gated_pin
  lmap pin $pins {
    set name [get_full_name $pin]
    expr {[info exists gated_pin($name)] ? $gated_pin($name) : $pin}
  }
}

proc branch_gates {pins} {
  global gated_pin
  lmap pin $pins {
    expr {[info exists gated_pin([get_full_name $pin])] ? [[sta::sta_to_db_pin $pin] getInst] : [continue]}
  }
}

# Worst distance of the macro pins' advance from the window's middle at SS and
# FF, in half-widths, against the flip-flops' mean taken before the trials. A
# pin whose slew at SS passes the settings' bound, where one is set, costs ten
# half-widths.
proc branch_score {pins} {
  global flop_mean sram_lead_min sram_lead_max clock_late_derate sram_pin_slew_most
  set middle [expr {($sram_lead_min + $sram_lead_max) / 2.0}]
  set half   [expr {($sram_lead_max - $sram_lead_min) / 2.0}]
  set score 0
  foreach pin [judged_pins $pins] {
    foreach corner {ss ff} {
      set lead [expr {($flop_mean($corner) - [arrival $pin $corner]) / $clock_late_derate}]
      set score [expr {max($score, abs($lead - $middle) / $half)}]
    }
    if {$sram_pin_slew_most ne "" && [get_property $pin slew_max] > $sram_pin_slew_most} {
      set score [expr {$score + 10}]
    }
  }
  return $score
}

# Sizes of the pin buffer, then the feed buffer and the relays, then the pin
# buffer again, each chosen from the menu with the others held, as the ECO
# stage's first round sizes them on the extracted wires. Clock gates in the
# branch are sized first and last, from the gate menu, and the feed buffer
# takes the pin buffer's second turn.
proc size_branch {cells pins} {
  global sram_size_menu sram_gate_menu
  set gates [branch_gates $pins]
  foreach cell [list {*}$gates {*}$cells [lindex $cells 0] {*}$gates] {
    set best_score 1e9
    set menu [expr {$cell in $gates ? $sram_gate_menu : $sram_size_menu}]
    foreach name $menu {
      $cell swapMaster [[ord::get_db] findMaster $name]
      set score [branch_score $pins]
      if {$score < $best_score} {
        set best_score $score
        set best $name
      }
    }
    $cell swapMaster [[ord::get_db] findMaster $best]
  }
  list [lmap cell [concat $cells $gates] { [$cell getMaster] getName }] $best_score
}

# ----------------------------------------------------------------------------
# Branch table
# ----------------------------------------------------------------------------
# A trial's choices as a table: the trial's tap levels and most relays, then
# one row a pair of its index, tap level, relays, tap, the instances of its
# clock pins and the masters in build_branch's cell order, then its gates
proc pin_instances {pins} {
  lmap pin $pins { [[sta::sta_to_db_pin $pin] getInst] getName }
}

proc write_branch_table {path groups best} {
  global sram_tap_levels sram_relay_most
  set rows {}
  set index 0
  foreach group $groups {
    set pins [lindex $group 1]
    lassign [dict get $best $index] - level relays masters
    lassign [pin_centroid $pins] x y
    set tap [[lindex [nearest_tap $level $x $y] 0] getName]
    lappend rows [list $index $level $relays $tap [join [pin_instances $pins] ,] [join $masters ,]]
    incr index
  }
  set tap_width [tcl::mathfunc::max {*}[lmap row $rows { string length [lindex $row 3] }]]
  set pins_width [tcl::mathfunc::max {*}[lmap row $rows { string length [lindex $row 4] }]]
  set row_format "%-6s  %-5s  %-6s  %-${tap_width}s  %-${pins_width}s  %s"
  set file [open $path w]
  puts $file "# Generated by flow/cts.tcl, trial on the placement estimate"
  puts $file "sram_tap_levels  $sram_tap_levels"
  puts $file "sram_relay_most  $sram_relay_most"
  puts $file [string trimright [format $row_format "# pair" level relays tap pins masters]]
  foreach row $rows {
    puts $file [format $row_format {*}$row]
  }
  close $file
}

# Each row must name the design's pair of that index, the tap that the pair
# finds at its level, and masters from the menu. Their count is checked
# against the branch once it is built.
proc read_branch_table {path groups} {
  global sram_tap_levels sram_relay_most sram_size_menu sram_gate_menu
  if {![file readable $path]} {
    error "branch table $path: no such file"
  }
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set best {}
  set number 0
  foreach line $lines {
    incr number
    set where "branch table $path, line $number"
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} continue
    switch -- [lindex $fields 0] {
      sram_tap_levels {
        if {[lrange $fields 1 end] ne $sram_tap_levels} {
          error "$where: trial of tap levels [lrange $fields 1 end], but the settings offer $sram_tap_levels"
        }
        set header(levels) 1
        continue
      }
      sram_relay_most {
        if {[lrange $fields 1 end] ne $sram_relay_most} {
          error "$where: trial of up to [lrange $fields 1 end] relays, but the settings offer $sram_relay_most"
        }
        set header(relays) 1
        continue
      }
    }
    lassign $fields index level relays tap instances masters
    if {[llength $fields] != 6 || ![string is integer -strict $index] || ![string is integer -strict $level]
        || ![string is integer -strict $relays]} {
      error "$where: not a row of pair, level, relays, tap, pins and masters"
    }
    set due [dict size $best]
    if {$due >= [llength $groups]} {
      error "$where: pair $index, but the design has [llength $groups] pairs"
    }
    if {$index != $due} {
      error "$where: pair $index, where pair $due is due"
    }
    set pins [lindex $groups $index 1]
    if {[split $instances ,] ne [pin_instances $pins]} {
      error "$where: pair $index holds $instances, but the design's pair $index holds [join [pin_instances $pins] ,]"
    }
    if {$level ni $sram_tap_levels || $relays < 0 || $relays > $sram_relay_most} {
      error "$where: pair $index at level $level with $relays relays is not a choice of the settings"
    }
    lassign [pin_centroid $pins] x y
    set nearest [[lindex [nearest_tap $level $x $y] 0] getName]
    if {$tap ne $nearest} {
      error "$where: pair $index taps $tap, but its nearest level-$level tree buffer is $nearest"
    }
    set masters [split $masters ,]
    foreach master $masters {
      if {$master ni $sram_size_menu && $master ni $sram_gate_menu} {
        error "$where: pair $index takes $master, which is in neither the size nor the gate menu"
      }
    }
    dict set best $index [list {} $level $relays $masters]
  }
  if {![info exists header(levels)] || ![info exists header(relays)]} {
    error "branch table $path: no sram_tap_levels or sram_relay_most line"
  }
  if {[dict size $best] != [llength $groups]} {
    error "branch table $path: [dict size $best] pairs, but the design has [llength $groups]"
  }
  return $best
}

# ----------------------------------------------------------------------------
# Branch choice
# ----------------------------------------------------------------------------
# Each pair takes the tap level and number of relays whose branch, built
# trial-wise for all pairs at once on the placement's wire estimate and sized
# as above, puts its pins nearest the window's middle at SS and FF alike. With
# one choice, as in the block's own settings, the branch is built without a
# trial and sized after routing only.
#
# A branch table from an earlier trial on the same placement (setting
# sram_branch_table) gives each pair's choice and sizes without the trial.
# Its trial branches are still built and removed in the trial's order, with
# no timing, because instance and net ids follow the order of creation and
# removal in the database, and the later stages follow the ids: only so does
# the database equal the trial's.
set choices {}
foreach level $sram_tap_levels {
  for {set relays 0} {$relays <= $sram_relay_most} {incr relays} {
    lappend choices [list $level $relays]
  }
}
set best {}
set replay [expr {$sram_branch_table ne ""}]
file delete $build_dir/sram_branches.txt
if {$replay} {
  if {[llength $choices] < 2} {
    error "branch table $sram_branch_table: the settings offer one branch a pair, so there is nothing to choose"
  }
  set best [read_branch_table [file join $project_dir $sram_branch_table] $groups]
  puts "SRAM branches from $sram_branch_table, [llength $choices] trial choices replayed without timing"
}
if {[llength $choices] > 1} {
  if {!$replay} {
    estimate_parasitics -placement
    foreach corner {ss ff} {
      set flop_mean($corner) [mean_clock_arrival clk_core $corner]
    }
  }
  foreach choice $choices {
    lassign $choice level relays
    set branches {}
    set index 0
    foreach group $groups {
      set pins [lindex $group 1]
      lassign [pin_centroid $pins] x y
      lappend branches [build_branch $index $pins [nearest_tap $level $x $y] $relays]
      incr index
    }
    if {!$replay} {
      estimate_parasitics -placement
    }
    set index 0
    foreach group $groups branch $branches {
      set pins [lindex $group 1]
      if {$replay} {
        remove_branch $branch $pins
        continue
      }
      lassign [size_branch [lindex $branch 0] $pins] masters score
      set leads {}
      foreach pin [judged_pins $pins] {
        foreach corner {ss ff} {
          lappend leads [format %.1f [expr {($flop_mean($corner) - [arrival $pin $corner]) / $clock_late_derate}]]
        }
      }
      puts [format "SRAM pair %d, level %d, %d relays: ahead by %s ps (SS FF by pin), score %.2f, %s" \
        $index $level $relays $leads $score $masters]
      if {![dict exists $best $index] || $score < [lindex [dict get $best $index] 0]} {
        dict set best $index [list $score $level $relays $masters]
      }
      remove_branch $branch $pins
      incr index
    }
  }
  if {!$replay} {
    write_branch_table $build_dir/sram_branches.txt $groups $best
  }
}

set sram_buffers {}
set index 0
foreach group $groups {
  set pins [lindex $group 1]
  lassign [lindex $choices 0] level relays
  if {[dict exists $best $index]} {
    lassign [dict get $best $index] - level relays
  }
  # A gate's clock pin moves with its size, so the gates take their chosen
  # sizes before the branch is laid out to them, whatever size a trial left
  set gates [branch_gates $pins]
  if {[llength $gates] && [dict exists $best $index]} {
    foreach gate $gates master [lrange [lindex [dict get $best $index] 3] end-[expr {[llength $gates] - 1}] end] {
      $gate swapMaster [[ord::get_db] findMaster $master]
    }
  }
  lassign [pin_centroid $pins] x y
  set tap [nearest_tap $level $x $y]
  lassign [build_branch $index $pins $tap $relays] cells
  if {[dict exists $best $index]} {
    set branch_cells [concat $cells [branch_gates $pins]]
    set masters [lindex [dict get $best $index] 3]
    if {[llength $masters] != [llength $branch_cells]} {
      error "branch table $sram_branch_table: pair $index names [llength $masters] masters for the [llength $branch_cells] cells of its branch"
    }
    foreach cell $branch_cells master $masters {
      $cell swapMaster [[ord::get_db] findMaster $master]
    }
  }
  lappend sram_buffers {*}$cells
  puts [format "SRAM pair %d: %d pins from %s at level %d, %.0f um away, %d relays" $index [llength $pins] \
    [[lindex $tap 0] getName] $level [expr {[lindex $tap 3] / 1000.0}] $relays]
  incr index
}
global_connect
detailed_placement
foreach buffer [concat $sram_buffers $sram_gates] {
  set_dont_touch [get_cells [$buffer getName]]
}

estimate_parasitics -placement
set ss_mean [mean_clock_arrival clk_core ss]
set ff_mean [mean_clock_arrival clk_core ff]
foreach pin $sram_macro_pins {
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
  foreach pin $sram_macro_pins {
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
