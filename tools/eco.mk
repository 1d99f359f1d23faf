# ----------------------------------------------------------------------------
# eco.mk  Team tool commands of the release 1.1 change
# ----------------------------------------------------------------------------

# Synthesis of the patched copy, with the script and settings of 1.0
ECO_SYNTH = gatesyn --run-record $(ECO_BUILD)/synth/run.json tools/synth.tcl

# Repair of the ECO acts on few nets, and its worst end under the estimates
# may lie outside them: it then closes the ends that it can reach
ECO_OPT_ARGS = -area_per_period 10 -close_reachable 1
