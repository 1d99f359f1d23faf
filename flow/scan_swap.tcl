# ----------------------------------------------------------------------------
# scan_swap.tcl  Plain flip-flops to scan flip-flops
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
open_stage pdn

set db    [ord::get_db]
set block [ord::get_db_block]

# The reset synchronizers and the two ready flip-flops have an asynchronous
# clear, which no scan flip-flop of the kit offers, so they keep their cells
set kept_patterns {u_rst_core.* u_rst_apb.* u_rst_core_apb.*}

set enable_net [[$block findBTerm scan_en] getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $enable_net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_([A-Z]+)$} $master -> size vt]} continue
  set name [$inst getName]
  if {[lsearch -exact [lmap pattern $kept_patterns { string match $pattern $name }] 1] >= 0} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFH${size}_ASAP7_75t_$vt]

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

global_connect
puts "scan swap: $swapped flip-flops to scan, $kept kept"

save_stage scan_swap
