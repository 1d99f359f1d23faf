# ----------------------------------------------------------------------------
# layout_image.tcl  Picture of the final layout for the README
# ----------------------------------------------------------------------------
# Usage: openroad -no_init -exit scripts/layout_image.tcl, with LAYOUT_DEF and LAYOUT_PNG set

set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists env(PLATFORM_DIR)]} {
  set platform_dir $env(PLATFORM_DIR)
}
set def_file $env(LAYOUT_DEF)
set png_file $env(LAYOUT_PNG)

# Views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
read_def $def_file

# Picture, with the upper grid layers left out so that macros and cells show
set options {}
foreach layer {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.4 {*}$options $png_file
