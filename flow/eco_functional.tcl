# ----------------------------------------------------------------------------
# eco_functional.tcl  Functional change on the routed 1.0 database
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
source $project_dir/tools/eco_layout.tcl
set eco_dir   $env(ECO_BUILD)
set start_dir $build_dir

read_kit
read_db $start_dir/final/bfr.odb
set_wire_values
set_dont_use $dont_use
if {[llength $opt_args]} {
  set_opt_config {*}$opt_args
}
set ::clock_tree_built 1
read_constraints
add_shift_mode

# Extraction and notes go to the ECO's own folder
set build_dir $eco_dir
extract_wires
set before_setup [sta::worst_slack -max]
set before_hold  [sta::worst_slack -min]

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set before {}
set touch_flags {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set before [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getPlacementStatus]]
  dict set touch_flags [$inst getName] [$inst isDoNotTouch]
}

proc is_fill {master} {
  expr {[string match FILLER* $master] || [string match DECAP* $master]}
}

# ----------------------------------------------------------------------------
# New netlist
# ----------------------------------------------------------------------------
# The router keeps every cell and wire that still serves, and removes the
# gates that the new cones replace
eco_route_edits
set changed_nets [eco_take_netlist $eco_dir/target.v]
puts "eco: the new netlist changed $changed_nets nets"

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
set removed {}
dict for {name state} $before {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed [list $name [lindex $state 0]]
  }
}

# ----------------------------------------------------------------------------
# New flip-flops: scan cells, clock leaves and chains
# ----------------------------------------------------------------------------
# Each new flip-flop takes the clock leaf and scan enable of the flip-flop
# nearest to it that is clocked from the clk_core tree without a gate, so
# that its clock wire is as short as its neighbours'. It goes into a
# different one of the shortest chains, after the member nearest to it on
# the ungated clk_core tree.
proc ungated_core_leaf {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk_core"} { return 1 }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return 0 }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

set chains {}
set report [open $start_dir/scan_chains.txt]
foreach line [split [read $report] "\n"] {
  if {[regexp {^chain ([0-9]+) length} $line -> chain]} {
    dict set chains $chain {}
  } elseif {[regexp {^\s+(\S+)\s+(\S+)$} $line -> name clock]} {
    dict lappend chains $chain [list $name $clock]
  }
}
close $report
set shortest [tcl::mathfunc::min {*}[lmap {chain members} $chains { llength $members }]]
set free_chains [lmap {chain members} $chains { expr {[llength $members] == $shortest ? $chain : [continue]} }]

set new_flops {}
foreach inst $added {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    lappend new_flops $inst
  }
}
if {[llength $new_flops] > [llength $free_chains]} {
  puts "FAIL eco: [llength $new_flops] new flip-flops for [llength $free_chains] chains of $shortest"
  exit 1
}

set core_flops {}
set leaf_state {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $new_flops} continue
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $leaf_state $net]} {
    dict set leaf_state $net [ungated_core_leaf $net]
  }
  if {[dict get $leaf_state $net]} {
    lappend core_flops $inst
  }
}

set db [ord::get_db]
set scan_added {}
foreach flop $new_flops {
  lassign [$flop getLocation] fx fy
  set best ""
  set best_distance 1e18
  foreach chain $free_chains {
    set members [dict get $chains $chain]
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
      lassign [lindex $members $index] name clock
      lassign [lindex $members [expr {$index + 1}]] next_name next_clock
      if {$clock ne "clk_core" || $next_clock ne "clk_core"} continue
      set member [$block findInst $name]
      if {![ungated_core_leaf [[$member findITerm CLK] getNet]]} continue
      lassign [$member getLocation] mx my
      set distance [expr {abs($mx - $fx) + abs($my - $fy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $chain $index]
      }
    }
  }
  lassign $best chain index
  set members [dict get $chains $chain]

  set leaf_owner ""
  set leaf_distance 1e18
  foreach candidate $core_flops {
    lassign [$candidate getLocation] cx cy
    set distance [expr {abs($cx - $fx) + abs($cy - $fy)}]
    if {$distance < $leaf_distance} {
      set leaf_distance $distance
      set leaf_owner $candidate
    }
  }
  set member [$block findInst [lindex $members $index 0]]
  set next [$block findInst [lindex $members [expr {$index + 1}] 0]]

  # Plain cell to scan cell of the same size, under the same name
  set name [$flop getName]
  regexp {^DFFHQN(x[0-9])_ASAP7_75t_([A-Z]+)$} [[$flop getMaster] getName] -> size vt
  set connections {}
  foreach pin {D QN} {
    lappend connections $pin [[$flop findITerm $pin] getNet]
  }
  set location [$flop getLocation]
  odb::dbInst_destroy $flop
  set scan [odb::dbInst_create $block [$db findMaster SDFH${size}_ASAP7_75t_$vt] $name]
  $scan setLocation {*}$location
  $scan setPlacementStatus PLACED
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm CLK] connect [[$leaf_owner findITerm CLK] getNet]
  [$scan findITerm SE] connect [[$leaf_owner findITerm SE] getNet]

  # Into the chain between the member and the next one
  set next_si [$next findITerm SI]
  set chain_net [$next_si getNet]
  $next_si disconnect
  [$scan findITerm SI] connect $chain_net
  $next_si connect [[$scan findITerm QN] getNet]

  dict set chains $chain [linsert $members [expr {$index + 1}] [list $name clk_core]]
  set free_chains [lsearch -all -inline -not -exact $free_chains $chain]
  lappend scan_added $scan
  puts "eco: $name into chain $chain after [$member getName], clock leaf\
    [[[$leaf_owner findITerm CLK] getNet] getName] of [$leaf_owner getName]"
}
set added [concat [lmap inst $added { expr {$inst in $new_flops ? [continue] : $inst} }] $scan_added]
global_connect

set report [open $eco_dir/scan_chains.txt w]
dict for {chain members} $chains {
  puts $report "chain $chain length [llength $members]"
  foreach member $members {
    puts $report "  [lindex $member 0] [lindex $member 1]"
  }
}
close $report

# ----------------------------------------------------------------------------
# Placement, routing and repair
# ----------------------------------------------------------------------------
# Cells of the start stay where they are and keep their size; repair may
# size the new cells and buffer any net
set held {}
set fill_before {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {[is_fill $master]} {
    lappend fill_before [list [$inst getName] $master [$inst getOrient] {*}[$inst getLocation] \
      [$inst getPlacementStatus]]
    continue
  }
  $inst setDoNotTouch 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# Fill of the start comes back wherever no new cell stands, and only the gaps
# beside new cells get new fill, so that the rest of the layout keeps its
# fill and its Vt implants as they were
proc restore_fill {} {
  global block fill_before fill_cells before
  set occupied {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_fill [$master getName]]} {
      odb::dbInst_destroy $inst
      continue
    }
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$master getName]} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set db [ord::get_db]
  set kept 0
  foreach entry $fill_before {
    lassign $entry name master_name orient x y status
    set master [$db findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $occupied $y]} {
      foreach span [dict get $occupied $y] {
        if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
          set free 0
          break
        }
      }
    }
    if {!$free} continue
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr kept
  }
  filler_placement -prefix ECO_FILL_ $fill_cells
  global_connect
  puts "eco: [llength $fill_before] fill cells at the start, $kept kept"
}

proc route_change {round} {
  global eco_dir drt_iterations last_round
  set last_round $round
  set result [eco_route_edits]
  puts "eco: round $round placed: $result"
  restore_fill
  set result [eco_route_edits -detailed -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter $drt_iterations -output_drc $eco_dir/eco_drc_$round.rpt -verbose 0]
  puts "eco: round $round routed: $result"
  extract_wires
  puts [format "eco: round %d setup %.1f, hold %.1f" $round [sta::worst_slack -max] [sta::worst_slack -min]]
}

# A start cell on a path that misses the margin may take a larger size in
# its place, where the free sites to its right hold the larger cell. Flip-flops,
# clock cells and the cells that 1.0 fixed stay as they are.
proc may_size {inst} {
  global before touch_flags
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $touch_flags $name]} { return 0 }
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE"} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  expr {![string match TIE* [$master getName]]}
}

proc keep_sizes_that_fit {} {
  global block before
  set rows {}
  foreach inst [$block getInsts] {
    if {[is_fill [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set core_right [[$block getCoreArea] xMax]
  set kept 0
  set undone 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    set old_master [lindex [dict get $before $name] 0]
    if {[[$inst getMaster] getName] eq $old_master} continue
    set box [$inst getBBox]
    set fits [expr {[$box xMax] <= $core_right}]
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry left right other
      if {$other ne $inst && $left < [$box xMax] && $right > [$box xMin]} {
        set fits 0
        break
      }
    }
    if {$fits} {
      incr kept
    } else {
      $inst swapMaster [[ord::get_db] findMaster $old_master]
      incr undone
    }
  }
  puts "eco: $kept start cells resized in place, $undone resizes taken back for lack of room"
}

# Repair reads wires from global routing, since it cannot rebuild the
# extracted ones of a net it changes. Those estimates make the tight scan
# shift paths look short of hold, so hold is repaired only where the
# extracted layout misses it.
route_change 1
for {set round 2} {$round <= 4} {incr round} {
  set hold_missed [expr {[sta::worst_slack -min] < 0}]
  if {[sta::worst_slack -max] >= $setup_margin && !$hold_missed} break
  report_checks -path_delay max -digits 1 -fields {fanout cap slew}

  # Repair may act only on the nets of the new cells and of the paths that
  # miss the margin in the extracted layout: the estimates would otherwise
  # have it buffer paths far from the change that meet timing once routed
  with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $setup_margin -digits 1
  }
  set scope {}
  set sizable {}
  foreach line [split $paths "\n"] {
    if {[regexp {\s(\S+)/(\w+) \(\S+\)\s*$} $line -> name pin]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        dict set scope [$net getName] 1
      }
      if {[may_size $inst]} {
        dict set sizable $inst 1
      }
    }
  }
  foreach inst [dict keys $sizable] {
    $inst setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set scope [$net getName] 1
      }
    }
  }
  set frozen_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    if {![dict exists $scope [$net getName]]} {
      $net setDoNotTouch 1
      lappend frozen_nets $net
    }
  }
  puts "eco: round $round repairs [dict size $scope] nets of new cells and of paths under the margin"

  # Repair finds no room while the fill stands
  foreach inst [$block getInsts] {
    if {[is_fill [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  estimate_parasitics -global_routing
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  repair_timing -setup -setup_margin $setup_margin
  if {$hold_missed} {
    repair_timing -hold -hold_margin 0
  }
  foreach net $frozen_nets {
    $net setDoNotTouch 0
  }
  foreach inst [dict keys $sizable] {
    $inst setDoNotTouch 1
  }
  keep_sizes_that_fit
  route_change $round
}
global_route -end_incremental
file copy -force $eco_dir/eco_drc_$last_round.rpt $eco_dir/eco_drc.rpt

foreach inst $held {
  $inst setPlacementStatus PLACED
}
dict for {name flag} $touch_flags {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch $flag
  }
}

puts [format "eco: setup %.1f -> %.1f, hold %.1f -> %.1f" \
  $before_setup [sta::worst_slack -max] $before_hold [sta::worst_slack -min]]
note_timing eco_functional

# ----------------------------------------------------------------------------
# Change lists
# ----------------------------------------------------------------------------
set file [open $eco_dir/changes.txt w]
foreach entry [lsort -index 0 $removed] {
  lassign $entry name master
  puts $file "[expr {[is_fill $master] ? "removed_fill" : "removed"}] $name $master"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    if {![is_fill $master]} {
      puts $file "added $name $master"
    }
    continue
  }
  lassign [dict get $before $name] old_master x y
  lassign [$inst getLocation] new_x new_y
  if {$old_master ne $master} {
    puts $file "resized $name $old_master $master"
  }
  if {$x != $new_x || $y != $new_y} {
    puts $file "moved $name $master"
  }
}
close $file

# ----------------------------------------------------------------------------
# Final database, netlists, parasitics and abstract
# ----------------------------------------------------------------------------
set final_dir $eco_dir/final
file mkdir $final_dir
write_def $final_dir/bfr.def
write_verilog $final_dir/bfr.v
write_verilog -include_pwr_gnd $final_dir/bfr_pg.v
write_db $final_dir/bfr.odb
write_spef $final_dir/bfr.spef
write_abstract_lef -bloat_occupied_layers $final_dir/bfr_abstract.lef

report_checks -path_delay max -digits 1 > $final_dir/setup.txt
report_checks -path_delay min -digits 1 > $final_dir/hold.txt
report_power -scene ss > $final_dir/power.txt
