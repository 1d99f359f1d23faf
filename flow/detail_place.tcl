# ----------------------------------------------------------------------------
# detail_place.tcl  Legal placement and setup repair before the tree
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
open_stage scan_stitch

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format end > $build_dir/detail_place_paths.txt
report_checks -path_delay max -digits 1 > $build_dir/detail_place_worst.txt
note_timing detail_place
save_stage detail_place 1
