# ----------------------------------------------------------------------------
# eco.tcl  Scripted repair round on the routed database
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
open_stage route
set ::clock_tree_built 1
read_constraints
add_shift_mode

extract_wires
set before_setup [sta::worst_slack -max]
set before_hold  [sta::worst_slack -min]

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before $inst [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# SRAM clock advance
# ----------------------------------------------------------------------------
# Each SRAM pair's pin and feed buffers are sized on the extracted wires,
# which a resize keeps, for its own two SRAMs. The aim is the window's middle
# at SS and FF alike: the pair of sizes with the least worst distance from it
# wins. Where each SRAM has a clock gate of its own, the branch has no pin
# buffer and ends on the gates, which are sized first and last, from the gate
# menu.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram_*" *] -filter "name == clk"]

proc pin_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return 1e9 }
  return $late
}

# The advance is judged as the project's clock check judges it: the latest
# arrival at each SRAM clock pin against the mean latest arrival at the
# flip-flops, on nominal delays. Every cell and wire of the clock paths
# carries the late derate, which divides out. The SRAM buffers leave the
# flip-flops' mean all but unchanged, so it is taken before they are sized
# and again for the report.
set flop_clock_pins {}
foreach pin [all_registers -clock [get_clocks clk_core] -edge_triggered -clock_pins] {
  if {![string match {fakeram*} [get_property [get_cells -of_objects $pin] ref_name]] && \
      ![string match {ICG*} [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend flop_clock_pins $pin
  }
}

proc measure_flop_mean {} {
  global flop_clock_pins flop_mean
  foreach corner {ss ff} {
    set sum 0.0
    foreach pin $flop_clock_pins {
      set sum [expr {$sum + [pin_arrival $pin $corner]}]
    }
    set flop_mean($corner) [expr {$sum / [llength $flop_clock_pins]}]
  }
}

proc sram_advance {pin corner} {
  global flop_mean clock_late_derate
  expr {($flop_mean($corner) - [pin_arrival $pin $corner]) / $clock_late_derate}
}

# Worst distance of the pins' advance from the window's middle, in
# half-widths, and ten more for a pin over the slew bound where one is set
proc lead_score {pins} {
  global sram_lead_min sram_lead_max sram_pin_slew_most
  set middle [expr {($sram_lead_min + $sram_lead_max) / 2.0}]
  set half   [expr {($sram_lead_max - $sram_lead_min) / 2.0}]
  set worst 0
  foreach pin $pins {
    foreach corner {ss ff} {
      set worst [expr {max($worst, abs([sram_advance $pin $corner] - $middle) / $half)}]
    }
    if {$sram_pin_slew_most ne "" && [get_property $pin slew_max] > $sram_pin_slew_most} {
      set worst [expr {$worst + 10}]
    }
  }
  return $worst
}

# Sizes of the pin buffer, then the feed buffer and any relays, then the pin
# buffer again, each chosen with the others held. Each further round, up to
# the settings' number, sizes every buffer once more while the choice still
# changes: a buffer's input load moves the stage before it, so a chain of
# relays may need more than one round.
proc best_masters {insts pins} {
  global sram_size_menu sram_gate_menu sram_size_rounds
  foreach inst $insts { $inst setDoNotTouch 0 }
  set gates [lmap inst $insts { expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]} }]
  set buffers [lmap inst $insts { expr {$inst in $gates ? [continue] : $inst} }]
  set order [list {*}$insts [lindex $buffers 0] {*}$gates]
  for {set round 1} {$round <= $sram_size_rounds} {incr round} {
    set masters [lmap inst $insts { [$inst getMaster] getName }]
    foreach inst $order {
      set best_score 1e9
      set menu [expr {[string match ICG* [[$inst getMaster] getName]] ? $sram_gate_menu : $sram_size_menu}]
      foreach name $menu {
        $inst swapMaster [[ord::get_db] findMaster $name]
        set score [lead_score $pins]
        if {$score < $best_score} {
          set best_score $score
          set best $name
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $best]
    }
    if {$round > 1 && $masters eq [lmap inst $insts { [$inst getMaster] getName }]} break
    set order $insts
  }
  foreach inst $insts { $inst setDoNotTouch 1 }
  list [lmap inst $insts { [$inst getMaster] getName }] $best_score
}

measure_flop_mean
puts "SRAM clock advance before: [format %.2f [lead_score $sram_clock_pins]] half-widths from the middle"
foreach inst [$block getInsts] {
  if {![regexp {^sram_clkbuf_(pair|feed)_([0-9]+)$} [$inst getName] -> kind index]} continue
  set pair [$block findInst sram_clkbuf_pair_$index]
  if {$kind eq "feed" && $pair ne "NULL"} continue
  if {$pair eq "NULL"} {
    set buffers {}
  } else {
    set buffers [list $pair]
  }
  lappend buffers [$block findInst sram_clkbuf_feed_$index]
  for {set step 1} {[set relay [$block findInst sram_clkbuf_relay_${index}_$step]] ne "NULL"} {incr step} {
    lappend buffers $relay
  }
  set driver [expr {$pair eq "NULL" ? [lindex $buffers end] : $pair}]
  set net [[$driver findITerm Y] getNet]
  set pins {}
  set gates {}
  foreach pin $sram_clock_pins {
    set gate [sram_gate $pin]
    if {$gate ne "NULL" && [[$gate findITerm CLK] getNet] eq $net} {
      lappend gates $gate
      lappend pins $pin
    } elseif {[[sta::sta_to_db_pin $pin] getNet] eq $net} {
      lappend pins $pin
    }
  }
  set buffers [concat $gates $buffers]
  puts "SRAM clock [join [lmap buffer $buffers { $buffer getName }] {, }]: [best_masters $buffers $pins]"
}
measure_flop_mean
foreach pin $sram_clock_pins {
  puts [format "%-44s ahead by %5.1f ps at SS, %5.1f ps at FF" [get_full_name $pin] \
    [sram_advance $pin ss] [sram_advance $pin ff]]
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin 0

# Hold buffers on the SRAM write data stand before nets that reach six
# macros, and their slew at SS can pass the library's limit; repair of slew
# and load resizes them, and hold is repaired once more after it
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -hold -hold_margin 0

# Cells that repair left alone are locked, so that only new and resized cells
# move in legalization
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before $inst] && [dict get $before $inst] eq [[$inst getMaster] getName] && \
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter $drt_iterations -output_drc $build_dir/eco_drc.rpt -verbose 0

extract_wires
puts [format "eco: setup %.1f -> %.1f, hold %.1f -> %.1f" \
  $before_setup [sta::worst_slack -max] $before_hold [sta::worst_slack -min]]
note_timing eco
save_stage eco 1
