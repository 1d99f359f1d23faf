# ----------------------------------------------------------------------------
# tools.mk  Team tool commands and options
# ----------------------------------------------------------------------------

# Versions in use: gatesyn 0.19.0, laypnr 0.25.0, poppy 2026-12-14, eqcheck 0.14.0

THREADS      ?= 8
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
export PLATFORM_DIR THREADS

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Words: result folder, SDC, then the RTL files with the package first
SYNTH = gatesyn --run-record $(FLOW_BUILD)/synth/run.json tools/synth.tcl

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
# A flow script runs as 'laypnr -exit SCRIPT'. The tree builder spends skew on
# timing unless -max_skew bounds it, and builds the clock latency set on the
# SRAM clock pins as skew only with -latency_as_skew.
PNR = laypnr -exit
export CTS_ARGS = -max_skew 25 -latency_as_skew

# Repair may spend up to 10% of area for 1% of the period; at its default
# price it stops short of misses of a few ps
export OPT_ARGS = -area_per_period 10

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------
SIMULATE    = poppy sim
EQUIV_JOB   = tools/equivalence.yaml

# Reference from the RTL, the final netlist without its scan outputs, and the
# job in a real folder of its own (the checker refuses linked paths)
EQUIV_DIR   = $(realpath $(FLOW_BUILD))/equivalence
EQUIV_LIBS  = $(foreach vt,R L SL,$(foreach group,INVBUF_$(vt)VT_SS_nldm_220122.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
                AO_$(vt)VT_SS_nldm_211120.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib, \
                $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
              $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

define run_equivalence
	rm -rf $(EQUIV_DIR)/in && mkdir -p $(EQUIV_DIR)/in
	cp -r $(FLOW_BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	gatesyn ref --top bfr $(addprefix --lib ,$(EQUIV_LIBS)) -G LANES=$(LANES) -I rtl --remove-port scan_out \
	  -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1
	perl -0pe 's/,\s*scan_out\)/)/; s/output \[15:0\] scan_out;/wire [15:0] scan_out;/' \
	  $(1) > $(EQUIV_DIR)/in/netlist.v
	sed "s|LIBERTY_FILES|[$(shell echo $(EQUIV_LIBS) | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]|" $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml
endef
