# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains by location, lockup latches, port buffers
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
open_stage place

set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Port that a clock pin's net comes from, through buffers, inverters and gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc new_cell {master_name name location} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# ----------------------------------------------------------------------------
# Scan flip-flops and their clock domains
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict set domain $inst [clock_root [[$inst findITerm CLK] getNet]]
  lappend flops $inst
}

# First stages of synchronizers: the first flip-flop of a synchronizer module,
# or one fed straight from another domain
set first_stages {}
foreach inst $flops {
  if {[string match *_sync.meta* [$inst getName]]} {
    lappend first_stages $inst
    continue
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set source [$iterm getInst]
    if {[$iterm isOutputSignal] && [dict exists $domain $source] && \
        [dict get $domain $source] ne [dict get $domain $inst]} {
      lappend first_stages $inst
    }
  }
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Bands across the core, walked west to east and back, then cut into chains
# of equal length
set core [$block getCoreArea]
set band_height [expr {([$core yMax] - [$core yMin]) / double($scan_bands)}]
set keyed {}
foreach inst $flops {
  lassign [center $inst] x y
  set band [expr {min($scan_bands - 1, int(($y - [$core yMin]) / $band_height))}]
  set key [expr {$band % 2 ? -$x : $x}]
  lappend keyed [list $band $key $inst]
}
set ordered [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]

set total [llength $ordered]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
  lappend chains [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# Scan mode after its port buffer
set mode_net [[$block findBTerm scan_mode] getNet]
set mode_loads [$mode_net getITerms]
if {[llength $mode_loads] == 1} {
  set mode_buffer [[lindex $mode_loads 0] getInst]
  if {[string match BUF* [[$mode_buffer getMaster] getName]]} {
    set mode_net [[$mode_buffer findITerm Y] getNet]
  }
}

set report [open $build_dir/scan_chains.txt w]
set lockups 0
set kept {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]

  # Core clock flip-flops first, the others behind a single lockup latch
  set core_part {}
  set other_part {}
  foreach inst $members {
    if {[dict get $domain $inst] eq "clk_core"} {
      lappend core_part $inst
    } else {
      lappend other_part $inst
    }
  }
  set members [concat $core_part $other_part]

  # No chain ends on the first stage of a synchronizer
  set last [lindex $members end]
  if {$last in $first_stages} {
    foreach candidate [lreverse $members] {
      if {$candidate ni $first_stages && [dict get $domain $candidate] eq [dict get $domain $last]} {
        set index [lsearch -exact $members $candidate]
        set members [lreplace $members $index $index]
        lappend members $candidate
        break
      }
    }
  }

  # Input port to the first flip-flop
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }
  set buffer [new_cell $port_buffer "scan_in_buffer_$chain" [near_port $in_port]]
  lappend kept $buffer
  [$buffer findITerm A] connect $in_net
  set chain_net [odb::dbNet_create $block "scan_chain_${chain}_head"]
  [$buffer findITerm Y] connect $chain_net

  set previous ""
  foreach inst $members {
    if {$previous ne "" && [dict get $domain $previous] ne [dict get $domain $inst]} {
      # The latch holds the bit through the low phase of the launching clock,
      # so the other tree may take it up to half a period late
      lassign [center $previous] x y
      set latch [new_cell $lockup_latch "scan_lockup_$lockups" [list $x $y]]
      lappend kept $latch
      [$latch findITerm D] connect $chain_net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set chain_net [output_net $latch Q]
      incr lockups
    }
    [$inst findITerm SI] connect $chain_net
    set chain_net [output_net $inst QN]
    set previous $inst
  }

  # Last flip-flop to the output port, replacing the tie from synthesis
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && ![llength [$old_net getBTerms]]} {
      set driver [lindex [$old_net getITerms] 0]
      set inst [$driver getInst]
      set input [$inst findITerm A]
      set next_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old_net
      set old_net $next_net
    }
  }
  # The last flip-flops hold datapath bits without reset, so each output is
  # gated with scan_mode and stays 0 in the functional mode
  set location [near_port $out_port]
  set gate [new_cell $scan_out_gate "scan_out_gate_$chain" $location]
  lappend kept $gate
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $mode_net
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $gated_net

  set buffer [new_cell $port_buffer "scan_out_buffer_$chain" $location]
  lappend kept $buffer
  [$buffer findITerm A] connect $gated_net
  set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
  [$buffer findITerm Y] connect $port_net
  $out_port connect $port_net

  puts $report "chain $chain length [llength $members]"
  foreach inst $members {
    puts $report "  [$inst getName] [dict get $domain $inst]"
  }
}
close $report

# Port buffers and lockup latches must survive timing repair
foreach inst $kept {
  set_dont_touch [get_cells [$inst getName]]
}

global_connect
puts "scan stitch: $total flip-flops in $scan_chains chains, $lockups lockup latches"

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design

save_stage scan_stitch
