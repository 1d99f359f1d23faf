# ----------------------------------------------------------------------------
# floorplan.tcl  Die, rows, tracks and the monitor keep-out
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]

read_kit
read_verilog $netlist
link_design bfr
set_wire_values
set_dont_use $dont_use
read_constraints

# ----------------------------------------------------------------------------
# Die and rows
# ----------------------------------------------------------------------------
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Monitor keep-out
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set keepout [list [expr {$die_width - $keepout_size}] [expr {$die_height - $keepout_size}] \
                  $die_width $die_height]
lassign [lmap value $keepout { expr {round($value * $dbu)} }] kx1 ky1 kx2 ky2

# Rows that reach the keep-out stop at its west edge, so that no rail enters it
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $ky1 || [$box xMax] <= $kx1} continue
  set name   [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites  [expr {($kx1 - [lindex $origin 0]) / [$row getSpacing]}]
  set spacing [$row getSpacing]
  set row_site [$row getSite]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $sites $spacing
  }
}

odb::dbBlockage_create $block $kx1 $ky1 $kx2 $ky2

set tech [ord::get_db_tech]
foreach layer_name $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] $kx1 $ky1 $kx2 $ky2
}

save_stage floorplan
