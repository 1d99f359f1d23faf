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

# The 1.6 GHz grade's repair pays twice that and runs more rounds, since its
# datapaths end a few ps short after routing at the lower price
GRADE_OPT_ARGS = -area_per_period 20 -effort high

# Its synthesis maps against 45 ps of setup uncertainty, the SDC's 20 and 25
# more, which left the placed design 20 ps better after repair
GRADE_SYNTH_UNCERTAINTY = 45

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------
SIMULATE    = poppy sim

# Reference from the RTL, the netlist without its scan outputs, and the job
# in a real folder of its own, since the checker refuses linked paths. The
# folder is resolved when the recipe runs, after the build folder exists.
EQUIV_JOB     = tools/equivalence.yaml
EQUIV_DIR     = $(shell realpath -m $(FLOW_BUILD))/equivalence
EQUIV_THREADS ?= 4
EQUIV_BUDGET  ?= 600
EQUIV_LIBS    = $(foreach vt,R L SL,$(foreach group,INVBUF_$(vt)VT_SS_nldm_220122.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
                  AO_$(vt)VT_SS_nldm_211120.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib, \
                  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
                $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
EQUIV_LIST    = [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))]
empty :=
space := $(empty) $(empty)
comma := ,

# Job folder: netlist, folder name, budget in seconds
define equivalence_job
	rm -rf $(EQUIV_DIR)/$(2) && mkdir -p $(EQUIV_DIR)/$(2)/in
	cp -r $(FLOW_BUILD)/synth/stages $(EQUIV_DIR)/$(2)/in/stages
	gatesyn ref --top bfr $(addprefix --lib ,$(EQUIV_LIBS)) -G LANES=$(LANES) -I rtl --remove-port scan_out \
	  --findings $(EQUIV_DIR)/$(2)/findings.txt -o $(EQUIV_DIR)/$(2)/in/reference.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/$(2)/reference.log 2>&1 || (tail -20 $(EQUIV_DIR)/$(2)/reference.log; false)
	perl -0pe 's/,\s*scan_out\)/)/; s/output \[15:0\] scan_out;/wire [15:0] scan_out;/' \
	  $(1) > $(EQUIV_DIR)/$(2)/in/netlist.v
	sed -e "s|LIBERTY_FILES|$(EQUIV_LIST)|" -e "s|BUDGET|$(3)|" -e "s|THREADS|$(EQUIV_THREADS)|" \
	  $(EQUIV_JOB) > $(EQUIV_DIR)/$(2)/job.yaml
endef

# Only exit 0 passes: a budget that runs out ends in 2
define run_equivalence
	$(call equivalence_job,$(1),final,$(EQUIV_BUDGET))
	cd $(EQUIV_DIR)/final && eqcheck --config job.yaml
endef

# Self-test: a copy with one gate before the APB read data turned to its
# complement must end in exit 1, with a trace. A fault deep in a lane can
# instead run out of budget, which is no proof that the check sees faults.
define run_equivalence_fails
	$(call equivalence_job,$(1),broken,$(EQUIV_BUDGET))
	$(PYTHON) tools/break_netlist.py $(EQUIV_DIR)/broken/in/netlist.v 'u_bridge.apb_prdata[0]' \
	  $(EQUIV_DIR)/broken/in/netlist.v > $(EQUIV_DIR)/broken/change.txt
	cat $(EQUIV_DIR)/broken/change.txt
	cd $(EQUIV_DIR)/broken && eqcheck --config job.yaml; test $$? -eq 1
endef
