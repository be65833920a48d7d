# Project checks and continuous integration, included by the Makefile

SIGNOFF_OUT := $(BUILD)/so
LEVEL_LEFS = $(TECH_LEF) $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(wildcard $(BUILD)/exu_slice/3_place.lef $(BUILD)/exu_shuffle/3_place.lef)

# Checks of sign-off that need only the sources, at every level
FUNCTION_CHECKS := lock,design,bench

.PHONY: ci ci-lock ci-function ci-early ci-targets targets-%
ci: ci-lock ci-function ci-flow eqcheck-slice ci-early ci-targets

ci-lock:
	signoff lock

ci-function:
	signoff run signoff/exu_slice.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/ci_exu_slice
	signoff run signoff/exu_shuffle.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/ci_exu_shuffle
	signoff run signoff/cabrera_exu.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/ci_cabrera_exu

# Constraints and taps before routing: the lane slice on its placed DEF, the others on their netlists
ci-early: $(BUILD)/exu_slice/3_place.def $(BUILD)/exu_shuffle/1_synth.v $(BUILD)/cabrera_exu/1_synth.v
	signoff run signoff/exu_slice.toml --early $(BUILD)/exu_slice/3_place.def --out $(SIGNOFF_OUT)/ci_early_exu_slice
	signoff run signoff/exu_shuffle.toml --early $(BUILD)/exu_shuffle/1_synth.v --out $(SIGNOFF_OUT)/ci_early_exu_shuffle
	signoff run signoff/cabrera_exu.toml --early $(BUILD)/cabrera_exu/1_synth.v --out $(SIGNOFF_OUT)/ci_early_cabrera_exu

# Floorplan and scan targets of the placed lane slice and the flow's settings
ci-targets: targets-exu_slice

targets-%: $(BUILD)/%/2_floorplan.def $(BUILD)/%/3_place.def
	LEVEL=$* STAGE=floorplan DEF=$(BUILD)/$*/2_floorplan.def LEFS="$(LEVEL_LEFS)" \
	  openroad -no_splash -exit checks/floorplan_targets.tcl > $(BUILD)/$*/reports/targets_floorplan.log 2>&1 \
	  || { grep -E "^(PASS|FAIL|TARGETS)" $(BUILD)/$*/reports/targets_floorplan.log; exit 1; }
	@grep -E "^(PASS|FAIL|TARGETS)" $(BUILD)/$*/reports/targets_floorplan.log
	LEVEL=$* STAGE=place DEF=$(BUILD)/$*/3_place.def LEFS="$(LEVEL_LEFS)" \
	  openroad -no_splash -exit checks/floorplan_targets.tcl > $(BUILD)/$*/reports/targets_place.log 2>&1 \
	  || { grep -E "^(PASS|FAIL|TARGETS)" $(BUILD)/$*/reports/targets_place.log; exit 1; }
	@grep -E "^(PASS|FAIL|TARGETS)" $(BUILD)/$*/reports/targets_place.log
