# ----------------------------------------------------------------------------
# route_gate.tcl  Integration gate on the routed database
# ----------------------------------------------------------------------------
# Fails on an unconstrained endpoint, an illegal macro, an unconnected supply
# pin, an unrouted net, a router violation or negative slack, unless
# tb/pending lists the miss. A constraint that matches nothing is caught
# by the make recipe from this run's log.
source [file join [file dirname [info script]] .. flow settings.tcl]
set gate_stage [expr {[info exists env(GATE_STAGE)] ? $env(GATE_STAGE) : "route"}]
set gate_name  [expr {[info exists env(GATE_NAME)] ? $env(GATE_NAME) : "bfr"}]
set gate_drc   [expr {[info exists env(GATE_DRC)] ? $env(GATE_DRC) : "route_drc.rpt"}]
open_stage $gate_stage
set ::clock_tree_built 1
read_constraints
add_shift_mode
extract_wires

# The flow leaves the scan controls free so that shift paths get repaired;
# the gate times the functional mode as sign-off does, with them held at 0
set_mode func
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

set failures 0
set pending_file [file join $project_dir tb pending]
set pending ""
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  set pending [read $handle]
  close $handle
}

proc verdict {name passed detail {pending_key ""}} {
  global failures pending gate_name
  if {$passed} {
    puts "PASS $name: $detail"
  } elseif {$pending_key ne "" && [regexp -line "^$gate_name:$pending_key" $pending]} {
    puts "OPEN $name: $detail (listed in tb/pending)"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
set unconstrained [regexp -all -line {^\s+\S+} $setup_report]
set handle [open $build_dir/route_gate_setup.txt w]
puts $handle $setup_report
close $handle
verdict "constrained endpoints" [expr {$unconstrained == 0}] "$unconstrained lines from check_setup"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set die [$block getDieArea]
set macros {}
set bad_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad_macros "[$inst getName] not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend bad_macros "[$inst getName] outside the die"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend bad_macros "[$first getName] overlaps [$second getName]"
    }
  }
}
verdict "macros" [expr {[llength $bad_macros] == 0}] "[llength $macros] macros, [llength $bad_macros] faults [lrange $bad_macros 0 4]"

# ----------------------------------------------------------------------------
# Supplies and routing
# ----------------------------------------------------------------------------
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict "supply pins" [expr {[llength $floating] == 0}] "[llength $floating] unconnected [lrange $floating 0 4]"

set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
verdict "routed nets" [expr {[llength $unrouted] == 0}] "[llength $unrouted] unrouted [lrange $unrouted 0 4]" routing

set report [open $build_dir/$gate_drc]
set violations [regexp -all {violation type} [read $report]]
close $report
verdict "router violations" [expr {$violations == 0}] "$violations in $gate_drc" routing

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
verdict "setup slack" [expr {$setup >= 0}] [format "%.1f ps" $setup] slack
verdict "hold slack" [expr {$hold >= 0}] [format "%.1f ps" $hold] slack

puts [expr {$failures == 0 ? "ROUTE GATE PASS" : "ROUTE GATE FAIL: $failures"}]
exit [expr {$failures == 0 ? 0 : 1}]
