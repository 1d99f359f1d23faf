# ----------------------------------------------------------------------------
# branch_table.mk  SRAM clock branch table of a grade, with self-test
# ----------------------------------------------------------------------------

# Including this file leaves the default goal as it was
branch_default_goal := $(.DEFAULT_GOAL)

ifeq ($(origin expect_failure),undefined)
$(error scripts/branch_table.mk needs scripts/checks.mk included before it)
endif

# The committed table, and the one that the tree stage's trial wrote in the
# grade's build folder. A later grade names its own pair of files.
GRADE_DIR    ?= build/grade
BRANCH_TABLE ?= flow/sram_branches_1600.txt
BRANCH_TRIAL ?= $(GRADE_DIR)/sram_branches.txt

.PHONY: check-branch-table check-branch-table-fails branch-table-record

check-branch-table:
	python3 scripts/check_branch_table.py --trial $(BRANCH_TRIAL) --table $(BRANCH_TABLE)

# Pair 0 of the committed table takes one relay more
check-branch-table-fails:
	$(call require,$(BRANCH_TABLE))
	$(call require,$(BRANCH_TRIAL))
	mkdir -p $(CHECK_DIR)/branch_table_broken
	perl -pe 'if (!$$changed && s/^(0\s+\d+\s+)(\d+)/$$1 . ($$2 + 1)/e) { $$changed = 1 }' \
	  $(BRANCH_TABLE) > $(CHECK_DIR)/branch_table_broken/table.txt
	$(call expect_failure,python3 scripts/check_branch_table.py --trial $(BRANCH_TRIAL) \
	  --table $(CHECK_DIR)/branch_table_broken/table.txt,$(CHECK_DIR)/branch_table_broken/check.log,^FAIL pair 0 relays)

# The trial's table becomes the committed one, after a trial-mode build
branch-table-record:
	$(call require,$(BRANCH_TRIAL))
	cp $(BRANCH_TRIAL) $(BRANCH_TABLE)

.DEFAULT_GOAL := $(branch_default_goal)
