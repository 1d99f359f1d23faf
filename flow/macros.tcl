# ----------------------------------------------------------------------------
# macros.tcl  SRAM pairs of the report buffers and precoder maps
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
open_stage floorplan

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Macros by master, in user order (the bank index in the instance name)
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    regexp {\[(\d+)\\?\]} [$inst getName] -> bank
    lappend found [list $bank $inst]
  }
  lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

# Snaps x to the site grid and y to the M4 track pitch, so every pin is on a track
proc place_on_grid {inst x y orient} {
  global core_x site_width macro_track_pitch
  set x [expr {$core_x + round(($x - $core_x) / $site_width) * $site_width}]
  set y [expr {floor($y / $macro_track_pitch + 1e-6) * $macro_track_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# Places pairs left to right from x at height y, and returns the x after them
proc place_pairs {insts x y channel gap} {
  foreach {west east} $insts {
    set width [expr {[[$west getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    place_on_grid $west $x $y MY
    place_on_grid $east [expr {$x + $width + $channel}] $y R0
    set x [expr {$x + 2 * $width + $channel + $gap}]
  }
  return $x
}

# ----------------------------------------------------------------------------
# Report buffers
# ----------------------------------------------------------------------------
set rbuf [macros_of fakeram_256x64]
set rbuf_height [expr {[[[lindex $rbuf 0] getMaster] getHeight] / double($dbu)}]
set rbuf_top_y  [expr {$core_top - $rbuf_height}]
# A small gap between the rows keeps pins at the facing edges apart
set rbuf_low_y  [expr {floor($rbuf_top_y / $macro_track_pitch + 1e-6) * $macro_track_pitch - $rbuf_height - $rbuf_row_gap}]

place_pairs [lrange $rbuf 0 3] [expr {$core_x + $rbuf_origin_x}] $rbuf_top_y $rbuf_channel $rbuf_pair_gap
place_pairs [lrange $rbuf 4 7] [expr {$core_x + $rbuf_origin_x}] $rbuf_low_y $rbuf_channel $rbuf_pair_gap

# ----------------------------------------------------------------------------
# Precoder maps
# ----------------------------------------------------------------------------
set pmap [macros_of fakeram_256x128]
set pmap_height [expr {[[[lindex $pmap 0] getMaster] getHeight] / double($dbu)}]
place_pairs $pmap $pmap_origin_x [expr {$core_top - $pmap_height}] $pmap_channel $pmap_pair_gap

foreach inst [concat $rbuf $pmap] {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage macros
