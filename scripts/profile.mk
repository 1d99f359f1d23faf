# ----------------------------------------------------------------------------
# profile.mk  Activity profile of release 1.1 on the workload
# ----------------------------------------------------------------------------

# Including this file leaves the default goal as it was
profile_default_goal := $(.DEFAULT_GOAL)

ifeq ($(origin expect_failure),undefined)
$(error scripts/profile.mk needs scripts/checks.mk included before it)
endif

PROFILE_DIR     ?= build/profile
PROFILE_THREADS ?= 2
PROFILE_MODELS   = $(addprefix $(ECO_SRC)/rtl/models/,fakeram_256x64.sv fakeram_256x128.sv ICGx1_ASAP7_75t_R.sv)
PROFILE          = $(PYTHON) scripts/activity_profile.py --design eco/design.json \
                   $(addprefix --model ,$(PROFILE_MODELS)) --threads $(PROFILE_THREADS)

.PHONY: activity-profile activity-profile-fails

activity-profile: eco-src
	$(PROFILE) --work $(PROFILE_DIR) --verilate '$(PROFILE_VERILATE)'

# The dump of the last profile loses the scope of the first report buffer macro
activity-profile-fails: eco-src
	$(call require,$(PROFILE_DIR)/activity.vcd)
	$(call require,$(PROFILE_DIR)/bench.log)
	mkdir -p $(PROFILE_DIR)_broken
	perl -pe 'if (!$$done && s/^\$$scope module u_macro \$$end/\$$scope module u_removed \$$end/) { $$done = 1 }' \
	  $(PROFILE_DIR)/activity.vcd > $(PROFILE_DIR)_broken/activity.vcd
	$(call expect_failure,$(PROFILE) --work $(PROFILE_DIR)_broken --vcd $(PROFILE_DIR)_broken/activity.vcd \
	  --bench-log $(PROFILE_DIR)/bench.log,$(PROFILE_DIR)_broken/check.log,^FAIL activity profile: macro u_rbuf)

.DEFAULT_GOAL := $(profile_default_goal)
