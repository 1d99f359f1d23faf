# ----------------------------------------------------------------------------
# sim.mk  Team tool commands of the project checks
# ----------------------------------------------------------------------------

# Including this file leaves the default goal as it was
sim_default_goal := $(.DEFAULT_GOAL)

CHECK_DIR      ?= build/checks
CHECK_THREADS  ?= 4

# FINAL_NETLIST comes from FINAL_DIR in scripts/checks.mk, as the DEF does
XRESET_NETLIST ?= $(FINAL_NETLIST)
XRESET_DIR     ?= $(CHECK_DIR)/xreset

# Layout checks in the place and route shell
LAYOUT_SHELL = laypnr -no_init -no_splash -exit -threads $(CHECK_THREADS)

# Four states from an all-X start, cells from the typical Liberty, no delays
XRESET_SIM = poppy sim -f $(1)/files.f --top xreset_tb --seed 1 -nospecify --timescale 1ns/1ps

define xreset_files
	python3 scripts/scan_flush.py --models-only --netlist $(2) --work $(1)
	{ echo $(CURDIR)/tb/xreset_tb.sv; echo $(abspath $(2)); \
	  echo $(CURDIR)/rtl/models/fakeram_256x64.sv; echo $(CURDIR)/rtl/models/fakeram_256x128.sv; \
	  cat $(1)/models.f; } > $(1)/files.f
endef

# Scan shift with a probe at every SRAM macro, four states from X, no delays
SCAN_SRAM_SIM = poppy sim -f $(1)/files.f --top scan_sram_tb --seed 1 --threads $(CHECK_THREADS) -nospecify \
                --timescale 1ns/1ps

# Verilator front end of the simulator, for the activity profile's dump
PROFILE_VERILATE = poppy verilate

.PHONY: xreset xreset-selftest

checks: xreset

checks-selftest: xreset-selftest

xreset:
	@test -s $(XRESET_NETLIST) || { echo "FAIL xreset: $(XRESET_NETLIST) missing"; exit 1; }
	$(call xreset_files,$(XRESET_DIR),$(XRESET_NETLIST))
	@$(call XRESET_SIM,$(XRESET_DIR)) > $(XRESET_DIR)/run.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)|XRESET|unknown at' $(XRESET_DIR)/run.log; \
	test $$status -eq 0 && grep -q '^XRESET PASS' $(XRESET_DIR)/run.log

# The core reset port is cut from the logic, so no core register is reset
xreset-selftest:
	@test -s $(XRESET_NETLIST) || { echo "FAIL $@: $(XRESET_NETLIST) missing"; exit 1; }
	mkdir -p $(XRESET_DIR)_broken
	perl -pe 's/\(\s*rst_core_n\s*\)/(1'\''b1)/g; s/(assign\s+\S+\s*=\s*)rst_core_n\s*;/$${1}1'\''b1;/' \
	  $(XRESET_NETLIST) > $(XRESET_DIR)_broken/bfr.v
	$(call xreset_files,$(XRESET_DIR)_broken,$(XRESET_DIR)_broken/bfr.v)
	@if $(call XRESET_SIM,$(XRESET_DIR)_broken) > $(XRESET_DIR)_broken/run.log 2>&1 && \
	    grep -q '^XRESET PASS' $(XRESET_DIR)_broken/run.log; then \
	  echo "FAIL $@: the check passed on the broken netlist"; exit 1; \
	fi
	@grep -E '^FAIL' $(XRESET_DIR)_broken/run.log | head -4
	@grep -qE '^FAIL (rpt_tready|pcd_req_ready|pcd_rsp_valid|pcd_rsp_err) ' $(XRESET_DIR)_broken/run.log || { echo "FAIL $@: no core control output failed"; exit 1; }
	@echo "PASS $@: the check failed on the broken netlist"

.DEFAULT_GOAL := $(sim_default_goal)
