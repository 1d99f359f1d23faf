# ----------------------------------------------------------------------------
# pdn.tcl  Power grid from rails to the M9 mesh
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
open_stage pins

proc strap {grid layer values {extra {}}} {
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $values width] \
    -spacing [dict get $values spacing] -pitch [dict get $values pitch] \
    -offset [dict get $values offset] {*}$extra
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
strap core M5 $m5_strap
strap core M6 $m6_strap
strap core M7 $m7_strap
strap core M8 $m8_strap
strap core M9 $m9_strap

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Denser cuts break the V6 to V8 spacing rules of the deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The core's M5 straps cross each SRAM and drop onto its M4 supply bars
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo [list $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Monitor keep-out
# ----------------------------------------------------------------------------
# Grid shapes below M6 are cut back to the keep-out's edge
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set kx1 [expr {round(($die_width - $keepout_size) * $dbu)}]
set ky1 [expr {round(($die_height - $keepout_size) * $dbu)}]

foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] <= $kx1 || [$box yMax] <= $ky1} continue
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[[$via getBottomLayer] getRoutingLevel] < 6} { odb::dbSBox_destroy $box }
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] >= 6} continue
      set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      if {[$layer getDirection] eq "VERTICAL"} {
        if {$y1 < $ky1} { odb::dbSBox_create $swire $layer $x1 $y1 $x2 $ky1 $shape }
      } elseif {$x1 < $kx1} {
        odb::dbSBox_create $swire $layer $x1 $y1 $kx1 $y2 $shape
      }
    }
  }
}

save_stage pdn
