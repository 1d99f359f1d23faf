# ----------------------------------------------------------------------------
# checks.mk  Project checks on the final layout, with self-tests
# ----------------------------------------------------------------------------

# Including this file leaves the default goal as it was
checks_default_goal := $(.DEFAULT_GOAL)

FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
CHECK_DIR     ?= build/checks
CHECK_FLOW    ?= $(or $(FLOW_BUILD),build/flow)
FINAL_DIR     ?= $(CHECK_FLOW)/final
FINAL_DEF     ?= $(FINAL_DIR)/bfr.def
FINAL_NETLIST ?= $(FINAL_DIR)/bfr.v
FINAL_SPEF    ?= $(FINAL_DIR)/bfr.spef
CLOCK_SPEF_SS ?= $(FINAL_SPEF)
CLOCK_SPEF_FF ?= $(FINAL_SPEF)
SCAN_REPORT   ?= $(CHECK_FLOW)/scan_chains.txt
CLOCK_SDC     ?= constraints/bfr_func.sdc
BUMPS_FILE    ?= signoff/bfr.bumps.toml
CHECK_THREADS ?= 4
LAYOUT_SHELL  ?= openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)

# A self-test breaks a copy of the real input and passes only when the check
# fails on it with the expected line
define expect_failure
	@if $(1) > $(2) 2>&1; then \
	  echo "FAIL $@: the check passed on the broken input"; exit 1; \
	fi
	@grep -E '$(3)' $(2) | head -4
	@grep -qE '$(3)' $(2) || { echo "FAIL $@: no line '$(3)' in $(2)"; exit 1; }
	@echo "PASS $@: the check failed on the broken input"
endef

define require
	@test -s $(1) || { echo "FAIL $@: $(1) missing"; exit 1; }
endef

.PHONY: checks checks-selftest
.PHONY: scan-flush scan-flush-selftest scan-sram scan-sram-selftest vt-mix vt-mix-selftest
.PHONY: clock-check clock-check-selftest bumps bumps-selftest vt-recovery

checks: scan-flush vt-mix clock-check bumps

checks-selftest: scan-flush-selftest vt-mix-selftest clock-check-selftest bumps-selftest

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------
scan-flush:
	@mkdir -p $(CHECK_DIR)
	python3 scripts/scan_flush.py --netlist $(FINAL_NETLIST) --report $(SCAN_REPORT) --def $(FINAL_DEF) \
	  --work $(CHECK_DIR)/scan_flush --threads $(CHECK_THREADS)

# The first scan flip-flop's scan input is tied low, which cuts its chain.
# In a copy of the chain report the first flip-flop gets a name that the
# netlist lacks, as in a report of another layout.
scan-flush-selftest:
	$(call require,$(FINAL_NETLIST))
	$(call require,$(SCAN_REPORT))
	mkdir -p $(CHECK_DIR)/scan_flush_broken
	perl -0pe 's/(SDFH\w+\s+\S+\s*\([^;]*?\.SI\()\s*[^()\s]+\s*\)/$${1}1'\''b0)/' \
	  $(FINAL_NETLIST) > $(CHECK_DIR)/scan_flush_broken/bfr.v
	$(call expect_failure,python3 scripts/scan_flush.py --netlist $(CHECK_DIR)/scan_flush_broken/bfr.v \
	  --report $(SCAN_REPORT) --def $(FINAL_DEF) --work $(CHECK_DIR)/scan_flush_broken \
	  --threads $(CHECK_THREADS),$(CHECK_DIR)/scan_flush_broken/check.log,^FAIL chain)
	perl -pe 's/^(\s+\S+)/$${1}_moved/ if /^\s+\S/ && !$$done++' \
	  $(SCAN_REPORT) > $(CHECK_DIR)/scan_flush_broken/scan_chains.txt
	$(call expect_failure,python3 scripts/scan_flush.py --netlist $(FINAL_NETLIST) \
	  --report $(CHECK_DIR)/scan_flush_broken/scan_chains.txt --def $(FINAL_DEF) \
	  --work $(CHECK_DIR)/scan_flush_broken/report --threads $(CHECK_THREADS),\
	  $(CHECK_DIR)/scan_flush_broken/report.log,^FAIL scan flush: 1 of [0-9]+ flip-flops in .* not in the netlist)

# ----------------------------------------------------------------------------
# SRAM clocks in scan shift
# ----------------------------------------------------------------------------
SCAN_SRAM_DIR ?= $(CHECK_DIR)/scan_sram
SCAN_SRAM      = python3 scripts/scan_sram.py --report $(SCAN_REPORT) --def $(FINAL_DEF)

scan-sram:
	$(call require,$(FINAL_NETLIST))
	$(SCAN_SRAM) --netlist $(FINAL_NETLIST) --work $(SCAN_SRAM_DIR) \
	  --simulator "$(call SCAN_SRAM_SIM,$(abspath $(SCAN_SRAM_DIR)))"

# Every SRAM clock gate takes scan_en on its test enable instead of the tie,
# so that the gates open on every shift edge
scan-sram-selftest:
	$(call require,$(FINAL_NETLIST))
	mkdir -p $(SCAN_SRAM_DIR)_broken
	perl -0p -e '$$n += s/(ICG\w+\s+\\\S+u_sram\.u_clock_gate\.u_icg\s+\([^;]*?\.SE\()\s*[^()\s]+\s*\)/$${1}scan_en)/g;' \
	  -e 'END { die "$$n SRAM clock gates changed, 16 expected\n" unless $$n == 16 }' \
	  $(FINAL_NETLIST) > $(SCAN_SRAM_DIR)_broken/bfr.v
	$(call expect_failure,$(SCAN_SRAM) --netlist $(SCAN_SRAM_DIR)_broken/bfr.v --work $(SCAN_SRAM_DIR)_broken \
	  --simulator "$(call SCAN_SRAM_SIM,$(abspath $(SCAN_SRAM_DIR)_broken))",\
	  $(SCAN_SRAM_DIR)_broken/check.log,^FAIL [^ ]+u_sram\.u_macro: [1-9][0-9]* clock edges with ce_in high)

# ----------------------------------------------------------------------------
# Vt mix
# ----------------------------------------------------------------------------
vt-mix:
	LAYOUT=$(FINAL_DEF) PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_SHELL) scripts/vt_mix.tcl

# Every RVT and LVT logic cell becomes SLVT
vt-mix-selftest:
	$(call require,$(FINAL_DEF))
	mkdir -p $(CHECK_DIR)/vt_mix_broken
	perl -pe 'if (/^COMPONENTS/ .. /^END COMPONENTS/) { s/\b(?!TAPCELL|FILLER|DECAP)(\w+_ASAP7_75t)_(?:R|L)\b/$$1_SL/ }' \
	  $(FINAL_DEF) > $(CHECK_DIR)/vt_mix_broken/bfr.def
	$(call expect_failure,LAYOUT=$(CHECK_DIR)/vt_mix_broken/bfr.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT_SHELL) scripts/vt_mix.tcl,$(CHECK_DIR)/vt_mix_broken/check.log,^FAIL SLVT)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# One session a corner, so that no corner's latency leaks into the other
clock-check:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	LAYOUT=$(FINAL_DEF) SPEF=$(CLOCK_SPEF_SS) SDC=$(CLOCK_SDC) CORNER=ss PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT_SHELL) scripts/clock_check.tcl > $(CHECK_DIR)/clock_check_ss.log 2>&1 || status=1; \
	LAYOUT=$(FINAL_DEF) SPEF=$(CLOCK_SPEF_FF) SDC=$(CLOCK_SDC) CORNER=ff PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT_SHELL) scripts/clock_check.tcl > $(CHECK_DIR)/clock_check_ff.log 2>&1 || status=1; \
	grep -hE '^(clock check|  |$$|PASS|FAIL|insertion)' $(CHECK_DIR)/clock_check_ss.log $(CHECK_DIR)/clock_check_ff.log; \
	exit $$status

# The first SRAM clock pin moves onto the clock port's net, ahead of the tree
clock-check-selftest:
	$(call require,$(FINAL_DEF))
	$(call require,$(CLOCK_SPEF_SS))
	mkdir -p $(CHECK_DIR)/clock_check_broken
	perl -0pe 'if (s/\(\s*(\S+)\s+clk\s*\)//) { my $$pin = $$1; s/(-\s+clk_core\s+\(\s*PIN\s+clk_core\s*\))/$$1 ( $$pin clk )/ }' \
	  $(FINAL_DEF) > $(CHECK_DIR)/clock_check_broken/bfr.def
	$(call expect_failure,LAYOUT=$(CHECK_DIR)/clock_check_broken/bfr.def SPEF=$(CLOCK_SPEF_SS) SDC=$(CLOCK_SDC) \
	  CORNER=ss PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_SHELL) scripts/clock_check.tcl,\
	  $(CHECK_DIR)/clock_check_broken/check.log,^FAIL SRAM .* [0-9][0-9][0-9]+\.[0-9] ps ahead)

# ----------------------------------------------------------------------------
# Bumps for IR drop
# ----------------------------------------------------------------------------
bumps:
	python3 scripts/gen_bumps.py --def $(FINAL_DEF) --out $(BUMPS_FILE)

# VDD loses its M9 straps
bumps-selftest:
	$(call require,$(FINAL_DEF))
	mkdir -p $(CHECK_DIR)/bumps_broken
	perl -0pe 's{(^SPECIALNETS.*?^END SPECIALNETS)}{ my $$part = $$1; $$part =~ s{(^\s*-\s+VDD\b.*?;)}{ my $$net = $$1; $$net =~ s/\b(ROUTED|NEW) M9\b/$$1 M8/g; $$net }mse; $$part }mse' \
	  $(FINAL_DEF) > $(CHECK_DIR)/bumps_broken/bfr.def
	$(call expect_failure,python3 scripts/gen_bumps.py --def $(CHECK_DIR)/bumps_broken/bfr.def \
	  --out $(CHECK_DIR)/bumps_broken/bfr.bumps.toml,$(CHECK_DIR)/bumps_broken/check.log,^FAIL VDD)

# ----------------------------------------------------------------------------
# Vt recovery stage, before and after
# ----------------------------------------------------------------------------
# FLOW_BUILD gives eco.odb and recover.odb; the report and its work files go
# to VT_RECOVERY_DIR. Two sessions run at a time: timing of both databases,
# then TT leakage of both, then the report from their files.
VT_RECOVERY_DIR ?= $(CHECK_FLOW)
VT_RECOVERY      = FLOW_BUILD=$(abspath $(CHECK_FLOW)) THREADS=$(CHECK_THREADS) VT_RECOVERY_DIR=$(abspath $(VT_RECOVERY_DIR)) \
                   $(PNR) scripts/vt_recovery.tcl

vt-recovery:
	@mkdir -p $(VT_RECOVERY_DIR)
	@rm -f $(VT_RECOVERY_DIR)/vt_recovery.txt* $(VT_RECOVERY_DIR)/vt_recovery_*
	@for step in timing leakage; do \
	  VT_RECOVERY_STEP=$$step STAGE=eco $(VT_RECOVERY) > $(VT_RECOVERY_DIR)/vt_recovery_eco_$$step.log 2>&1 & first=$$!; \
	  VT_RECOVERY_STEP=$$step STAGE=recover $(VT_RECOVERY) > $(VT_RECOVERY_DIR)/vt_recovery_recover_$$step.log 2>&1 & second=$$!; \
	  status=0; wait $$first || status=1; wait $$second || status=1; \
	  if [ $$status -ne 0 ]; then \
	    grep -h -E '^(FAIL|Error)' $(VT_RECOVERY_DIR)/vt_recovery_*_$$step.log; \
	    echo "FAIL vt recovery: $$step step, logs in $(VT_RECOVERY_DIR)"; exit 1; \
	  fi; \
	done
	VT_RECOVERY_STEP=report $(VT_RECOVERY) > $(VT_RECOVERY_DIR)/vt_recovery_report.log 2>&1 \
	  || { grep -h -E '^(FAIL|Error)' $(VT_RECOVERY_DIR)/vt_recovery_report.log; exit 1; }
	@sed -n '/^Vt recovery of/,$$p' $(VT_RECOVERY_DIR)/vt_recovery_report.log

.DEFAULT_GOAL := $(checks_default_goal)
