# ----------------------------------------------------------------------------
# synth.tcl  Synthesis of bfr at the slow corner
# ----------------------------------------------------------------------------
# Words: RESULT_DIR SDC RTL_FILES...  Environment: PLATFORM_DIR, LANES, THREADS

lassign $argv result_dir sdc_file
set rtl_files [lrange $argv 2 end]
set lib_dir $env(PLATFORM_DIR)/lib/NLDM

set_thread_count $env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# RVT is read first: its cells win ties and set the units
foreach vt {R L SL} {
  foreach group {INVBUF_%sVT_SS_nldm_220122.lib.gz SIMPLE_%sVT_SS_nldm_211120.lib.gz
                 AO_%sVT_SS_nldm_211120.lib.gz OA_%sVT_SS_nldm_211120.lib.gz
                 SEQ_%sVT_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
# SRAM views last, so that the kit's cells give the units
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

read_lef $env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $env(PLATFORM_DIR)/lef/fakeram_256x64.lef
read_lef $env(PLATFORM_DIR)/lef/fakeram_256x128.lef

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, and scan and clock gate cells are placed later or
# by the source; the weakest sizes crowd the pins
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# Registers stay RVT, as the Vt plan maps storage and control there
set_dont_use {DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Every register of the source keeps its own cell and polarity, so that the
# sign-off structure check and equivalence pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_rtl -top bfr -parameter LANES=$env(LANES) -include [file dirname [lindex $rtl_files 0]] {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the registers' clock edge, as the SDC's reference
# pin makes them do once the tree is built
set_clock_latency 0 [all_clocks]

# A speed grade may map against a larger setup uncertainty than its SDC's,
# which the layout then has in hand against wires, the tree and its derate
if {[info exists env(SYNTH_SETUP_UNCERTAINTY)]} {
  set_clock_uncertainty -setup $env(SYNTH_SETUP_UNCERTAINTY) [get_clocks clk_core]
}

# The clock gates are instantiated by the source
set_dont_touch [get_cells -hierarchical *u_icg*]

synthesize -effort medium -stages $result_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
report_results > $result_dir/results.txt
report_estimate -path_count 4 > $result_dir/estimate.txt
report_cell_usage -flat > $result_dir/cells.txt
write_netlist -flat $result_dir/bfr.v
