# ----------------------------------------------------------------------------
# vt_recovery.tcl  Vt recovery stage, before and after
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. flow settings.tcl]

proc fail {message} {
  puts "FAIL vt recovery: $message"
  exit 1
}

foreach name {VT_RECOVERY_STEP VT_RECOVERY_DIR} {
  if {![info exists env($name)] || $env($name) eq ""} {
    fail "$name not set"
  }
}
set step    $env(VT_RECOVERY_STEP)
set out_dir $env(VT_RECOVERY_DIR)
set stages  {eco recover}
file mkdir $out_dir

dict set corner_files tt {INVBUF_%sVT_TT_nldm_220122.lib.gz SIMPLE_%sVT_TT_nldm_211120.lib.gz
  AO_%sVT_TT_nldm_211120.lib.gz OA_%sVT_TT_nldm_211120.lib.gz SEQ_%sVT_TT_nldm_220123.lib}

proc vt_of {master_name} {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} { return "" }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} { return $vt }
  return "other"
}

proc plain_name {name} {
  string map {\\ ""} $name
}

proc check_number {label value} {
  if {![string is double -strict $value] || abs($value) > 1e15} {
    fail "$label not computed ($value)"
  }
  return $value
}

# Kit files of the corners, stopped early so that a missing file names itself
proc check_kit {corners} {
  global corner_files lib_dir vt_tags sram_cells tech_lef platform_dir
  set files [list $tech_lef]
  foreach corner $corners {
    foreach pattern [dict get $corner_files $corner] {
      foreach vt $vt_tags {
        lappend files $lib_dir/asap7sc7p5t_[format $pattern $vt]
      }
    }
  }
  foreach cell $sram_cells {
    lappend files $lib_dir/$cell.lib $platform_dir/lef/$cell.lef
  }
  foreach vt $vt_tags {
    lappend files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach file $files {
    if {![file isfile $file]} {
      fail "library $file missing"
    }
  }
}

proc open_database {corners} {
  global env build_dir stage
  if {![info exists env(STAGE)] || $env(STAGE) ni $::stages} {
    fail "STAGE must be one of $::stages"
  }
  set stage $env(STAGE)
  set database $build_dir/$stage.odb
  if {![file isfile $database]} {
    fail "database $database missing"
  }
  check_kit $corners
  read_kit $corners
  read_db $database
  set_wire_values
  set ::clock_tree_built 1
  read_constraints
  puts "vt recovery: $::step of $database at [join $corners {, }]"
}

# ----------------------------------------------------------------------------
# Timing step
# ----------------------------------------------------------------------------
# Cells without a hierarchical name (synthesis and repair names) are given the
# unit of the nearest named cell that they feed, found by a walk back from
# every named cell through the data nets. Clock nets stop the walk, and a cell
# left over takes the unit of a cell that drives it.
proc unit_of_name {name} {
  if {[regexp {^([^./]+)[./]} [plain_name $name] -> prefix]} {
    return $prefix
  }
  return ""
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getIoType] eq "OUTPUT" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc on_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc drivers {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach far [$net getITerms] {
      if {[$far getIoType] eq "OUTPUT"} {
        lappend found [$far getInst]
      }
    }
  }
  return $found
}

# The recovery stage's own measure: worst setup slack at the cell's outputs
# and at the drivers of the nets on its inputs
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

if {$step eq "timing"} {
  open_database {ss ff}
  set block [ord::get_db_block]

  # Extraction as in the flow's extract_wires, which would write its SPEF
  # into the flow's folder; this report only reads that folder
  set_routing_layers -signal $signal_layers -clock $clock_layers
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/vt_recovery_$stage.spef
  read_spef $out_dir/vt_recovery_$stage.spef

  set handle [open $out_dir/vt_recovery_$stage.timing w]
  foreach corner {ss ff} {
    foreach side {max min} {
      set worst [check_number "$corner $side slack" [sta::worst_slack -$side -scene $corner]]
      set total [check_number "$corner $side TNS" [sta::total_negative_slack -$side -scene $corner]]
      puts $handle [list $corner $side $worst $total]
    }
  }
  close $handle

  # Units
  set unit {}
  set queue {}
  foreach inst [$block getInsts] {
    if {[vt_of [[$inst getMaster] getName]] eq "" && ![[$inst getMaster] isBlock]} continue
    set prefix [unit_of_name [$inst getName]]
    if {$prefix ne ""} {
      dict set unit $inst $prefix
      lappend queue $inst
    } elseif {[drives_clock $inst]} {
      dict set unit $inst "clock tree"
    }
  }
  for {set head 0} {$head < [llength $queue]} {incr head} {
    set inst [lindex $queue $head]
    foreach driver [drivers $inst] {
      if {![dict exists $unit $driver]} {
        dict set unit $driver [dict get $unit $inst]
        lappend queue $driver
      }
    }
  }
  set left {}
  foreach inst [$block getInsts] {
    if {[vt_of [[$inst getMaster] getName]] ne "" && ![dict exists $unit $inst]} {
      lappend left $inst
    }
  }
  while {[llength $left]} {
    set still {}
    foreach inst $left {
      foreach driver [drivers $inst] {
        if {[dict exists $unit $driver]} {
          dict set unit $inst [dict get $unit $driver]
          break
        }
      }
      if {![dict exists $unit $inst]} { lappend still $inst }
    }
    if {[llength $still] == [llength $left]} break
    set left $still
  }
  foreach inst $left {
    dict set unit $inst "top"
  }

  # Cells: name, master, Vt, unit, clock pin, slower cell in the kit, slack
  set db [ord::get_db]
  set records {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set vt [vt_of $master_name]
    if {$vt eq "" || [[$inst getMaster] isBlock]} continue
    set clock [on_clock $inst]
    set slower ""
    set slack "-"
    if {$vt eq "SL"} {
      regsub {_SL$} $master_name _L slower_name
      set slower [$db findMaster $slower_name]
      set slack [cell_slack [sta::db_inst_to_sta $inst]]
      if {$slack >= 1e29} {
        set slack untimed
      } else {
        check_number "slack of [$inst getName]" $slack
      }
    }
    lappend records [list $inst $master_name $vt $clock $slower $slack]
  }

  # After the stage, each SLVT cell that the stage could have moved is swapped
  # to LVT alone and timed again, then put back, to show what the swap costs
  set handle [open $out_dir/vt_recovery_$stage.cells w]
  foreach record $records {
    lassign $record inst master_name vt clock slower slack
    set trial "-"
    if {$stage eq "recover" && $vt eq "SL" && !$clock && $slower ne "NULL" && $slack ne "untimed" && \
        $slack >= $recover_margin} {
      set master [$inst getMaster]
      $inst swapMaster $slower
      set trial [check_number "trial slack of [$inst getName]" [cell_slack [sta::db_inst_to_sta $inst]]]
      $inst swapMaster $master
    }
    puts $handle [list [plain_name [$inst getName]] $master_name $vt [dict get $unit $inst] $clock \
      [expr {$slower ne "" && $slower ne "NULL"}] $slack $trial]
  }
  close $handle
  file delete $out_dir/vt_recovery_$stage.spef
  puts "vt recovery: wrote $out_dir/vt_recovery_$stage.timing and $out_dir/vt_recovery_$stage.cells"
  exit 0
}

# ----------------------------------------------------------------------------
# Leakage step
# ----------------------------------------------------------------------------
# Leakage at TT is the timer's power report at the default activity: each
# cell's Liberty leakage, weighted by the state probability of its when
# conditions. The SRAMs have one Liberty view, which serves every corner.
if {$step eq "leakage"} {
  open_database {tt}
  with_output_to_variable groups {
    report_power -scene tt -digits 6
  }
  set handle [open $out_dir/vt_recovery_$stage.leakage w]
  foreach group {Sequential Combinational Clock Macro Total} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)" $groups -> leakage]} {
      fail "no $group line in the TT power report"
    }
    puts $handle [list group $group [check_number "$group leakage" $leakage]]
  }
  set cells [get_cells *]
  with_output_to_variable instances {
    report_power -scene tt -instances $cells -digits 6
  }
  set count 0
  foreach line [split $instances "\n"] {
    if {[llength $line] == 5 && [string is double -strict [lindex $line 2]]} {
      puts $handle [list cell [plain_name [lindex $line 4]] [lindex $line 2]]
      incr count
    }
  }
  close $handle
  if {$count != [llength $cells]} {
    fail "TT power report has $count of [llength $cells] cells"
  }
  puts "vt recovery: wrote $out_dir/vt_recovery_$stage.leakage"
  exit 0
}

if {$step ne "report"} {
  fail "unknown step $step"
}

# ----------------------------------------------------------------------------
# Report step: inputs
# ----------------------------------------------------------------------------
proc read_lines {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file missing or empty"
  }
  set handle [open $file]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  return $lines
}

proc lane_unit {unit} {
  regexp {^g_lane\[} $unit
}

foreach stage $stages {
  foreach line [read_lines $out_dir/vt_recovery_$stage.timing] {
    lassign $line corner side worst negative
    set timing($stage,$corner,$side) [list [check_number "$stage $corner $side slack" $worst] \
      [check_number "$stage $corner $side TNS" $negative]]
  }
  foreach corner {ss ff} {
    foreach side {max min} {
      if {![info exists timing($stage,$corner,$side)]} {
        fail "$stage $corner $side slack missing from $out_dir/vt_recovery_$stage.timing"
      }
    }
  }
  set cells($stage) {}
  foreach line [read_lines $out_dir/vt_recovery_$stage.cells] {
    dict set cells($stage) [lindex $line 0] [lrange $line 1 end]
  }
  set leakage($stage) {}
  foreach line [read_lines $out_dir/vt_recovery_$stage.leakage] {
    lassign $line kind name value
    dict set leakage($stage) $kind $name [check_number "$stage $name leakage" $value]
  }
}
if {[dict size $cells(eco)] != [dict size $cells(recover)] || [dict size $cells(eco)] == 0} {
  fail "cell counts differ or are zero: [dict size $cells(eco)] before, [dict size $cells(recover)] after"
}

# Written under a temporary name, so that a failure leaves no report
set report [open $out_dir/vt_recovery.txt.part w]
proc out {args} {
  puts $::report [format {*}$args]
}
proc rule {title} {
  out "%s" [string repeat - 78]
  out "%s" $title
  out "%s" [string repeat - 78]
}

out "Vt recovery of bfr: eco.odb (before) against recover.odb (after)"
out "Databases in %s" $build_dir
out "Setup and hold at SS and FF on extracted wires in the functional mode"
out "(scan enable and scan mode left free, as the flow times it); leakage at TT."
out ""

# ----------------------------------------------------------------------------
# Report step: Vt mix
# ----------------------------------------------------------------------------
rule "1 Vt mix of standard cells (taps, fill and decap aside)"
foreach stage $stages {
  set mix($stage) {R 0 L 0 SL 0 other 0}
  dict for {name fields} $cells($stage) {
    dict incr mix($stage) [lindex $fields 1]
  }
  set total($stage) [tcl::mathop::+ {*}[dict values $mix($stage)]]
}
out "%-8s %10s %8s %10s %8s %10s" Vt before share after share change
foreach {vt label} {R RVT L LVT SL SLVT other "no Vt"} {
  set before [dict get $mix(eco) $vt]
  set after [dict get $mix(recover) $vt]
  out "%-8s %10d %7.1f%% %10d %7.1f%% %+10d" $label $before [expr {100.0 * $before / $total(eco)}] \
    $after [expr {100.0 * $after / $total(recover)}] [expr {$after - $before}]
}
out "%-8s %10d %8s %10d" total $total(eco) "" $total(recover)
out "Target: RVT at least %.0f%%, SLVT at most %.0f%%." [expr {100 * $rvt_least}] [expr {100 * $slvt_most}]
out ""

# ----------------------------------------------------------------------------
# Report step: leakage
# ----------------------------------------------------------------------------
rule "2 Leakage at TT (uW)"
foreach stage $stages {
  set by_vt($stage) {R 0.0 L 0.0 SL 0.0 other 0.0}
  dict for {name value} [dict get $leakage($stage) cell] {
    if {[dict exists $cells($stage) $name]} {
      dict set by_vt($stage) [lindex [dict get $cells($stage) $name] 1] \
        [expr {[dict get $by_vt($stage) [lindex [dict get $cells($stage) $name] 1]] + $value}]
    }
  }
  set groups [dict get $leakage($stage) group]
  set standard($stage) [expr {[dict get $groups Sequential] + [dict get $groups Combinational] + [dict get $groups Clock]}]
  set summed [tcl::mathop::+ {*}[dict values $by_vt($stage)]]
  if {$standard($stage) <= 0 || abs($summed - $standard($stage)) > 0.01 * $standard($stage)} {
    fail [format "%s: cell leakage sums to %.4g W, the group lines to %.4g W" $stage $summed $standard($stage)]
  }
}
out "%-22s %12s %12s %12s" "" before after change
foreach {vt label} {R "RVT cells" L "LVT cells" SL "SLVT cells"} {
  set before [expr {1e6 * [dict get $by_vt(eco) $vt]}]
  set after [expr {1e6 * [dict get $by_vt(recover) $vt]}]
  out "%-22s %12.2f %12.2f %+11.1f%%" $label $before $after [expr {100 * ($after - $before) / $before}]
}
set before [expr {1e6 * $standard(eco)}]
set after [expr {1e6 * $standard(recover)}]
out "%-22s %12.2f %12.2f %+11.1f%%" "standard cells" $before $after [expr {100 * ($after - $before) / $before}]
set before [expr {1e6 * [dict get $leakage(eco) group Macro]}]
set after [expr {1e6 * [dict get $leakage(recover) group Macro]}]
out "%-22s %12.2f %12.2f %+11.1f%%" "SRAM macros (16)" $before $after [expr {100 * ($after - $before) / $before}]
set before [expr {1e6 * [dict get $leakage(eco) group Total]}]
set after [expr {1e6 * [dict get $leakage(recover) group Total]}]
out "%-22s %12.2f %12.2f %+11.1f%%" "block" $before $after [expr {100 * ($after - $before) / $before}]
out "Computed by the timer's power report at TT (25 C, 0.7 V cell views) with the"
out "default switching activity: each cell's Liberty leakage weighted by the"
out "probability of its when conditions. Cells are summed by Vt from the report"
out "by instance, which agrees with the report's group lines within 1%%. The SRAM"
out "figure comes from the single-corner fakeram views, so it is an estimate."
out ""

# ----------------------------------------------------------------------------
# Report step: timing
# ----------------------------------------------------------------------------
rule "3 Timing, functional mode, extracted wires (ps)"
out "%-26s %12s %12s %12s" "" before after change
foreach {corner side label} {ss max "setup WNS at SS" ss min "hold WNS at SS" ff max "setup WNS at FF" ff min "hold WNS at FF"} {
  lassign $timing(eco,$corner,$side) worst_before tns_before
  lassign $timing(recover,$corner,$side) worst_after tns_after
  out "%-26s %12.1f %12.1f %+12.1f" $label $worst_before $worst_after [expr {$worst_after - $worst_before}]
  regsub WNS $label TNS label
  out "%-26s %12.1f %12.1f %+12.1f" $label $tns_before $tns_after [expr {$tns_after - $tns_before}]
}
out "Setup is signed off at SS and hold at FF; the other two rows are for reference."
out ""

# ----------------------------------------------------------------------------
# Report step: swaps by unit
# ----------------------------------------------------------------------------
rule "4 Cells swapped by the stage, by unit"
set units {}
set swaps {}
dict for {name fields} $cells(recover) {
  lassign $fields master vt unit
  if {![dict exists $cells(eco) $name]} {
    fail "cell $name is in recover.odb only"
  }
  set old_vt [lindex [dict get $cells(eco) $name] 1]
  dict incr units $unit
  if {$old_vt ne $vt} {
    dict incr swaps $unit,$old_vt>$vt
    dict incr swaps $unit,all
  }
}
proc unit_order {units} {
  set lanes {}
  set others {}
  foreach unit [lsort -dictionary [dict keys $units]] {
    if {[lane_unit $unit]} { lappend lanes $unit } else { lappend others $unit }
  }
  list $lanes $others
}
lassign [unit_order $units] lane_units other_units
set kinds {SL>L SL>R L>R R>L R>SL L>SL}
proc swap_row {label members} {
  global swaps units kinds
  set row [list $label]
  set cells_in 0
  foreach unit $members {
    incr cells_in [dict get $units $unit]
  }
  lappend row $cells_in
  set all 0
  foreach kind $kinds {
    set count 0
    foreach unit $members {
      if {[dict exists $swaps $unit,$kind]} { incr count [dict get $swaps $unit,$kind] }
    }
    lappend row $count
    incr all $count
  }
  lappend row $all [expr {$cells_in ? 100.0 * $all / $cells_in : 0.0}]
  out "%-22s %7d %7d %7d %7d %5d %5d %5d %8d %6.1f%%" {*}$row
}
out "%-22s %7s %7s %7s %7s %5s %5s %5s %8s %7s" unit cells SL>L SL>R L>R R>L R>SL L>SL swapped share
foreach unit $lane_units {
  swap_row $unit [list $unit]
}
swap_row "lane arrays" $lane_units
out ""
foreach unit $other_units {
  swap_row $unit [list $unit]
}
swap_row "control and storage" $other_units
out ""
swap_row "block" [concat $lane_units $other_units]
out "A unit is the first part of a hierarchical cell name. Synthesis and repair"
out "names carry none, so each such cell is given the unit of the nearest named"
out "cell that it feeds; clock buffers form their own group."
out ""

# ----------------------------------------------------------------------------
# Report step: SLVT left
# ----------------------------------------------------------------------------
rule "5 SLVT cells left after the stage, by unit and reason"
set thresholds [lsort -real -decreasing $recover_thresholds]
set lowest [lindex $thresholds end]
out "The stage moves a cell one Vt up when its slack is at least the"
out "round's threshold (%s ps in turn). It takes a swap back," [join $thresholds ", "]
out "and freezes the cell, when the slack through it then falls under the"
out "%s ps margin. Cells with a pin on a clock net (flip-flops, clock gates," $recover_margin
out "clock buffers) are never swapped. Slack is the stage's own measure at SS"
out "after the stage: the worst setup slack at the cell's outputs and at the"
out "drivers of its inputs."
out ""
set buckets [list "< $recover_margin" "$recover_margin-$lowest" "$lowest-50" "> 50"]
set left {}
dict for {name fields} $cells(recover) {
  lassign $fields master vt unit clock slower slack trial
  if {$vt ne "SL"} continue
  if {$clock} {
    set reason clock
  } elseif {!$slower} {
    set reason "no LVT"
  } elseif {$slack eq "untimed"} {
    set reason untimed
  } elseif {$slack < $recover_margin} {
    set reason [lindex $buckets 0]
  } elseif {$slack < $lowest} {
    set reason [lindex $buckets 1]
  } elseif {$slack < 50} {
    set reason [lindex $buckets 2]
  } else {
    set reason [lindex $buckets 3]
  }
  dict incr left $unit,$reason
  dict incr left $unit,all
  if {$trial ne "-" && $trial >= $recover_margin} {
    dict incr left $unit,holds
    dict incr left $reason,holds
  }
  if {$trial ne "-"} {
    dict incr left $reason,tried
  }
}
set reasons [concat clock [list "no LVT" untimed] $buckets]
proc left_row {label members} {
  global left reasons units
  set row [list $label]
  set all 0
  set cells_in 0
  foreach unit $members {
    incr cells_in [dict get $units $unit]
  }
  foreach reason [concat all $reasons holds] {
    set count 0
    foreach unit $members {
      if {[dict exists $left $unit,$reason]} { incr count [dict get $left $unit,$reason] }
    }
    lappend row $count
    if {$reason eq "all"} { set all $count }
  }
  lappend row [expr {$cells_in ? 100.0 * $all / $cells_in : 0.0}]
  out "%-20s %6d %6d %6d %7d %6d %6d %6d %6d %6d %6.1f%%" {*}$row
}
out "Cells by slack at SS after the stage (ps), with those on a clock net, those"
out "with no LVT cell in the kit and those on no timed path counted apart."
out "Holds counts the cells that, swapped to LVT alone, keep the %s ps margin." $recover_margin
out ""
out "%-20s %6s %6s %6s %7s %6s %6s %6s %6s %6s %7s" unit SLVT clock "no LVT" untimed {*}$buckets holds share
foreach unit $lane_units {
  left_row $unit [list $unit]
}
left_row "lane arrays" $lane_units
out ""
foreach unit $other_units {
  left_row $unit [list $unit]
}
left_row "control and storage" $other_units
out ""
left_row "block" [concat $lane_units $other_units]
out ""
proc bucket_count {reason key} {
  expr {[dict exists $::left $reason,$key] ? [dict get $::left $reason,$key] : 0}
}
out "Share is of the unit's standard cells. A cell under %s ps stays because" $recover_margin
out "a swap would cut its slack under the margin. The cells of %s-%s ps were" $recover_margin $lowest
out "under the last threshold and never tried. Of them %d of %d keep the margin" \
  [bucket_count [lindex $buckets 1] holds] [bucket_count [lindex $buckets 1] tried]
out "when swapped alone, an upper bound since swaps on one path add up. A cell"
out "above %s ps was below the threshold when its round reached it and rose" $lowest
out "when swaps near it were taken back, or was itself taken back. Of these,"
out "%d of %d keep the margin when swapped alone." \
  [expr {[bucket_count [lindex $buckets 2] holds] + [bucket_count [lindex $buckets 3] holds]}] \
  [expr {[bucket_count [lindex $buckets 2] tried] + [bucket_count [lindex $buckets 3] tried]}]
close $report
file rename -force $out_dir/vt_recovery.txt.part $out_dir/vt_recovery.txt

set handle [open $out_dir/vt_recovery.txt]
puts [read $handle]
close $handle
exit 0
