# ----------------------------------------------------------------------------
# place.tcl  Port buffers and timing-driven global placement
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
open_stage scan_swap

set_max_fanout $max_fanout [current_design]

buffer_ports -inputs -outputs -buffer_cell $port_buffer

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
repair_design

note_timing place
save_stage place
