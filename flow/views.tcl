# ----------------------------------------------------------------------------
# views.tcl  Timing and constraint views of the final database
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]

set view_dir $build_dir/views
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------
# Both corners are loaded, so that the register that stands for the mean
# clock arrival is the one nearest to it at SS and FF alike
if {[info exists env(VIEW_MODE)]} {
  set mode $env(VIEW_MODE)
  read_kit
  read_db $build_dir/final/bfr.odb
  set_wire_values
  read_spef $build_dir/final/bfr.spef
  set ::clock_tree_built 1
  read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
  write_sdc -no_timestamp $view_dir/bfr_$mode.sdc

  # The driving cells are written with the slow library's name, which a
  # session at another corner lacks, so the name is taken out. The header
  # lines of the writer go too.
  set file [open $view_dir/bfr_$mode.sdc]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  set file [open $view_dir/bfr_$mode.sdc w]
  foreach line $lines {
    if {[regexp {^# (generated-by|libraries):} $line]} continue
    regsub -- {^(set_driving_cell) -library \S+} $line {\1} line
    puts $file $line
  }
  close $file
  exit
}

# ----------------------------------------------------------------------------
# Read-back of a view SDC
# ----------------------------------------------------------------------------
# Only the view netlist and the kit, as a chip team has them. Warnings after
# the marker line fail the view.
if {[info exists env(VIEW_CHECK)]} {
  read_kit ff
  read_verilog $netlist
  link_design bfr
  puts "reading $env(VIEW_CHECK)"
  read_sdc $env(VIEW_CHECK)
  report_clock_properties
  report_wns
  exit
}

# ----------------------------------------------------------------------------
# Timing model at one corner
# ----------------------------------------------------------------------------
# One corner a session: with both loaded, the fast view takes the slow
# clock-to-output and hides hold at the top
set corner $env(VIEW_CORNER)
read_kit $corner
read_db $build_dir/final/bfr.odb
set_wire_values
read_spef $build_dir/final/bfr.spef

# The port drivers would count into every arc, so the model is written from
# a copy of the functional constraints without them. A grade's file that reads
# the block's own is copied with that file in its place.
proc model_lines {file} {
  global project_dir
  set source [open $file]
  set text [read $source]
  close $source
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^source (constraints/\S+)$} [string trim $line] -> inner]} {
      lappend lines {*}[model_lines $project_dir/$inner]
    } elseif {![string match "set_driving_cell*" [string trim $line]]} {
      lappend lines $line
    }
  }
  return $lines
}

set model_sdc $build_dir/final/bfr_model_$corner.sdc
set copy [open $model_sdc w]
puts $copy [join [model_lines $func_sdc] "\n"]
close $copy

set ::clock_tree_built 1
read_sdc $model_sdc

# Scan enable and scan mode are left free, as in the flow's own timing, so
# that the model also holds the scan ports' arcs for shift at the chip
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# The output loads of the constraints are timed only once the wires are read
# again
read_spef $build_dir/final/bfr.spef
write_timing_model -library_name bfr_$corner $view_dir/bfr_$corner.lib
