# ----------------------------------------------------------------------------
# clock_check.tcl  Clock skew, insertion delay and SRAM clock advance
# ----------------------------------------------------------------------------

# Limits of the specification at 690 ps; a speed grade gives its own
set skew_most  [expr {[info exists env(SKEW_MOST)] ? $env(SKEW_MOST) : 35.0}]
set lead_least [expr {[info exists env(LEAD_LEAST)] ? $env(LEAD_LEAST) : 20.0}]
set lead_most  [expr {[info exists env(LEAD_MOST)] ? $env(LEAD_MOST) : 50.0}]

set corner [expr {[info exists env(CORNER)] ? $env(CORNER) : "ss"}]
set platform_dir [expr {[info exists env(PLATFORM_DIR)] ? $env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
foreach name {LAYOUT SPEF SDC} {
  set path [expr {[info exists env($name)] ? $env($name) : ""}]
  if {$path eq "" || ![file isfile $path]} {
    puts "FAIL clock check: $name '$path' missing"
    exit 1
  }
  set input($name) $path
}
if {![dict exists {ss SS ff FF tt TT} $corner]} {
  puts "FAIL clock check: unknown corner $corner"
  exit 1
}
set tag [dict get {ss SS ff FF tt TT} $corner]

# ----------------------------------------------------------------------------
# Kit at one corner
# ----------------------------------------------------------------------------
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group [list INVBUF_${vt}_${tag}_nldm_220122.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                      AO_${vt}_${tag}_nldm_211120.lib.gz OA_${vt}_${tag}_nldm_211120.lib.gz \
                      SEQ_${vt}_${tag}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}
foreach sram {fakeram_256x64 fakeram_256x128} {
  read_liberty $lib_dir/$sram.lib
}

# ----------------------------------------------------------------------------
# Layout, parasitics and clocks
# ----------------------------------------------------------------------------
if {[file extension $input(LAYOUT)] eq ".odb"} {
  read_db $input(LAYOUT)
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach sram {fakeram_256x64 fakeram_256x128} {
    read_lef $platform_dir/lef/$sram.lef
  }
  read_def $input(LAYOUT)
}
read_spef $input(SPEF)
set ::clock_tree_built 1
read_sdc $input(SDC)

# Skew and lead are judged on nominal delays, without the SDC's derates
unset_timing_derate

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Latest rising arrival at a clock pin, in ps
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return ""
  }
  return $value
}

proc summary {values} {
  set count [llength $values]
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  list $count [lindex $sorted 0] $mean [lindex $sorted end]
}

# Edge-triggered registers of clk_core; clock gates, lockup latches and the
# SRAMs are not flip-flops
set flop_arrivals {}
set flop_names {}
set unclocked 0
foreach pin [all_registers -clock [get_clocks clk_core] -edge_triggered -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram* $cell] || [string match ICG* $cell]} continue
  set value [arrival $pin]
  if {$value eq ""} {
    incr unclocked
    continue
  }
  lappend flop_arrivals $value
  lappend flop_names [list $value [get_full_name [get_cells -of_objects $pin]]]
}

# APB clock flip-flops, for their insertion delay only
set apb_arrivals {}
foreach pin [all_registers -clock [get_clocks clk_apb] -edge_triggered -clock_pins] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set value [arrival $pin]
  if {$value ne ""} {
    lappend apb_arrivals $value
  }
}

set sram_arrivals {}
foreach cell [get_cells -filter "ref_name =~ fakeram*" *] {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
  lappend sram_arrivals [get_full_name $cell] [arrival $pin]
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# A register clock gate must open in shift, so its test enable must come
# from scan_en, through buffers and pairs of inverters at most. A gate of an SRAM clock pin must
# drive that pin alone, and its test enable must be tied low, so that it
# stays closed while scan mode closes its enable. With SRAM_GATES=1 every
# SRAM clock pin must be driven through a gate of its own.
set sram_gates_required [expr {[info exists env(SRAM_GATES)] && $env(SRAM_GATES)}]
set gate_failures {}

proc net_source {net} {
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {$inverted ? "port [$bterm getName], inverted" : "port [$bterm getName]"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} {
      return [expr {[$net getSigType] eq "GROUND" ? "tied low" : "undriven"}]
    }
    set master [[$driver getMaster] getName]
    if {[string match TIELO* $master]} { return "tied low" }
    if {[string match TIEHI* $master]} { return "tied high" }
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master]} {
      return "cell $master"
    }
    set net [[$driver findITerm A] getNet]
  }
  return "undriven"
}

set block [ord::get_db_block]
set gate_count 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gate_count
  set output [[$inst findITerm GCLK] getNet]
  set sinks {}
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal]} { lappend sinks [[[$iterm getInst] getMaster] getName] }
    }
  }
  set enable_source [net_source [[$inst findITerm SE] getNet]]
  if {[llength $sinks] == 1 && [string match fakeram* [lindex $sinks 0]]} {
    if {$enable_source ne "tied low"} {
      lappend gate_failures "SRAM clock gate [$inst getName]: test enable from $enable_source, not tied low"
    }
  } elseif {[lsearch -glob $sinks fakeram*] >= 0} {
    lappend gate_failures "clock gate [$inst getName]: drives an SRAM clock pin beside [expr {[llength $sinks] - 1}] other loads"
  } elseif {$enable_source ne "port scan_en"} {
    lappend gate_failures "register clock gate [$inst getName]: test enable from $enable_source, not scan_en"
  }
}
if {$sram_gates_required} {
  foreach cell [get_cells -filter "ref_name =~ fakeram*" *] {
    set pin [sta::sta_to_db_pin [get_pins -of_objects $cell -filter "lib_pin_name == clk"]]
    set driver ""
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]] || \
        [llength [[$pin getNet] getITerms]] != 2} {
      lappend gate_failures "SRAM [get_full_name $cell]: clock pin not driven by a clock gate of its own"
    }
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set failures 0
puts "clock check at $corner: $input(LAYOUT) with $input(SPEF)"
if {![llength $flop_arrivals]} {
  puts "FAIL clock check: no clk_core flip-flop has a clock arrival"
  exit 1
}
lassign [summary $flop_arrivals] count minimum mean maximum
set skew [expr {$maximum - $minimum}]
puts [format "  %-34s %6s %8s %8s %8s" "sinks" "count" "min ps" "mean ps" "max ps"]
puts [format "  %-34s %6d %8.1f %8.1f %8.1f" "clk_core flip-flops" $count $minimum $mean $maximum]
if {[llength $apb_arrivals]} {
  lassign [summary $apb_arrivals] apb_count apb_minimum apb_mean apb_maximum
  puts [format "  %-34s %6d %8.1f %8.1f %8.1f" "clk_apb flip-flops" $apb_count $apb_minimum $apb_mean $apb_maximum]
}
puts ""

# Extremes, to find the branches that set the skew
set sorted [lsort -real -index 0 $flop_names]
puts [format "  %-50s %8s" "earliest and latest flip-flops" "ps"]
foreach entry [concat [lrange $sorted 0 2] [lrange $sorted end-2 end]] {
  puts [format "  %-50s %8.1f" [lindex $entry 1] [lindex $entry 0]]
}
puts ""
puts [format "  %-34s %8s %8s" "SRAM clock pin" "ps" "lead ps"]
set leads {}
foreach {name value} $sram_arrivals {
  if {$value eq ""} {
    puts [format "  %-34s %8s %8s" $name "none" "-"]
    lappend leads $name ""
    continue
  }
  set lead [expr {$mean - $value}]
  puts [format "  %-34s %8.1f %8.1f" $name $value $lead]
  lappend leads $name $lead
}
puts ""

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
if {$unclocked} {
  puts "FAIL clk_core: $unclocked flip-flops without a clock arrival"
  incr failures
}
foreach failure $gate_failures {
  puts "FAIL $failure"
  incr failures
}
if {![llength $gate_failures]} {
  puts "PASS clock gates: $gate_count, test enables on scan_en or, at the SRAMs, tied low"
}
if {$skew <= $skew_most} {
  puts [format "PASS skew %.1f ps among %d clk_core flip-flops (at most %.0f)" $skew $count $skew_most]
} else {
  puts [format "FAIL skew %.1f ps among %d clk_core flip-flops (at most %.0f)" $skew $count $skew_most]
  incr failures
}
puts [format "insertion delay clk_core %.1f ps mean, %.1f to %.1f ps" $mean $minimum $maximum]
if {[llength $apb_arrivals]} {
  puts [format "insertion delay clk_apb %.1f ps mean, %.1f to %.1f ps" $apb_mean $apb_minimum $apb_maximum]
} else {
  puts "FAIL clk_apb: no flip-flop has a clock arrival"
  incr failures
}
if {![llength $leads]} {
  puts "FAIL SRAM: no SRAM clock pin found"
  incr failures
}
foreach {name lead} $leads {
  if {$lead eq ""} {
    puts "FAIL SRAM $name: no clock arrival"
    incr failures
  } elseif {$lead >= $lead_least && $lead <= $lead_most} {
    puts [format "PASS SRAM %s %.1f ps ahead (%.0f to %.0f)" $name $lead $lead_least $lead_most]
  } elseif {$lead >= 0} {
    puts [format "FAIL SRAM %s %.1f ps ahead (%.0f to %.0f)" $name $lead $lead_least $lead_most]
    incr failures
  } else {
    puts [format "FAIL SRAM %s %.1f ps after (%.0f to %.0f ahead)" $name [expr {-$lead}] $lead_least $lead_most]
    incr failures
  }
}
exit [expr {$failures ? 1 : 0}]
