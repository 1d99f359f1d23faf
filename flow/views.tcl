# ----------------------------------------------------------------------------
# views.tcl  Timing view of the block at one corner
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]

# One corner a session: with both loaded, the fast view takes the slow
# clock-to-output and hides hold at the top
set corner $env(VIEW_CORNER)
read_kit $corner
read_db $build_dir/final/bfr.odb
set_wire_values

# The port drivers name the slow library and would count into every arc, so
# the view is written from a copy of the constraints without them
set source [open $func_sdc]
set text [read $source]
close $source
set copy [open $build_dir/final/bfr_view.sdc w]
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $copy $line
  }
}
close $copy

set ::clock_tree_built 1
read_sdc $build_dir/final/bfr_view.sdc
read_spef $build_dir/final/bfr.spef
write_timing_model -library_name bfr_$corner $build_dir/final/bfr_$corner.lib
