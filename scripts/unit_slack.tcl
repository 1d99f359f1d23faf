# ----------------------------------------------------------------------------
# unit_slack.tcl  Setup slack at SS by unit and by port group
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. flow settings.tcl]
set stage  [expr {[info exists env(STAGE)] ? $env(STAGE) : "detail_place"}]
set report [expr {[info exists env(REPORT)] ? $env(REPORT) : "$build_dir/${stage}_units.txt"}]
read_kit ss
read_db $build_dir/$stage.odb
set_wire_values
set_dont_use $dont_use
# Extracted wires where the stage has them, placement estimates before
if {[info exists env(SPEF)]} {
  read_spef $env(SPEF)
} else {
  estimate_parasitics -placement
}
if {$stage ni {floorplan macros pins pdn scan_swap place scan_stitch detail_place}} {
  set ::clock_tree_built 1
}

# Timed as sign-off times the functional mode, scan held off
set_mode func
read_sdc $func_sdc

# ----------------------------------------------------------------------------
# Endpoints by unit
# ----------------------------------------------------------------------------
with_output_to_variable text {
  report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 1
}
set units {}
foreach line [split $text "\n"] {
  if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> endpoint slack]} continue
  if {![regexp {^([^./]+(?:\.u_[^./]+)?)[./]} $endpoint -> unit]} {
    set unit "ports"
  }
  regsub {^g_lane\[[0-9]+\]\.} $unit {lanes.} unit
  dict lappend units $unit $slack
}

set out [open $report w]
puts $out [format "Setup at SS, %s, period %s ps" $stage [get_property [get_clocks clk_core] period]]
puts $out [format "%-28s %9s %8s %9s %11s" unit endpoints failing "worst ps" "total ps"]
foreach unit [lsort [dict keys $units]] {
  set slacks [dict get $units $unit]
  set failing [lmap value $slacks { expr {$value < 0 ? $value : [continue]} }]
  puts $out [format "%-28s %9d %8d %9.1f %11.1f" $unit [llength $slacks] [llength $failing] \
    [tcl::mathfunc::min {*}$slacks] [tcl::mathop::+ 0 {*}$failing]]
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
puts $out ""
puts $out [format "%-28s %9s" "port group" "worst ps"]
foreach {name ports} {
  "rpt inputs"  {rpt_tvalid rpt_tdata[*] rpt_tlast rpt_tid[*]}
  "rpt outputs" {rpt_tready}
  "pcd inputs"  {pcd_req_valid pcd_req_user[*] pcd_req_addr[*] pcd_rsp_ready}
  "pcd outputs" {pcd_req_ready pcd_rsp_valid pcd_rsp_data[*] pcd_rsp_user[*] pcd_rsp_addr[*] pcd_rsp_err pcd_rsp_seq[*]}
} {
  set direction [expr {[string match *inputs $name] ? "-from" : "-to"}]
  set path [find_timing_paths -path_delay max $direction [get_ports $ports]]
  puts $out [format "%-28s %9.1f" $name [get_property $path slack]]
}
close $out
puts "unit slack: $report"
