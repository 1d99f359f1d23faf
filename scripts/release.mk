# ----------------------------------------------------------------------------
# release.mk  Release digests and grade drop-in checks, with self-tests
# ----------------------------------------------------------------------------

# Including this file leaves the default goal as it was
release_default_goal := $(.DEFAULT_GOAL)

ifeq ($(origin expect_failure),undefined)
$(error scripts/release.mk needs scripts/checks.mk included before it)
endif

FLOW_FINAL      ?= build/flow/final
FLOW_VIEWS      ?= build/flow/views
ECO_FINAL       ?= build/eco/final
GRADE_DIR       ?= build/grade
GRADE_LEF       ?= $(GRADE_DIR)/views/bfr.lef
GRADE_FINAL_DEF ?= $(GRADE_DIR)/final/bfr.def
RELEASE_DIGESTS ?= runs/release_digests.txt
GRADE_FINAL     ?= $(GRADE_DIR)/final
LP_FINAL        ?= build/lp/final
RELEASES         = --release 1.0=$(FLOW_FINAL) --release 1.1=$(ECO_FINAL) --release 1.2=$(GRADE_FINAL) \
                   --release 1.3=$(LP_FINAL)

.PHONY: release-digests-record check-releases check-releases-fails
.PHONY: check-dropin check-dropin-fails check-grade-sources check-grade-sources-fails
.PHONY: check-lp-sources check-lp-sources-fails

# ----------------------------------------------------------------------------
# Release digests
# ----------------------------------------------------------------------------
release-digests-record:
	@test -n "$(RELEASE_COMMIT)" || { echo "FAIL $@: give the rebuilt commit as RELEASE_COMMIT=..."; exit 1; }
	python3 scripts/release_digest.py record --table $(RELEASE_DIGESTS) $(RELEASES) \
	  --source-commit $(RELEASE_COMMIT) --command 'make $@'

check-releases:
	python3 scripts/release_digest.py compare --table $(RELEASE_DIGESTS) $(RELEASES)

# The first placed logic cell of 1.0 moves one site (54 nm) east
check-releases-fails:
	$(call require,$(RELEASE_DIGESTS))
	$(call require,$(FLOW_FINAL)/bfr.def)
	mkdir -p $(CHECK_DIR)/releases_broken
	perl -pe 'if (!$$moved && !/FILLER|TAPCELL|DECAP/ && s/(\+ PLACED \( )(\d+)/$$1 . ($$2 + 54)/e) { $$moved = 1 }' \
	  $(FLOW_FINAL)/bfr.def > $(CHECK_DIR)/releases_broken/bfr.def
	$(call expect_failure,python3 scripts/release_digest.py compare --table $(RELEASE_DIGESTS) $(RELEASES) \
	  --replace 1.0:def=$(CHECK_DIR)/releases_broken/bfr.def,$(CHECK_DIR)/releases_broken/check.log,^FAIL 1.0 def)

# ----------------------------------------------------------------------------
# Grade drop-in on 1.0
# ----------------------------------------------------------------------------
check-dropin:
	python3 scripts/check_dropin.py --lef $(GRADE_LEF) --reference-lef $(FLOW_VIEWS)/bfr.lef \
	  --def $(GRADE_FINAL_DEF) --reference-def $(FLOW_FINAL)/bfr.def

# The first signal pin of the grade's abstract moves 144 nm east
check-dropin-fails:
	$(call require,$(GRADE_LEF))
	mkdir -p $(CHECK_DIR)/dropin_broken
	perl -pe '$$signal ||= /^\s+USE SIGNAL/; $$signal && !$$moved && s/^(\s+RECT\s+)(\S+)(\s+\S+\s+)(\S+)/$$1 . ($$2 + 0.144) . $$3 . ($$4 + 0.144)/e && ($$moved = 1)' \
	  $(GRADE_LEF) > $(CHECK_DIR)/dropin_broken/bfr.lef
	$(call expect_failure,python3 scripts/check_dropin.py --lef $(CHECK_DIR)/dropin_broken/bfr.lef \
	  --reference-lef $(FLOW_VIEWS)/bfr.lef --def $(GRADE_FINAL_DEF) --reference-def $(FLOW_FINAL)/bfr.def,\
	  $(CHECK_DIR)/dropin_broken/check.log,^FAIL pins)

# ----------------------------------------------------------------------------
# Grade sources against 1.1
# ----------------------------------------------------------------------------
GRADE_SOURCES = --release eco/design.json --patches grade --rtl $(GRADE_DIR)/src/rtl

check-grade-sources:
	python3 scripts/check_grade_sources.py --grade grade/design.json $(GRADE_SOURCES)

# The first bench run leaves the grade's description
check-grade-sources-fails:
	$(call require,grade/design.json)
	mkdir -p $(CHECK_DIR)/grade_sources_broken
	perl -ne 'if (!$$cut && /^\s*"\+test=/) { $$cut = 1; next } print' \
	  grade/design.json > $(CHECK_DIR)/grade_sources_broken/design.json
	$(call expect_failure,python3 scripts/check_grade_sources.py --grade $(CHECK_DIR)/grade_sources_broken/design.json \
	  $(GRADE_SOURCES),$(CHECK_DIR)/grade_sources_broken/check.log,^FAIL bench plusargs)

# ----------------------------------------------------------------------------
# Low-power build's sources against 1.1
# ----------------------------------------------------------------------------
LP_DIR     ?= build/lp
LP_SOURCES  = --release eco/design.json --patches lowpower --rtl $(LP_DIR)/src/rtl

check-lp-sources:
	python3 scripts/check_grade_sources.py --grade lowpower/design.json $(LP_SOURCES)

# The first bench run leaves the low-power build's description
check-lp-sources-fails:
	$(call require,lowpower/design.json)
	mkdir -p $(CHECK_DIR)/lp_sources_broken
	perl -ne 'if (!$$cut && /^\s*"\+test=/) { $$cut = 1; next } print' \
	  lowpower/design.json > $(CHECK_DIR)/lp_sources_broken/design.json
	$(call expect_failure,python3 scripts/check_grade_sources.py --grade $(CHECK_DIR)/lp_sources_broken/design.json \
	  $(LP_SOURCES),$(CHECK_DIR)/lp_sources_broken/check.log,^FAIL bench plusargs)

.DEFAULT_GOAL := $(release_default_goal)
