# ----------------------------------------------------------------------------
# settings.tcl  Flow settings by stage, and the database loader
# ----------------------------------------------------------------------------

set flow_dir     [file normalize [file dirname [info script]]]
set project_dir  [file dirname $flow_dir]
set build_dir    [expr {[info exists env(FLOW_BUILD)] ? $env(FLOW_BUILD) : "$project_dir/build/flow"}]
set platform_dir [expr {[info exists env(PLATFORM_DIR)] ? $env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set netlist      [expr {[info exists env(NETLIST)] ? $env(NETLIST) : "$build_dir/synth/bfr.v"}]
set threads      [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]

set func_sdc  $project_dir/constraints/bfr_func.sdc
set shift_sdc $project_dir/constraints/bfr_shift.sdc

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set lib_dir     $platform_dir/lib/NLDM
set tech_lef    $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags     {R L SL}
set sram_cells  {fakeram_256x64 fakeram_256x128}
set site        asap7sc7p5t
set tap_cell    TAPCELL_ASAP7_75t_R
# Each Vt has its own implant, so each needs its own fill
set fill_cells  {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set dont_use    {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DLL* DHL*}

set corner_files {
  ss {INVBUF_%sVT_SS_nldm_220122.lib.gz SIMPLE_%sVT_SS_nldm_211120.lib.gz AO_%sVT_SS_nldm_211120.lib.gz
      OA_%sVT_SS_nldm_211120.lib.gz SEQ_%sVT_SS_nldm_220123.lib}
  ff {INVBUF_%sVT_FF_nldm_220122.lib.gz SIMPLE_%sVT_FF_nldm_211120.lib.gz AO_%sVT_FF_nldm_211120.lib.gz
      OA_%sVT_FF_nldm_211120.lib.gz SEQ_%sVT_FF_nldm_220123.lib}
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline at RTL freeze: 63% utilization of the placed design with the
# keep-out left out of the core; 5,910 sites wide and 584 rows tall
set die_width      319.14
set die_height     157.68
set core_margin    1.08
set site_width     0.054
set keepout_size   40.0
set keepout_layers {M1 M2 M3 M4 M5}
set signal_layers  M2-M7
set clock_layers   M4-M7

# Checked on the placed design: utilization over the core less the keep-out,
# and cell density of each region of the plan (um on the first estimate of
# region_width x region_height, scaled with the die)
set utilization_target    0.63
set utilization_tolerance 0.01
set region_density_limit  0.80
set region_width          326.16
set region_height         162.00
set regions {
  ingress    0.0    0.0  45.0   78.0
  lanes      45.0   0.0  230.0  78.0
  back_end   230.0  0.0  300.0  78.0
  precoder   300.0  0.0  326.16 122.0
  rbuf       0.0   78.0  93.0   162.0
  pmap       93.5  78.0  280.0  162.0
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Report buffers in the northwest, two rows of two pairs; precoder maps in one
# row of four pairs north of the centre-east. A pair is MY then R0, pins facing.
set macro_track_pitch 0.048
set rbuf_origin_x     0.0
set rbuf_channel      11.0
set rbuf_pair_gap     2.0
set rbuf_row_gap      0.96
set pmap_origin_x     95.0
set pmap_channel      10.0
set pmap_pair_gap     3.0
set macro_halo        1.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set west_layers  {M4 M6}
set east_layers  {M4 M6}
set south_layers {M5 M7}
set rpt_span     {2 70}
set pcd_span     {2 116}
set apb_span     {2 110}
set scan_span    {120 300}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width    0.018
set m5_strap      {width 0.12  spacing 0.072 pitch 5.4  offset 0.300}
set m6_strap      {width 0.288 spacing 0.096 pitch 5.4  offset 0.513}
set m7_strap      {width 0.544 spacing 0.544 pitch 10.8 offset 1.0}
set m8_strap      {width 1.6   spacing 1.6   pitch 10.8 offset 2.0}
set m9_strap      {width 1.6   spacing 1.6   pitch 10.8 offset 2.0}
set cut_pitch_m6  0.078
set cut_pitch_m7  0.078
set cut_pitch_m8  0.114
set tap_distance  25

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------
set place_density  0.68
set max_fanout     24
set port_buffer    BUFx2_ASAP7_75t_R
set scan_chains    16
set scan_bands     8
set lockup_latch   DLLx1_ASAP7_75t_R
set scan_out_gate  AND2x2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# The tree is built of SLVT cells: its delay is insertion delay that the
# registers don't all share, and it is under 1% of the cells
set cts_vt              SL
set cts_buffers         {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_root_buffer     BUFx16f_ASAP7_75t_SL
set cts_tap_pattern     BUFx*_ASAP7_75t_SL
set cts_args            [expr {[info exists env(CTS_ARGS)] ? $env(CTS_ARGS) : ""}]
set opt_args            [expr {[info exists env(OPT_ARGS)] ? $env(OPT_ARGS) : ""}]
set sram_lead_min       20
set sram_lead_max       50
set clock_late_derate   1.05
# SRAM clock pins are hung on the tree in pairs, each pair's pins within
# this reach (um) of each other, by a pin buffer at the pins and a feed
# buffer beside the level-2 tree buffer nearest to them, driven from the same
# net (cts.tcl). A grade may let each pair choose among several tap levels
# and up to a number of relay buffers on the way. The sizes are chosen after
# routing from the menu below, in one round or more (eco.tcl).
set sram_pair_reach     30
set sram_pair_buffer    BUFx4_ASAP7_75t_SL
set sram_feed_buffer    BUFx4_ASAP7_75t_SL
set sram_tap_levels     {2}
set sram_relay_most     0
set sram_size_rounds    1
# A release may clock each SRAM through a clock gate of its own. The branch
# then ends on the gates' clock inputs, and each gate, placed at its macro's
# clock pin, is sized with the branch from the gate menu, with the macro
# pin's slew at SS held to a bound (ps) where one is set.
set sram_clock_gates    0
set sram_gate_menu      {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL
                         ICGx5_ASAP7_75t_SL ICGx4DC_ASAP7_75t_SL ICGx5p33DC_ASAP7_75t_SL
                         ICGx6p67DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}
set sram_gate_offset    3.0
set sram_pin_slew_most  {}
set sram_size_menu      {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_SL
                         BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
                         BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
# Table of each pair's branch from an earlier trial on the same placement,
# which the tree stage then builds without the trial (cts.tcl). It comes from
# the environment alone, so that only a build that names one skips the trial.
set sram_branch_table   [expr {[info exists env(SRAM_BRANCH_TABLE)] ? $env(SRAM_BRANCH_TABLE) : ""}]
set apb_delay_cell      BUFx2_ASAP7_75t_R
set apb_delay_limit     40
set apb_balance_margin  15
set setup_margin        5
set hold_margin         10
set slew_margin         10

# ----------------------------------------------------------------------------
# Routing, fill and recovery
# ----------------------------------------------------------------------------
set antenna_margin     10
set drt_iterations     64
set rvt_least          0.35
set slvt_most          0.32
set recover_margin     15
set recover_thresholds {120 80 50 30}

# ----------------------------------------------------------------------------
# Loader
# ----------------------------------------------------------------------------
# Reads the kit for both corners and a stage's database, and times it at SS
# (setup) and FF (hold) in the functional mode. Scan enable and scan mode stay
# free there, so that repair also sees the paths that only scan uses. A grade
# may hold scan mode at 0, as sign-off does in this mode: its scan outputs
# are then constant, and the shift mode times them once the tree stands.
set scan_mode_free 1

proc read_kit {{corners {ss ff}}} {
  global tech_lef platform_dir lib_dir vt_tags corner_files sram_cells threads
  set_thread_count $threads
  define_corners {*}$corners
  foreach corner $corners {
    set files [dict get $corner_files $corner]
    foreach vt $vt_tags {
      foreach file $files {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $file $vt]
      }
    }
    foreach cell $sram_cells {
      read_liberty -corner $corner $lib_dir/$cell.lib
    }
  }
  read_lef $tech_lef
  foreach vt $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach cell $sram_cells {
    read_lef $platform_dir/lef/$cell.lef
  }
}

proc set_wire_values {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # The kit gives M8 and M9 no resistance, which stops grid analysis
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
}

proc read_constraints {} {
  global func_sdc scan_mode_free
  set_mode func
  read_sdc $func_sdc
  unset_case_analysis [get_ports scan_en]
  if {$scan_mode_free} {
    unset_case_analysis [get_ports scan_mode]
  }
}

# One set of extraction rules serves both corners on this kit. The timer takes
# the extracted wires through a SPEF file.
proc extract_wires {} {
  global platform_dir signal_layers clock_layers build_dir
  set_routing_layers -signal $signal_layers -clock $clock_layers
  if {![info exists ::process_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::process_corner X
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/extracted.spef
  read_spef $build_dir/extracted.spef
}

# The shift mode joins once the tree stands, since its one clock on both clock
# ports would merge the two trees; there only hold at FF can bind. Its scene
# comes first, so that the port references find the registers' clock pins.
proc add_shift_mode {} {
  global shift_sdc sram_cells
  set_mode shift
  set libraries [lmap library [get_libs *_FF_*] { get_name $library }]
  define_scene shift_ff -mode shift -liberty [concat $libraries $sram_cells]
  read_sdc -mode shift $shift_sdc
  set_mode func
}

# Clock gate that drives an SRAM clock pin on its own, or NULL
proc sram_gate {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} { return NULL }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Location inside the core next to a port
proc near_port {bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  list $x $y
}

proc open_stage {stage} {
  global build_dir dont_use opt_args
  read_kit
  read_db $build_dir/$stage.odb
  set_wire_values
  set_dont_use $dont_use
  if {[llength $opt_args]} {
    set_opt_config {*}$opt_args
  }
  read_constraints
}

proc save_stage {stage {def 0}} {
  global build_dir
  write_db $build_dir/$stage.odb
  if {$def} {
    write_def $build_dir/$stage.def
  }
}

proc note_timing {stage {extra ""}} {
  global build_dir
  set file [open $build_dir/notes.txt a]
  if {$extra ne ""} {
    puts $file "$stage: $extra"
  }
  set ss_wns [sta::worst_slack -max]
  set ss_tns [sta::total_negative_slack -max]
  set ff_wns [sta::worst_slack -min]
  set cells [llength [get_cells *]]
  puts $file [format "%-14s wns %8.1f  tns %11.1f  hold %8.1f  cells %7d  area %10.1f" \
    $stage $ss_wns $ss_tns $ff_wns $cells [expr {[rsz::design_area] * 1e12}]]
  with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 10 -format end -digits 1
  }
  set worst {}
  foreach line [split $paths "\n"] {
    if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> endpoint slack]} {
      lappend worst [list $slack $endpoint]
    }
  }
  foreach entry [lrange [lsort -real -index 0 $worst] 0 9] {
    puts $file [format "    %8.1f  %s" {*}$entry]
  }
  close $file
}

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# A grade's build names its own settings, which it reads over those above
if {[info exists env(FLOW_GRADE)] && $env(FLOW_GRADE) ne ""} {
  source $flow_dir/grade_$env(FLOW_GRADE).tcl
}
