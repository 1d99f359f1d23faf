# ----------------------------------------------------------------------------
# Makefile  Build, layout, hand-off views and sign-off of bfr
# ----------------------------------------------------------------------------

FLOW_BUILD ?= $(CURDIR)/build/flow
LANES      ?= 2
PYTHON     ?= python3
export FLOW_BUILD LANES FLOW_GRADE

include tools/tools.mk
include tools/eco.mk
include tools/sim.mk
include scripts/checks.mk
include scripts/release.mk
include scripts/profile.mk
include scripts/branch_table.mk

RTL_FILES := rtl/bfr_pkg.sv $(filter-out rtl/bfr_pkg.sv,$(sort $(wildcard rtl/bfr*.sv)))
RTL_DEPS  := $(RTL_FILES) $(wildcard rtl/*.svh)
FUNC_SDC  ?= constraints/bfr_func.sdc
SDC_FILES := $(sort $(FUNC_SDC) constraints/bfr_func.sdc constraints/bfr_shift.sdc)
B         := $(FLOW_BUILD)

.PHONY: all cases synth floorplan place cts route final views check-floorplan \
        check-floorplan-fails signoff model equivalence clean FORCE route-gate early \
        function model-test cases-check proof image ci equivalence-fails

all: final

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp is rewritten only when the content of its inputs changes, so a stage
# reruns on real edits and not on a touched file. Its scratch copy has a name
# of its own, since CI runs makes side by side.
define stamp
	@mkdir -p $(dir $@)
	@new=$@.$$$$.new; sha256sum $(1) > $$new && \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
cases:
	$(PYTHON) model/gen_cases.py

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(B)/synth.sig: FORCE
	$(call stamp,$(RTL_DEPS) $(SDC_FILES) tools/synth.tcl tools/tools.mk)

$(B)/synth/bfr.v: $(B)/synth.sig
	@mkdir -p $(B)/synth
	$(SYNTH) $(B)/synth $(FUNC_SDC) $(RTL_FILES) > $(B)/synth/synth.log 2>&1 \
	  || (tail -20 $(B)/synth/synth.log; false)

synth: $(B)/synth/bfr.v

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# Each stage reads the checkpoint of the one before it
FLOW_COMMON := flow/settings.tcl $(SDC_FILES) tools/tools.mk $(if $(FLOW_GRADE),flow/grade_$(FLOW_GRADE).tcl flow/pin_plan.txt)

define layout_stage
$(B)/$(1).sig: $(2) FORCE
	$$(call stamp,flow/$(1).tcl $(FLOW_COMMON) $(2))

$(B)/$(1).odb: $(B)/$(1).sig
	$$(PNR) flow/$(1).tcl > $(B)/$(1).log 2>&1 || (tail -20 $(B)/$(1).log; false)
endef

$(eval $(call layout_stage,floorplan,$(B)/synth/bfr.v))
$(eval $(call layout_stage,macros,$(B)/floorplan.odb))
$(eval $(call layout_stage,pins,$(B)/macros.odb))
$(eval $(call layout_stage,pdn,$(B)/pins.odb))
$(eval $(call layout_stage,scan_swap,$(B)/pdn.odb))
$(eval $(call layout_stage,place,$(B)/scan_swap.odb))
$(eval $(call layout_stage,scan_stitch,$(B)/place.odb))
$(eval $(call layout_stage,detail_place,$(B)/scan_stitch.odb))
$(eval $(call layout_stage,cts,$(B)/detail_place.odb $(SRAM_BRANCH_TABLE)))
$(eval $(call layout_stage,route,$(B)/cts.odb))
$(eval $(call layout_stage,eco,$(B)/route.odb))
$(eval $(call layout_stage,recover,$(B)/eco.odb))

floorplan: $(B)/pdn.odb
place: $(B)/detail_place.odb
cts: $(B)/cts.odb
route: $(B)/route.odb

# ----------------------------------------------------------------------------
# Final database and hand-off views
# ----------------------------------------------------------------------------
V := $(B)/views

.PHONY: check-abstract check-abstract-fails pin-table

$(B)/final.sig: $(B)/recover.odb FORCE
	$(call stamp,flow/final.tcl $(FLOW_COMMON) $(B)/recover.odb)

# In a make of the ECO's folder the ECO stage has written the final DEF
ECO_FOLDER := $(filter $(abspath $(FLOW_BUILD)),$(abspath $(or $(ECO_BUILD),$(CURDIR)/build/eco)))

ifeq ($(ECO_FOLDER),)
$(B)/final/bfr.def: $(B)/final.sig
	$(PNR) flow/final.tcl > $(B)/final.log 2>&1 || (tail -20 $(B)/final.log; false)
else
$(B)/final/bfr.def: ;
endif

$(B)/final/bfr.v $(B)/final/bfr_pg.v $(B)/final/bfr.spef $(B)/final/bfr_abstract.lef: $(B)/final/bfr.def ;

$(B)/final/bfr.gds: $(B)/final/bfr.def scripts/def_to_gds.py
	$(PYTHON) scripts/def_to_gds.py $(B)/final/bfr.def $@ > $(B)/gds.log 2>&1 || (tail -20 $(B)/gds.log; false)

final: $(B)/final/bfr.def $(B)/final/bfr.gds

VIEW_FILES := $(addprefix $(V)/,bfr.gds bfr.lef bfr_ss.lib bfr_ff.lib bfr.v bfr_pg.v bfr.spef \
                bfr_func.sdc bfr_shift.sdc)

$(V)/bfr.gds $(V)/bfr.v $(V)/bfr_pg.v $(V)/bfr.spef: $(V)/%: $(B)/final/%
	@mkdir -p $(V)
	cp $< $@

$(V)/bfr.lef: $(B)/final/bfr_abstract.lef scripts/lef_keepout.py
	@mkdir -p $(V)
	$(PYTHON) scripts/lef_keepout.py $(B)/final/bfr_abstract.lef $(B)/final/bfr.def $@

# One corner a session, from the functional constraints without driving cells
$(V)/bfr_%.lib: $(B)/final/bfr.def $(B)/final/bfr.spef flow/views.tcl $(SDC_FILES)
	@mkdir -p $(V)
	VIEW_CORNER=$* $(PNR) flow/views.tcl > $(B)/views_$*.log 2>&1 || (tail -20 $(B)/views_$*.log; false)

# Written by the router with the clock references resolved, then read back in
# a plain OpenROAD session on the view netlist, where a warning fails too
$(V)/bfr_%.sdc: $(SDC_FILES) $(B)/final/bfr.def $(B)/final/bfr.spef $(V)/bfr.v flow/views.tcl
	VIEW_MODE=$* $(PNR) flow/views.tcl > $(B)/views_$*.log 2>&1 || (tail -20 $(B)/views_$*.log; false)
	VIEW_CHECK=$@ NETLIST=$(V)/bfr.v openroad -no_init -no_splash -exit flow/views.tcl \
	  > $(B)/views_$*_check.log 2>&1 || (tail -20 $(B)/views_$*_check.log; rm $@; false)
	@if sed -n '/^reading /,$$p' $(B)/views_$*_check.log | grep -E '^\[(WARNING|ERROR)|^Error'; then \
	  echo "FAIL $@ does not read cleanly"; rm $@; false; fi
	@if grep -nE '\bsource\b|/opt/' $@; then echo "FAIL $@ reads files outside the views"; rm $@; false; fi

views: $(VIEW_FILES) check-abstract
	@ls -l $(V)

# Pin table of the integration notes, from the abstract view
pin-table: $(V)/bfr.lef scripts/pin_table.py
	$(PYTHON) scripts/pin_table.py $(V)/bfr.lef doc/pins.rst

# ----------------------------------------------------------------------------
# Checks and sign-off
# ----------------------------------------------------------------------------
# A grade's build holds its floorplan to the grade's settings
FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py $(if $(FLOW_GRADE),--grade flow/grade_$(FLOW_GRADE).tcl)

check-floorplan: $(B)/detail_place.odb
	$(FLOORPLAN_CHECK) $(B)/detail_place.def

# The check must fail, on the macro orientation, for a copy of the placed DEF
# with one SRAM turned to R180
check-floorplan-fails: $(B)/detail_place.odb
	sed -E '0,/fakeram_256x64 \+ (FIRM|FIXED|PLACED) \( ([0-9]+) ([0-9]+) \) (N|FN)/s//fakeram_256x64 + \1 ( \2 \3 ) S/' \
	  $(B)/detail_place.def > $(B)/broken.def
	! $(PYTHON) scripts/check_floorplan.py $(B)/broken.def > $(B)/broken.txt
	grep '^FAIL macro orientation' $(B)/broken.txt

# The abstract view against the keep-out, the outline and the pin plan
check-abstract: $(V)/bfr.lef
	$(FLOORPLAN_CHECK) --lef $(V)/bfr.lef

# Must fail on a copy of the abstract with one M3 obstruction put back inside
# the keep-out
check-abstract-fails: $(V)/bfr.lef
	perl -0pe 's/(\n  OBS\b.*?\n\s*LAYER M3 ;\n)/$$1     RECT  300 130 310 140 ;\n/s' $(V)/bfr.lef > $(B)/broken.lef
	$(call expect_failure,$(PYTHON) scripts/check_floorplan.py --lef $(B)/broken.lef,$(B)/broken_lef.txt,^FAIL abstract keep-out)

# Every release from this checkout: 1.0, 1.1 and 1.2 must equal the recorded
# digests, and the grade and the low-power build must keep 1.0's pins and
# straps. One whole sign-off runs at a time, since each takes most of the
# memory.
signoff: views eco-views grade-views lp-views
	$(MAKE) check-releases check-releases-fails
	$(MAKE) check-dropin check-dropin-fails
	$(MAKE) checks
	$(MAKE) eco-checks
	$(MAKE) grade-checks
	$(MAKE) lp-checks
	$(MAKE) check-branch-table check-branch-table-fails
	$(MAKE) GRADE_DIR=$(LP_DEF) BRANCH_TABLE=$(LP_BRANCH_TABLE_FILE) check-branch-table check-branch-table-fails
	signoff run signoff/bfr.toml -D flow=$(patsubst $(CURDIR)/%,%,$(B))
	signoff run signoff/bfr_eco.toml -D eco=$(patsubst $(CURDIR)/%,%,$(E))
	signoff run signoff/bfr_1600.toml -D grade=$(GRADE_DEF)
	signoff run signoff/bfr_lp.toml -D lp=$(LP_DEF)

# ----------------------------------------------------------------------------
# Integration gates
# ----------------------------------------------------------------------------
# A constraint that matches nothing shows as a warning of the timer in the log
GATE_STAGE ?= route

route-gate: $(B)/$(GATE_STAGE).odb
	GATE_STAGE=$(GATE_STAGE) $(PNR) scripts/route_gate.tcl > $(B)/route_gate.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|OPEN|ROUTE)' $(B)/route_gate.log; \
	if grep -E 'STA-[0-9]+.*(not found|does nothing|there is no clock)' $(B)/route_gate.log; then \
	  echo "FAIL constraints: an SDC line matches nothing"; exit 1; fi; \
	test $$status -eq 0

early: $(B)/detail_place.odb
	signoff run signoff/bfr.toml -D flow=$(patsubst $(CURDIR)/%,%,$(B)) --early $(B)/detail_place.def --out build/signoff/early

function:
	signoff run signoff/bfr.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

model-test:
	cd model && $(PYTHON) -m unittest -q test_model

cases-check: cases
	git diff --exit-code --stat tests/cases

proof:
	cd formal && sby -f bfr_phase_acc.sby prove
	bash formal/check_faults.sh $(CURDIR)/build/formal_faults

image: $(B)/final/bfr.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(B)/final/bfr.def LAYOUT_PNG=$(CURDIR)/doc/layout.png \
	  openroad -no_init -exit scripts/layout_image.tcl > $(B)/image.log 2>&1

# The test command of the README. Four independent streams run side by
# side: the function checks of every configuration, the 1.0 layout with its
# checks and then its 1.1 ECO, the grade's layout and the low-power build's
# layout. The 1.1 ECO's synthesis runs beside the 1.0 layout, and its layout
# change beside the 1.0 checks once the 1.0 database stands. The grade and
# the low-power build take their SRAM clock branches from the committed
# tables, which make signoff checks against their trials. Each layout runs at
# the flow's pinned thread count, so that its results repeat.
CI_FUNCTION := model-test cases-check proof function eco-model-test eco-function grade-function lp-function
CI_RELEASE  := route-gate early check-floorplan check-floorplan-fails equivalence check-abstract \
               check-abstract-fails
CI_ECO      := eco-route-gate eco-equivalence
CI_GRADE    := grade-route-gate grade-early grade-check-floorplan grade-equivalence
CI_LP       := lp-route-gate lp-early lp-check-floorplan lp-equivalence

.PHONY: ci ci-sources ci-function ci-release ci-release-checks ci-eco ci-grade ci-lp

ci: ci-sources
	$(MAKE) --no-print-directory -j4 --output-sync=target ci-function ci-release ci-grade ci-lp

ci-sources: eco-src grade-src lp-src check-grade-sources check-grade-sources-fails check-lp-sources \
            check-lp-sources-fails

ci-function:
	@date +'%T ci-function start'
	$(MAKE) --no-print-directory -j1 $(CI_FUNCTION)
	@date +'%T ci-function end'

ci-release:
	@date +'%T ci-release start'
	$(MAKE) --no-print-directory -j2 final eco-synth
	$(MAKE) --no-print-directory -j2 ci-release-checks ci-eco
	@date +'%T ci-release end'

ci-release-checks:
	$(MAKE) --no-print-directory -j1 $(CI_RELEASE)

ci-eco:
	$(MAKE) --no-print-directory -j1 $(CI_ECO)

ci-grade:
	@date +'%T ci-grade start'
	$(MAKE) --no-print-directory -j1 GRADE_BRANCH_TABLE=$(BRANCH_TABLE) $(CI_GRADE)
	@date +'%T ci-grade end'

ci-lp:
	@date +'%T ci-lp start'
	$(MAKE) --no-print-directory -j1 LP_BRANCH_TABLE=$(LP_BRANCH_TABLE_FILE) $(CI_LP)
	@date +'%T ci-lp end'

equivalence: $(B)/final/bfr.def
	$(call run_equivalence,$(B)/final/bfr.v)

# Must fail: a copy of the final netlist with one gate on the APB read path
# turned into its complement
equivalence-fails: $(B)/final/bfr.def
	$(call run_equivalence_fails,$(B)/final/bfr.v)

# ----------------------------------------------------------------------------
# Release 1.1: functional ECO on the 1.0 database
# ----------------------------------------------------------------------------
# The sources of 1.0 stay as they are. The change is a set of patches in eco/,
# applied to a copy under the build folder.
ECO_BUILD   ?= $(CURDIR)/build/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-src

$(ECO_BUILD)/src.sig: FORCE
	$(call stamp,$(ECO_PATCHES) $(RTL_DEPS) $(wildcard tb/*.sv) $(wildcard model/*.py) $(wildcard tests/cases/*))

# Copy of the sources into folder 1 with the patches of list 2 applied in turn
define patched_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tb model tests $(1)/
	for patch in $(2); do \
	  patch -d $(1) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	  echo $$patch >> $(1)/applied.txt.new; \
	done
	mv $(1)/applied.txt.new $(1)/applied.txt
endef

$(ECO_SRC)/applied.txt: $(ECO_BUILD)/src.sig
	$(call patched_copy,$(ECO_SRC),$(ECO_PATCHES))

eco-src: $(ECO_SRC)/applied.txt

# A make of the ECO's folder as FLOW_BUILD leaves these rules out
ifeq ($(ECO_FOLDER),)

E       := $(ECO_BUILD)
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

# Later stages of the change run the 1.0 rules on the ECO's folder, whose
# final DEF the ECO stage writes
ECO_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(E) ECO_BUILD=$(E)

.PHONY: eco-synth eco eco-final eco-views eco-checks eco-equivalence eco-route-gate eco-function eco-signoff eco-image \
        eco-model-test

$(E)/synth.sig: $(ECO_SRC)/applied.txt FORCE
	$(call stamp,$(ECO_RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk tools/eco.mk)

$(E)/synth/bfr.v: $(E)/synth.sig
	@mkdir -p $(E)/synth
	$(ECO_SYNTH) $(E)/synth constraints/bfr_func.sdc $(ECO_RTL) > $(E)/synth/synth.log 2>&1 \
	  || (tail -20 $(E)/synth/synth.log; false)

eco-synth: $(E)/synth/bfr.v

# Target netlist: the new synthesis with the scan structure of the database
$(E)/target.sig: $(E)/synth/bfr.v $(B)/final/bfr.def FORCE
	$(call stamp,$(E)/synth/bfr.v $(B)/final/bfr.v scripts/eco_target.py)

$(E)/target.v: $(E)/target.sig
	$(PYTHON) scripts/eco_target.py --layout $(B)/final/bfr.v --synth $(E)/synth/bfr.v --out $@

# The change on the routed 1.0 database, to the final DEF and views
$(E)/functional.sig: $(E)/target.v FORCE
	$(call stamp,flow/eco_functional.tcl tools/eco_layout.tcl tools/eco.mk $(FLOW_COMMON) $(E)/target.v $(B)/final/bfr.def $(B)/scan_chains.txt)

$(E)/final/bfr.def: $(E)/functional.sig
	ECO_BUILD=$(E) OPT_ARGS='$(ECO_OPT_ARGS)' $(PNR) flow/eco_functional.tcl > $(E)/functional.log 2>&1 \
	  || (tail -20 $(E)/functional.log; false)
	@grep -E '^eco: (the new|round|setup)' $(E)/functional.log

eco: $(E)/final/bfr.def

eco-final: eco
	$(ECO_MAKE) final

eco-views: eco
	$(ECO_MAKE) views

eco-equivalence: eco
	$(ECO_MAKE) RTL_FILES="$(ECO_RTL)" equivalence

eco-route-gate: eco
	GATE_NAME=bfr_eco GATE_DRC=eco_drc.rpt $(ECO_MAKE) GATE_STAGE=final/bfr route-gate

eco-model-test: eco-src
	cd $(ECO_SRC)/model && $(PYTHON) -m unittest -q test_model

eco-function: eco-src
	signoff run signoff/bfr_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/eco_function

# Own checks on the ECO database. The bump feed points must be those of 1.0,
# since the change leaves the grid alone; the files differ only in the
# generator's line that names the DEF.
eco-checks: eco-views
	$(ECO_MAKE) CHECK_DIR=build/checks/eco BUMPS_FILE=$(E)/bfr.bumps.toml checks
	tail -n +2 $(E)/bfr.bumps.toml > $(E)/bumps_body.toml
	tail -n +2 signoff/bfr.bumps.toml | cmp - $(E)/bumps_body.toml
	$(PYTHON) scripts/check_floorplan.py $(E)/final/bfr.def

# The 1.1 layout for the README, and where the ECO's cells went
eco-image: eco
	$(ECO_MAKE) image
	$(PYTHON) scripts/eco_image.py --def $(E)/final/bfr.def --start $(B)/final/bfr.def --changes $(E)/changes.txt \
	  --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef --out doc/eco_layout.png

eco-signoff: eco-checks
	signoff run signoff/bfr_eco.toml -D eco=$(patsubst $(CURDIR)/%,%,$(E))

endif

# ----------------------------------------------------------------------------
# Release 1.2: the 1.6 GHz grade
# ----------------------------------------------------------------------------
# The 1.1 function at 625 ps, laid out anew on the outline, pins and upper
# grid of 1.0. The grade's RTL changes are patches in grade/, applied after
# those of eco/ to a copy under the build folder. A make of the grade's folder
# runs the 1.0 rules there, with the grade's settings and constraints.
GRADE_BUILD   ?= $(CURDIR)/build/grade
GRADE_SRC     := $(GRADE_BUILD)/src
GRADE_PATCHES := $(sort $(wildcard grade/*.patch))
GRADE_SDC     := constraints/bfr_1600_func.sdc

ifeq ($(FLOW_GRADE),)

G          := $(GRADE_BUILD)
GRADE_RTL  := $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(RTL_FILES))
GRADE_MAKE  = $(MAKE) --no-print-directory FLOW_BUILD=$(G) FLOW_GRADE=1600 FUNC_SDC=$(GRADE_SDC) \
              RTL_FILES="$(GRADE_RTL)" RTL_DEPS="$(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(RTL_DEPS))" \
              CLOCK_SDC=$(GRADE_SDC) CHECK_DIR=build/checks/grade BUMPS_FILE=$(G)/bfr.bumps.toml \
              OPT_ARGS='$(GRADE_OPT_ARGS)' SYNTH_SETUP_UNCERTAINTY=$(GRADE_SYNTH_UNCERTAINTY) \
              SRAM_BRANCH_TABLE=$(GRADE_BRANCH_TABLE)
GRADE_DEF   = $(patsubst $(CURDIR)/%,%,$(G))

# A branch table of an earlier trial builds the SRAM clock branches of the
# tree stage without the trial, to the same database. It is empty here, so
# that a plain make runs the trial; CI's grade stream names the committed one.
GRADE_BRANCH_TABLE ?=

# Clock skew and SRAM clock window of the grade, from the specification:
# each SRAM clock pin at least 2 ps inside the window of 20 to 50 ps
GRADE_CLOCK_LIMITS = SKEW_MOST=30 LEAD_LEAST=22 LEAD_MOST=48

.PHONY: grade-src grade-synth grade-place grade-route grade-final grade-views grade-checks \
        grade-equivalence grade-route-gate grade-early grade-function grade-signoff grade-image \
        check-dropin check-dropin-fails

$(G)/src.sig: FORCE
	$(call stamp,$(ECO_PATCHES) $(GRADE_PATCHES) $(RTL_DEPS) $(wildcard tb/*.sv) $(wildcard model/*.py) \
	  $(wildcard tests/cases/*))

$(GRADE_SRC)/applied.txt: $(G)/src.sig
	$(call patched_copy,$(GRADE_SRC),$(ECO_PATCHES) $(GRADE_PATCHES))

grade-src: $(GRADE_SRC)/applied.txt

grade-synth: grade-src
	$(GRADE_MAKE) synth

grade-place: grade-src
	$(GRADE_MAKE) place

grade-route: grade-src
	$(GRADE_MAKE) route

grade-final: grade-src
	$(GRADE_MAKE) final

grade-views: grade-src
	$(GRADE_MAKE) views

grade-equivalence: grade-src
	$(GRADE_MAKE) equivalence

# On the final database, whose last detailed route is the ECO stage's
grade-route-gate: grade-final
	GATE_NAME=bfr_1600 GATE_DRC=eco_drc.rpt $(GRADE_MAKE) GATE_STAGE=final/bfr route-gate

grade-check-floorplan: grade-src
	$(GRADE_MAKE) check-floorplan

grade-early: grade-place
	signoff run signoff/bfr_1600.toml -D grade=$(GRADE_DEF) --early $(G)/detail_place.def --out build/signoff/grade_early

grade-function: grade-src eco-src
	signoff run signoff/bfr_1600.toml --only lock,design,bench,coverage,mutants --out build/signoff/grade_function

grade-image: grade-final
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(G)/final/bfr.def LAYOUT_PNG=$(CURDIR)/doc/layout_1600.png \
	  openroad -no_init -exit scripts/layout_image.tcl > $(G)/image.log 2>&1

# A clock check miss that tb/pending lists under its key is reported as
# open. The grid's bump feed points must be those of 1.0, since the grade
# keeps its M8 and M9 straps; the files differ only in the generator's line.
grade-checks: grade-views
	$(GRADE_MAKE) scan-flush vt-mix bumps xreset
	$(GRADE_MAKE) $(GRADE_CLOCK_LIMITS) clock-check || \
	  { grep -q '^grade-clock-check ' tb/pending && echo "OPEN grade-clock-check: listed in tb/pending"; }
	tail -n +2 $(G)/bfr.bumps.toml > $(G)/bumps_body.toml
	tail -n +2 signoff/bfr.bumps.toml | cmp - $(G)/bumps_body.toml
	$(PYTHON) scripts/check_floorplan.py --grade flow/grade_1600.tcl $(G)/final/bfr.def

grade-signoff: grade-checks eco-src
	signoff run signoff/bfr_1600.toml -D grade=$(GRADE_DEF)

endif

# ----------------------------------------------------------------------------
# Release 1.3: the low-power build
# ----------------------------------------------------------------------------
# The 1.1 function at 690 ps with each SRAM clocked through a gate of its own
# and gated register groups, laid out anew on the outline, pins and upper grid
# of 1.0. Its RTL changes are patches in lowpower/, applied after those of
# eco/ to a copy under the build folder. A make of its folder runs the 1.0
# rules there, with its own settings.
LP_BUILD   ?= $(CURDIR)/build/lp
LP_SRC     := $(LP_BUILD)/src
LP_PATCHES := $(sort $(wildcard lowpower/*.patch))

ifeq ($(FLOW_GRADE),)

L       := $(LP_BUILD)
LP_RTL  := $(patsubst rtl/%,$(LP_SRC)/rtl/%,$(RTL_FILES))
LP_MAKE  = $(MAKE) --no-print-directory FLOW_BUILD=$(L) FLOW_GRADE=lp \
           RTL_FILES="$(LP_RTL)" RTL_DEPS="$(patsubst rtl/%,$(LP_SRC)/rtl/%,$(RTL_DEPS))" \
           CHECK_DIR=build/checks/lp BUMPS_FILE=$(L)/bfr.bumps.toml SRAM_BRANCH_TABLE=$(LP_BRANCH_TABLE)
LP_DEF   = $(patsubst $(CURDIR)/%,%,$(L))

# As for the grade, a plain make runs the branch trial and CI names the
# committed table
LP_BRANCH_TABLE      ?=
LP_BRANCH_TABLE_FILE := flow/sram_branches_lp.txt

# Clock skew and SRAM clock window of 1.0, each SRAM clock pin at least 2 ps
# inside the window and driven through its own gate
LP_CLOCK_LIMITS = SKEW_MOST=35 LEAD_LEAST=22 LEAD_MOST=48 SRAM_GATES=1

.PHONY: lp-src lp-synth lp-place lp-cts lp-route lp-final lp-views lp-checks lp-equivalence lp-route-gate \
        lp-early lp-function lp-signoff lp-image lp-check-floorplan lp-dropin lp-clock-check-fails

$(L)/src.sig: FORCE
	$(call stamp,$(ECO_PATCHES) $(LP_PATCHES) $(RTL_DEPS) $(wildcard tb/*.sv) $(wildcard model/*.py) \
	  $(wildcard tests/cases/*))

$(LP_SRC)/applied.txt: $(L)/src.sig
	$(call patched_copy,$(LP_SRC),$(ECO_PATCHES) $(LP_PATCHES))

lp-src: $(LP_SRC)/applied.txt

lp-synth: lp-src
	$(LP_MAKE) synth

lp-place: lp-src
	$(LP_MAKE) place

lp-cts: lp-src
	$(LP_MAKE) cts

lp-route: lp-src
	$(LP_MAKE) route

lp-final: lp-src
	$(LP_MAKE) final

lp-views: lp-src
	$(LP_MAKE) views

lp-equivalence: lp-src
	$(LP_MAKE) equivalence

lp-route-gate: lp-final
	GATE_NAME=bfr_lp GATE_DRC=eco_drc.rpt $(LP_MAKE) GATE_STAGE=final/bfr route-gate

lp-check-floorplan: lp-src
	$(LP_MAKE) check-floorplan

lp-early: lp-place
	signoff run signoff/bfr_lp.toml -D lp=$(LP_DEF) --early $(L)/detail_place.def --out build/signoff/lp_early

lp-function: lp-src eco-src
	signoff run signoff/bfr_lp.toml --only lock,design,bench,coverage,mutants --out build/signoff/lp_function

lp-image: lp-final
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(L)/final/bfr.def LAYOUT_PNG=$(CURDIR)/doc/layout_lp.png \
	  openroad -no_init -exit scripts/layout_image.tcl > $(L)/image.log 2>&1

lp-dropin: lp-views
	$(MAKE) --no-print-directory GRADE_DIR=$(LP_DEF) CHECK_DIR=build/checks/lp check-dropin check-dropin-fails

# The first SRAM's clock pin moves from its gate's output onto the gate's
# clock input, as a tree stage that hangs the macro pins would leave it. In
# a second copy the first capture register gate takes its test enable from
# the SRAM gates' tie, as synthesis' own gates would.
lp-clock-check-fails: lp-final
	mkdir -p build/checks/lp/clock_gate_broken
	perl -0pe 'if (s/\(\s*(\S+)\s+clk\s*\)//) { my $$pin = $$1; s/(\(\s*\S+u_sram\.u_clock_gate\.u_icg\s+CLK\s*\))/$$1 ( $$pin clk )/ }' \
	  $(L)/final/bfr.def > build/checks/lp/clock_gate_broken/bfr.def
	$(call expect_failure,LAYOUT=build/checks/lp/clock_gate_broken/bfr.def SPEF=$(L)/final/bfr.spef \
	  SDC=constraints/bfr_func.sdc CORNER=ss SRAM_GATES=1 PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_SHELL) \
	  scripts/clock_check.tcl,build/checks/lp/clock_gate_broken/check.log,^FAIL SRAM .*not driven by a clock gate)
	perl -0pe 'if (s/\(\s*(\S+u_capture_gate\.u_icg)\s+SE\s*\)//) { my $$gate = $$1; s/(\(\s*\S+u_sram\.u_clock_gate\.u_icg\s+SE\s*\))/$$1 ( $$gate SE )/ }' \
	  $(L)/final/bfr.def > build/checks/lp/clock_gate_broken/tied.def
	$(call expect_failure,LAYOUT=build/checks/lp/clock_gate_broken/tied.def SPEF=$(L)/final/bfr.spef \
	  SDC=constraints/bfr_func.sdc CORNER=ss SRAM_GATES=1 PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_SHELL) \
	  scripts/clock_check.tcl,build/checks/lp/clock_gate_broken/tied.log,^FAIL register clock gate .*not scan_en)

# The grid's bump feed points must be those of 1.0, since the release keeps
# its M8 and M9 straps; the files differ only in the generator's line
lp-checks: lp-views
	$(LP_MAKE) scan-flush vt-mix bumps xreset scan-sram scan-sram-selftest
	$(LP_MAKE) $(LP_CLOCK_LIMITS) clock-check
	$(MAKE) --no-print-directory lp-clock-check-fails lp-dropin
	tail -n +2 $(L)/bfr.bumps.toml > $(L)/bumps_body.toml
	tail -n +2 signoff/bfr.bumps.toml | cmp - $(L)/bumps_body.toml
	$(PYTHON) scripts/check_floorplan.py --grade flow/grade_lp.tcl $(L)/final/bfr.def

lp-signoff: lp-checks eco-src
	signoff run signoff/bfr_lp.toml -D lp=$(LP_DEF)

endif

# No protocol model: the block's crossings are synchronizers and a handshake
model:
	@echo "no protocol model in this design"

clean:
	rm -rf $(B)

FORCE:
