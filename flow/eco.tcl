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
# Each SRAM pair's buffer is sized on the extracted wires, which a resize
# keeps, for its own two SRAMs. The aim is the window's middle at SS and FF
# alike: the size with the least worst distance from it wins.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram_*" *] -filter "name == clk"]
set ss_mean [mean_clock_arrival clk_core ss]
set ff_mean [mean_clock_arrival clk_core ff]

proc pin_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return 1e9 }
  expr {($early + $late) / 2}
}

# Worst distance of the pins' advance from the window's middle, in half-widths
proc lead_score {pins} {
  global ss_mean ff_mean sram_lead_min sram_lead_max
  set middle [expr {($sram_lead_min + $sram_lead_max) / 2.0}]
  set half   [expr {($sram_lead_max - $sram_lead_min) / 2.0}]
  set worst 0
  foreach pin $pins {
    foreach {corner mean} [list ss $ss_mean ff $ff_mean] {
      set lead [expr {$mean - [pin_arrival $pin $corner]}]
      set worst [expr {max($worst, abs($lead - $middle) / $half)}]
    }
  }
  return $worst
}

proc best_master {insts pins} {
  global sram_size_menu
  foreach inst $insts { $inst setDoNotTouch 0 }
  set best_score 1e9
  foreach name $sram_size_menu {
    set master [[ord::get_db] findMaster $name]
    foreach inst $insts { $inst swapMaster $master }
    set score [lead_score $pins]
    if {$score < $best_score} {
      set best_score $score
      set best $master
    }
  }
  foreach inst $insts {
    $inst swapMaster $best
    $inst setDoNotTouch 1
  }
  list [$best getName] $best_score
}

puts "SRAM clock advance before: [format %.2f [lead_score $sram_clock_pins]] half-widths from the middle"
foreach inst [$block getInsts] {
  if {![string match sram_clkbuf_pair_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set pins [lmap pin $sram_clock_pins { expr {[[sta::sta_to_db_pin $pin] getNet] eq $net ? $pin : [continue]} }]
  puts "SRAM clock [$inst getName]: [best_master [list $inst] $pins]"
}
foreach pin $sram_clock_pins {
  puts [format "%-44s ahead by %5.1f ps at SS, %5.1f ps at FF" [get_full_name $pin] \
    [expr {$ss_mean - [pin_arrival $pin ss]}] [expr {$ff_mean - [pin_arrival $pin ff]}]]
}
repair_timing -setup -setup_margin $setup_margin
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
