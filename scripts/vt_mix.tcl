# ----------------------------------------------------------------------------
# vt_mix.tcl  Standard cell count by threshold voltage flavour
# ----------------------------------------------------------------------------

set rvt_least 35.0
set slvt_most 32.0

set layout [expr {[info exists env(LAYOUT)] ? $env(LAYOUT) : ""}]
set platform_dir [expr {[info exists env(PLATFORM_DIR)] ? $env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
if {$layout eq "" || ![file isfile $layout]} {
  puts "FAIL vt mix: layout '$layout' missing"
  exit 1
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach sram {fakeram_256x64 fakeram_256x128} {
    read_lef $platform_dir/lef/$sram.lef
  }
  read_def $layout
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------
set counts {R 0 L 0 SL 0}
set physical 0
set others {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    dict incr counts $vt
  } else {
    dict incr others $name
  }
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "FAIL vt mix: no standard cells in $layout"
  exit 1
}
puts "vt mix of $layout: $total standard cells, $physical taps, fill and decap aside"
foreach {vt label} {R RVT L LVT SL SLVT} {
  set share($vt) [expr {100.0 * [dict get $counts $vt] / $total}]
  puts [format "  %-5s %8d  %5.1f%%" $label [dict get $counts $vt] $share($vt)]
}
dict for {name count} $others {
  puts [format "  %s %d (no flavour, not counted)" $name $count]
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
set failures 0
if {$share(R) >= $rvt_least} {
  puts [format "PASS RVT %.1f%% (at least %.0f%%)" $share(R) $rvt_least]
} else {
  puts [format "FAIL RVT %.1f%% (at least %.0f%%)" $share(R) $rvt_least]
  incr failures
}
if {$share(SL) <= $slvt_most} {
  puts [format "PASS SLVT %.1f%% (at most %.0f%%)" $share(SL) $slvt_most]
} else {
  puts [format "FAIL SLVT %.1f%% (at most %.0f%%)" $share(SL) $slvt_most]
  incr failures
}
puts [format "LVT %.1f%%" $share(L)]
exit [expr {$failures ? 1 : 0}]
