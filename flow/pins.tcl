# ----------------------------------------------------------------------------
# pins.tcl  Port placement by interface and edge
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
open_stage macros

# ----------------------------------------------------------------------------
# Pins from a plan
# ----------------------------------------------------------------------------
# A drop-in grade takes every signal pin from the plan of the released layout,
# shape for shape, so that the chip's routes and bump plan stay as they are
if {[info exists pin_plan]} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set file  [open $pin_plan]
  set placed 0
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign $line name direction layer x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getIoType] ne $direction} {
      error "pin plan: no $direction port $name"
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $pin setPlacementStatus PLACED
    incr placed
  }
  close $file
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
      error "pin plan: port [$bterm getName] has no place"
    }
  }
  puts "pin plan: $placed pins from $pin_plan"
} else {
  proc port_names {pattern} {
    lmap port [get_ports $pattern] { get_full_name $port }
  }

  proc span {range} {
    join $range -
  }

  # Report stream on the west edge, level with the ingress
  set_io_pin_constraint -region left:[span $rpt_span] -pin_names [port_names rpt_*]

  # Precoder port on the east edge, below the keep-out
  set_io_pin_constraint -region right:[span $pcd_span] -pin_names [port_names pcd_*]

  # APB, resets and the APB clock in the southwest, scan along the south edge
  set_io_pin_constraint -region bottom:[span $apb_span] \
    -pin_names [concat [port_names apb_*] [port_names rst_*] [port_names clk_apb]]
  set_io_pin_constraint -region bottom:[span $scan_span] -pin_names [port_names scan_*]

  # The core clock enters at the middle of the south edge, below the lanes, so
  # that the tree's root lies central; x is an M5 track (pitch 0.048, offset 0.012)
  set clock_x [expr {round($die_width / 2 / 0.048) * 0.048 + 0.012}]
  place_pin -pin_name clk_core -layer M5 -location [list $clock_x 0] -force_to_die_boundary

  place_pins -hor_layers $west_layers -ver_layers $south_layers -min_distance 2 -min_distance_in_tracks
}

save_stage pins
