# ----------------------------------------------------------------------------
# eco.mk  Team tool commands of the release 1.1 change
# ----------------------------------------------------------------------------

# Synthesis of the patched copy, with the script and settings of 1.0
ECO_SYNTH = gatesyn --run-record $(ECO_BUILD)/synth/run.json tools/synth.tcl
