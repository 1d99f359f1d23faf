# ----------------------------------------------------------------------------
# recover.tcl  Leakage recovery by Vt swap on slack
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
open_stage eco
set ::clock_tree_built 1
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
extract_wires

# Standard cells by Vt, taps, fill and decap aside
proc vt_of {master_name} {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} { return "" }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} { return $vt }
  return ""
}

proc vt_mix {} {
  set counts {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set vt [vt_of [[$inst getMaster] getName]]
    if {$vt ne ""} { dict incr counts $vt }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  dict map {vt count} $counts { expr {double($count) / $total} }
}

proc slower_master {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master_name -> stem vt]} { return "" }
  [ord::get_db] findMaster $stem[expr {$vt eq "SL" ? "L" : "R"}]
}

# Cells on the clock tree or at its leaves keep their Vt, since a new pin load
# or delay there moves skew and the port references
proc on_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# The worst slack at the cell's outputs and at the drivers of its inputs: a
# slower input pin loads the net it hangs on
proc cell_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "output"} {
      set drivers [list $pin]
    } else {
      set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    }
    foreach driver $drivers {
      set slack [get_property $driver slack_max]
      if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

# A slower cell drives its net more slowly: a swap that brings its output
# slew within the margin of the library's limit is taken back too
set slew_ceiling [expr {[sta::max_slew_check_limit] * (1 - $slew_margin / 100.0)}]

proc slew_over {cell} {
  global slew_ceiling
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $slew_ceiling} { return 1 }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Swap rounds
# ----------------------------------------------------------------------------
# Each round moves the cells with at least the round's slack one step up in
# Vt, times the design again, and takes back the swaps that now sit on a path
# under the margin; a cell taken back stays as it is
set frozen {}
set start_wns [sta::worst_slack -max]
foreach threshold $recover_thresholds {
  set swapped {}
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master_name [[$inst getMaster] getName]
    if {[dict exists $frozen $inst] || [vt_of $master_name] eq "" || [on_clock $inst]} continue
    set slower [slower_master $master_name]
    if {$slower eq "" || $slower eq "NULL"} continue
    if {[cell_slack $cell] < $threshold} continue
    lappend swapped [list $cell $inst [$inst getMaster]]
    $inst swapMaster $slower
  }

  set undone 0
  foreach entry $swapped {
    lassign $entry cell inst master
    if {[cell_slack $cell] < $recover_margin || [slew_over $cell]} {
      $inst swapMaster $master
      dict set frozen $inst 1
      incr undone
    }
  }
  # A round that leaves the worst slack negative, or below a negative start, is
  # taken back whole, and recovery ends there
  set wns [sta::worst_slack -max]
  if {$wns < min(0.0, $start_wns)} {
    foreach entry $swapped {
      lassign $entry cell inst master
      $inst swapMaster $master
    }
    puts [format "recover above %.0f ps: taken back whole, wns %.1f against %.1f" $threshold $wns $start_wns]
    break
  }
  set mix [vt_mix]
  puts [format "recover above %.0f ps: %d swapped, %d taken back, RVT %.1f%% LVT %.1f%% SLVT %.1f%%, wns %.1f" \
    $threshold [llength $swapped] $undone [expr {100 * [dict get $mix R]}] [expr {100 * [dict get $mix L]}] \
    [expr {100 * [dict get $mix SL]}] $wns]
}

set mix [vt_mix]
set file [open $build_dir/vt_mix.txt w]
puts $file [format "RVT %.1f%%  LVT %.1f%%  SLVT %.1f%%" \
  [expr {100 * [dict get $mix R]}] [expr {100 * [dict get $mix L]}] [expr {100 * [dict get $mix SL]}]]
close $file
if {[dict get $mix R] < $rvt_least || [dict get $mix SL] > $slvt_most} {
  puts "recover: Vt mix outside the target (RVT at least [expr {100 * $rvt_least}]%, SLVT at most [expr {100 * $slvt_most}]%)"
}

report_power -scene ss > $build_dir/recover_power.txt
note_timing recover [format "RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" \
  [expr {100 * [dict get $mix R]}] [expr {100 * [dict get $mix L]}] [expr {100 * [dict get $mix SL]}]]
save_stage recover 1
