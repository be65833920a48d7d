# Project checks and continuous integration, included by the Makefile

SIGNOFF_OUT := $(BUILD)/so
# The top reads its partitions by their abstracts
LEVEL_LEFS = $(TECH_LEF) $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(if $(filter cabrera_exu,$*),$(BUILD)/exu_slice/exu_slice.lef $(BUILD)/exu_shuffle/exu_shuffle.lef)

# Checks of sign-off that need only the sources, at every level
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci ci-lock ci-function ci-early ci-targets targets-%
ci: ci-lock ci-function bench-shuffle-latency bench-bound ci-final ci-eco1 ci-flow equivalence-slice ci-early ci-targets

ci-lock:
	signoff lock

ci-function:
	signoff run signoff/exu_slice.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/ci_exu_slice
	signoff run signoff/exu_shuffle.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/ci_exu_shuffle
	signoff run signoff/cabrera_exu.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/ci_cabrera_exu

# The final revision: the patches applied to a copy, its bench in the sign-off command at both
# changed levels, every run with the bound checkers, and the compacted issue interval
.PHONY: ci-final
ci-final: final-src
	signoff run signoff/exu_slice_final.toml --only design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_exu_slice_final
	signoff run signoff/cabrera_exu_final.toml --only design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_cabrera_exu_final
	$(MAKE) final-bench compact-interval

# ECO 1: its patches on the final revision's copy, its bench in the sign-off command and every run
# with the bound checkers
.PHONY: ci-eco1
ci-eco1: eco1-src
	signoff run signoff/cabrera_exu_eco1.toml --only design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_cabrera_exu_eco1
	$(MAKE) eco1-bench

# Constraints and taps before routing: the lane slice on its placed DEF, the others on their netlists
ci-early: $(BUILD)/exu_slice/3_place.def $(BUILD)/exu_shuffle/1_synth.v $(BUILD)/cabrera_exu/1_synth.v
	signoff run signoff/exu_slice.toml --early $(BUILD)/exu_slice/3_place.def --out $(SIGNOFF_OUT)/ci_early_exu_slice
	signoff run signoff/exu_shuffle.toml --early $(BUILD)/exu_shuffle/1_synth.v --out $(SIGNOFF_OUT)/ci_early_exu_shuffle
	signoff run signoff/cabrera_exu.toml --early $(BUILD)/cabrera_exu/1_synth.v --out $(SIGNOFF_OUT)/ci_early_cabrera_exu

# Floorplan and scan targets of the placed lane slice and the flow's settings
ci-targets: targets-exu_slice

targets-%: $(BUILD)/%/2_floorplan.def $(BUILD)/%/3_place.def
	$(MAKE) check-targets-$*

# The same check on the DEFs as they stand, without building them
check-targets-%:
	LEVEL=$* STAGE=floorplan DEF=$(BUILD)/$*/2_floorplan.def LEFS="$(LEVEL_LEFS)" \
	  openroad -no_splash -exit checks/floorplan_targets.tcl > $(BUILD)/$*/reports/targets_floorplan.log 2>&1 \
	  || { grep -E "^(PASS|FAIL|TARGETS)" $(BUILD)/$*/reports/targets_floorplan.log; exit 1; }
	@grep -E "^(PASS|FAIL|TARGETS)" $(BUILD)/$*/reports/targets_floorplan.log
	LEVEL=$* STAGE=place DEF=$(BUILD)/$*/3_place.def LEFS="$(LEVEL_LEFS)" \
	  openroad -no_splash -exit checks/floorplan_targets.tcl > $(BUILD)/$*/reports/targets_place.log 2>&1 \
	  || { grep -E "^(PASS|FAIL|TARGETS)" $(BUILD)/$*/reports/targets_place.log; exit 1; }
	@grep -E "^(PASS|FAIL|TARGETS)" $(BUILD)/$*/reports/targets_place.log

# Checks beyond sign-off, on the latest netlist or layout of each level
CHECKS_OUT := $(BUILD)/checks
FAULTS_OUT := $(CHECKS_OUT)/faults
MACRO_MODELS := model/cells/fakeregfile_128x64.sv

# A scan netlist is the final one, or the placed one before routing; a missing file fails the check.
scan_netlist = $(firstword $(wildcard $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/3_place.v) $(BUILD)/$(1)/6_final.v)

# A chatty tool's log is kept, and only its PASS and FAIL lines are shown, or the log's end if
# it has none: $(call quiet,COMMAND,LOG)
define quiet
	@mkdir -p $(dir $(2))
	@$(1) > $(2) 2>&1; status=$$?; grep -E "^(PASS|FAIL|TARGETS)" $(2) || { tail -5 $(2); status=1; }; exit $$status
endef

# Planted faults: each check must fail on its bad input, for the reason planted
# $(call expect_failure,NAME,COMMAND,PATTERN) passes only if COMMAND fails with a line matching PATTERN.
define expect_failure
	@mkdir -p $(FAULTS_OUT)
	@if $(2) > $(FAULTS_OUT)/$(1).log 2>&1; then echo "FAIL fault/$(1): the check passed"; exit 1; fi
	@grep -q -E '$(3)' $(FAULTS_OUT)/$(1).log \
	  || { echo "FAIL fault/$(1): the check failed for another reason"; tail -5 $(FAULTS_OUT)/$(1).log; exit 1; }
	@echo "PASS fault/$(1): $$(grep -m1 -E '$(3)' $(FAULTS_OUT)/$(1).log)"
endef

# A fault's copy of its input, made afresh on every run: $(call fault_copy,NAME,SOURCE,COPY)
define fault_copy
	@rm -rf $(FAULTS_OUT)/$(1) && mkdir -p $(FAULTS_OUT)/$(1)
	@cp -r $(2) $(FAULTS_OUT)/$(1)/$(3)
endef

# Every check, and every planted fault, runs to the end, each at every level; the target fails if
# any of them failed.
CHECK_TARGETS := scan-shift reset-x vt-share targets-final flat-timing ir-budget
FAULT_TARGETS := fault-scan-crossed fault-scan-broken fault-reset-credit fault-reset-gate fault-vt-share \
  fault-keepout-wire fault-outline fault-flat-timing fault-flat-timing-view fault-ir-budget
.PHONY: checks checks-faults
checks:
	@failed=""; \
	for target in $(CHECK_TARGETS); do $(MAKE) -k --no-print-directory $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "CHECKS FAIL:$$failed"; exit 1; fi; echo "CHECKS PASS"

checks-faults:
	@failed=""; \
	for target in $(FAULT_TARGETS); do $(MAKE) -k --no-print-directory $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "FAULTS FAIL:$$failed"; exit 1; fi; echo "FAULTS PASS"

# Scan shift through every chain; the top runs with its partitions' netlists under it
SCAN_NETLISTS_exu_slice = $(call scan_netlist,exu_slice)
SCAN_NETLISTS_exu_shuffle = $(call scan_netlist,exu_shuffle)
SCAN_NETLISTS_cabrera_exu = $(call scan_netlist,cabrera_exu) $(call scan_netlist,exu_slice) $(call scan_netlist,exu_shuffle)
scan_shift = LEVEL=$(1) TOP=$(1) NETLISTS="$(2)" MACRO_MODELS="$(MACRO_MODELS)" WORK=$(3) REPORT=$(4) \
  SIMULATE="$(call SIM_GATES,$(3)/files.f,scan_shift_tb)" tclsh checks/scan_shift.tcl

SCAN_TARGETS := $(addprefix scan-shift-,$(LEVELS))
.PHONY: scan-shift $(SCAN_TARGETS) fault-scan-crossed fault-scan-broken
scan-shift: $(SCAN_TARGETS)
$(SCAN_TARGETS): scan-shift-%:
	@$(call scan_shift,$*,$(SCAN_NETLISTS_$*),$(CHECKS_OUT)/scan_shift/$*,$(BUILD)/$*/reports/scan_shift.rpt)

fault-scan-crossed:
	$(call fault_copy,scan_crossed,$(call scan_netlist,exu_slice),exu_slice.v)
	@sh tests/faults/scan_crossed.sh $(FAULTS_OUT)/scan_crossed/exu_slice.v
	$(call expect_failure,scan_crossed,$(call scan_shift,exu_slice,$(FAULTS_OUT)/scan_crossed/exu_slice.v,$(FAULTS_OUT)/scan_crossed,$(FAULTS_OUT)/scan_crossed/scan_shift.rpt),^FAIL scan/exu_slice/chain0 .*crossed: carries scan_in\[1\])

fault-scan-broken:
	$(call fault_copy,scan_broken,$(call scan_netlist,exu_slice),exu_slice.v)
	@sh tests/faults/scan_broken.sh $(FAULTS_OUT)/scan_broken/exu_slice.v
	$(call expect_failure,scan_broken,$(call scan_shift,exu_slice,$(FAULTS_OUT)/scan_broken/exu_slice.v,$(FAULTS_OUT)/scan_broken,$(FAULTS_OUT)/scan_broken/scan_shift.rpt),^FAIL scan/exu_slice/chain3 .*no walking one)

# Reset from an unknown state, on the whole RTL and on the lane slice's netlist
# Only the netlist shows a clock gate that reset leaves shut: at RTL an unknown enable gives unknown
# clock edges, which the simulator takes as rising edges.
RTL_MODELS := model/cells/fakeregfile_128x64.sv model/cells/ICGx1_ASAP7_75t_R.sv model/cells/DFFASRHQNx1_ASAP7_75t_R.sv
reset_x_rtl = LEVEL=$(1) SOURCES="$(2) $(RTL_MODELS) checks/reset_x_tb.sv" WORK=$(3) REPORT=$(4) \
  SIMULATE="$(call SIM_RUN,$(3)/files.f,reset_x_tb)" tclsh checks/reset_x.tcl
reset_x_gates = LEVEL=$(1) NETLISTS="$(2)" MACRO_MODELS="$(MACRO_MODELS)" SOURCES=checks/reset_x_slice_tb.sv \
  WORK=$(3) REPORT=$(4) SIMULATE="$(call SIM_GATES,$(3)/files.f,reset_x_slice_tb)" tclsh checks/reset_x.tcl

.PHONY: reset-x reset-x-rtl reset-x-exu_slice fault-reset-credit fault-reset-gate
reset-x: reset-x-rtl reset-x-exu_slice
reset-x-rtl:
	@$(call reset_x_rtl,cabrera_exu,$(RTL_cabrera_exu),$(CHECKS_OUT)/reset_x/rtl,$(BUILD)/cabrera_exu/reports/reset_x_rtl.rpt)
reset-x-exu_slice:
	@$(call reset_x_gates,exu_slice,$(call scan_netlist,exu_slice),$(CHECKS_OUT)/reset_x/exu_slice,$(BUILD)/exu_slice/reports/reset_x.rpt)

fault-reset-credit:
	$(call fault_copy,reset_credit,rtl,rtl)
	@sh tests/faults/credit_reset.sh $(FAULTS_OUT)/reset_credit
	$(call expect_failure,reset_credit,$(call reset_x_rtl,cabrera_exu,$(addprefix $(FAULTS_OUT)/reset_credit/,$(RTL_cabrera_exu)),$(FAULTS_OUT)/reset_credit,$(FAULTS_OUT)/reset_credit/reset_x.rpt),^FAIL reset/cabrera_exu/ld_ret_ready .*unknown)

fault-reset-gate:
	$(call fault_copy,reset_gate,$(call scan_netlist,exu_slice),exu_slice.v)
	@sh tests/faults/gate_shut_in_reset.sh $(FAULTS_OUT)/reset_gate/exu_slice.v
	$(call expect_failure,reset_gate,$(call reset_x_gates,exu_slice,$(FAULTS_OUT)/reset_gate/exu_slice.v,$(FAULTS_OUT)/reset_gate,$(FAULTS_OUT)/reset_gate/reset_x.rpt),^FAIL reset/exu_slice/shf_src_valid .*unknown)

# SLVT share of each level's own cells
latest_netlist = $(firstword $(wildcard $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/3_place.v $(BUILD)/$(1)/1_synth.v) \
  $(BUILD)/$(1)/6_final.v)
vt_share = LEVEL=$(1) NETLIST=$(2) REPORT=$(3) tclsh checks/vt_share.tcl

VT_TARGETS := $(addprefix vt-share-,$(LEVELS))
.PHONY: vt-share $(VT_TARGETS) fault-vt-share
vt-share: $(VT_TARGETS)
$(VT_TARGETS): vt-share-%:
	@$(call vt_share,$*,$(call latest_netlist,$*),$(BUILD)/$*/reports/vt_share.rpt)

fault-vt-share:
	$(call fault_copy,vt_share,$(call latest_netlist,exu_slice),exu_slice.v)
	@sh tests/faults/slvt_swap.sh $(FAULTS_OUT)/vt_share/exu_slice.v
	$(call expect_failure,vt_share,$(call vt_share,exu_slice,$(FAULTS_OUT)/vt_share/exu_slice.v,$(FAULTS_OUT)/vt_share/vt_share.rpt),^FAIL vt_share/exu_slice .*SLVT)

# Floorplan targets on each routed level, keep-out wires included
# The partitions come in as their abstracts, whose LEF libraries have names of their own.
FINAL_LEFS = $(TECH_LEF) $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(BUILD)/exu_slice/exu_slice.lef $(BUILD)/exu_shuffle/exu_shuffle.lef
latest_def = $(firstword $(wildcard $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/3_place.def) $(BUILD)/$(1)/6_final.def)
# A revision with abstracts of its own passes its LEFs as a third argument.
final_targets = LEVEL=$(1) STAGE=final DEF=$(2) LEFS="$(or $(3),$(FINAL_LEFS))" openroad -no_splash -exit checks/floorplan_targets.tcl

FINAL_TARGETS := $(addprefix targets-final-,$(LEVELS))
.PHONY: targets-final $(FINAL_TARGETS) fault-keepout-wire fault-outline
targets-final: $(FINAL_TARGETS)
$(FINAL_TARGETS): targets-final-%:
	$(call quiet,$(call final_targets,$*,$(BUILD)/$*/6_final.def),$(BUILD)/$*/reports/targets_final.log)

fault-keepout-wire:
	$(call fault_copy,keepout_wire,$(call latest_def,cabrera_exu),cabrera_exu.def)
	@sh tests/faults/keepout_wire.sh $(FAULTS_OUT)/keepout_wire/cabrera_exu.def
	$(call expect_failure,keepout_wire,$(call final_targets,cabrera_exu,$(FAULTS_OUT)/keepout_wire/cabrera_exu.def),^FAIL keepout/wires +1 nets)

fault-outline:
	$(call fault_copy,outline,$(call latest_def,exu_shuffle),exu_shuffle.def)
	@sh tests/faults/grow_outline.sh $(FAULTS_OUT)/outline/exu_shuffle.def
	$(call expect_failure,outline,$(call final_targets,exu_shuffle,$(FAULTS_OUT)/outline/exu_shuffle.def),^FAIL outline/frozen_die)

# Flat timing of the routed hierarchy in each mode
# ASAP7 has one set of wire values, so the flow's extraction serves both corners. A sign-off run's
# parasitics can stand in: make flat-timing SPEF_exu_slice=build/so/RUN/parasitics/SS.spef
MACRO_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
SPEF_cabrera_exu ?= $(BUILD)/cabrera_exu/6_final.spef
SPEF_exu_slice ?= $(BUILD)/exu_slice/6_final.spef
SPEF_exu_shuffle ?= $(BUILD)/exu_shuffle/6_final.spef
FLAT_PARTITIONS = $(foreach index,0 1 2 3,u_slice$(index) $(BUILD)/exu_slice/6_final.v $(SPEF_exu_slice)) \
  u_shuffle $(BUILD)/exu_shuffle/6_final.v $(SPEF_exu_shuffle)
FLAT_VIEWS = $(foreach corner,slow fast,$(foreach level,$(PARTITIONS),$(corner) $(BUILD)/$(level)/$(level)_$(corner).lib))
flat_timing = MODE=$(1) SDC=$(2) TOP=$(3) TOP_NETLIST=$(4) TOP_SPEF=$(5) PARTITIONS="$(6)" REPORT=$(7) VIEWS="$(8)" \
  MACRO_LIBS=$(MACRO_LIB) $(PNR) checks/flat_timing.tcl

.PHONY: flat-timing flat-timing-func flat-timing-shift fault-flat-timing fault-flat-timing-view
flat-timing: flat-timing-func flat-timing-shift
flat-timing-func flat-timing-shift: flat-timing-%:
	$(call quiet,$(call flat_timing,$*,constraints/cabrera_exu.$*.sdc,cabrera_exu,$(BUILD)/cabrera_exu/6_final.v,$(SPEF_cabrera_exu),$(FLAT_PARTITIONS),$(CHECKS_OUT)/flat_timing_$*.rpt,$(FLAT_VIEWS)),$(CHECKS_OUT)/flat_timing_$*.log)

# The lane slice alone stands in for the hierarchy, since it is the level that routes first.
fault-flat-timing:
	$(call fault_copy,flat_timing,constraints/exu_slice.func.sdc,exu_slice.func.sdc)
	@sh tests/faults/squeeze_clock.sh $(FAULTS_OUT)/flat_timing/exu_slice.func.sdc
	$(call expect_failure,flat_timing,$(call flat_timing,func,$(FAULTS_OUT)/flat_timing/exu_slice.func.sdc,exu_slice,$(BUILD)/exu_slice/6_final.v,$(SPEF_exu_slice),,$(FAULTS_OUT)/flat_timing/flat_timing.rpt),^FAIL flat_timing/func/setup/slow)

# A copy of the slice's SS view whose setup tables at ld_ret_valid are 10 ps short, so that the view
# reads 10 ps of slack that the slice does not have: $(LOOSEN_SETUP) VIEW > COPY
LOOSEN_SETUP := awk '/^ *(pin|bus)\(/ { pin = /"ld_ret_valid"/ } /timing\(\)/ { setup = 0 } \
  pin && /timing_type : setup_rising/ { setup = 1 } \
  setup && /"/ { rest = $$0; out = ""; while (match(rest, /-?[0-9]+(\.[0-9]+)?/)) { \
  out = out substr(rest, 1, RSTART - 1) (substr(rest, RSTART, RLENGTH) - 10); rest = substr(rest, RSTART + RLENGTH) } \
  $$0 = out rest } { print }'

fault-flat-timing-view:
	@rm -rf $(FAULTS_OUT)/flat_timing_view && mkdir -p $(FAULTS_OUT)/flat_timing_view
	@$(LOOSEN_SETUP) $(BUILD)/exu_slice/exu_slice_slow.lib > $(FAULTS_OUT)/flat_timing_view/exu_slice_slow.lib
	$(call expect_failure,flat_timing_view,$(call flat_timing,func,constraints/cabrera_exu.func.sdc,cabrera_exu,$(BUILD)/cabrera_exu/6_final.v,$(SPEF_cabrera_exu),$(FLAT_PARTITIONS),$(FAULTS_OUT)/flat_timing_view/flat_timing.rpt,$(subst $(BUILD)/exu_slice/exu_slice_slow.lib,$(FAULTS_OUT)/flat_timing_view/exu_slice_slow.lib,$(FLAT_VIEWS))),^FAIL flat_timing/func/views/u_slice0/setup .*ld_ret_valid by \+1[0-9]\.)

# Static IR drop end to end, from the sign-off reports
ir_budget = RUNS=$(1) REPORT=$(2) tclsh checks/ir_budget.tcl

.PHONY: ir-budget fault-ir-budget
ir-budget:
	@$(call ir_budget,$(BUILD)/signoff,$(CHECKS_OUT)/ir_budget.rpt)

# The case within the shares must pass and the case over them must fail.
fault-ir-budget:
	@mkdir -p $(FAULTS_OUT)
	@$(call ir_budget,tests/cases/ir_budget/within,$(FAULTS_OUT)/ir_within.rpt) > $(FAULTS_OUT)/ir_within.log 2>&1 \
	  || { echo "FAIL fault/ir_budget: the case within the shares failed"; cat $(FAULTS_OUT)/ir_within.log; exit 1; }
	$(call expect_failure,ir_budget,$(call ir_budget,tests/cases/ir_budget/over,$(FAULTS_OUT)/ir_over.rpt),^FAIL ir/end_to_end/VSS)

# Shuffle latency bound at every slice's ports. The checker is bound into the slices, which the
# sign-off bench may not do, so this run of the shuffle test stands beside it. On a failure the
# latency checker's own lines are printed first, because the port checkers see a late row at the
# same edge and print ahead of it.
LATENCY_FAILS := BENCH FAIL shuffle \(pass [01] row\|written\|destination row\)
.PHONY: bench-shuffle-latency
bench-shuffle-latency:
	@mkdir -p $(CHECKS_OUT)
	$(call SIM_RUN,tb/bench.f,cabrera_exu_tb) +test=shuffle > $(CHECKS_OUT)/shuffle_latency.log 2>&1 \
	  || { grep -m 3 "$(LATENCY_FAILS)" $(CHECKS_OUT)/shuffle_latency.log; grep -m 3 "BENCH FAIL" $(CHECKS_OUT)/shuffle_latency.log; exit 1; }
	@grep "shuffle rows timed" $(CHECKS_OUT)/shuffle_latency.log
	@tail -1 $(CHECKS_OUT)/shuffle_latency.log | grep -qx "BENCH PASS"

# Every run of the bench with the checkers that are bound into the partitions: shuffle latency,
# partition ports and clock gates. The sign-off bench may not reach inside the design, so these
# runs stand beside it.
BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('design.json'))['bench']['plusargs']))")
.PHONY: bench-bound
bench-bound:
	@mkdir -p $(CHECKS_OUT)/bench_bound
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  log=$(CHECKS_OUT)/bench_bound/$$(echo $$run | tr -d '+' | tr ',=' '__').log; \
	  $(call SIM_RUN,tb/bench.f,cabrera_exu_tb) $$(echo $$run | tr ',' ' ') > $$log 2>&1; \
	  if tail -1 $$log | grep -qx "BENCH PASS" && ! grep -q "BENCH FAIL" $$log; then echo "PASS bench-bound $$run"; \
	  else echo "FAIL bench-bound $$run: $$(grep -m1 'BENCH FAIL' $$log)"; failed="$$failed $$run"; fi; \
	done; test -z "$$failed"

# Every level of both revisions from its sources to GDS, the final revision's ECO included, the
# sign-off command at every level and the project's own checks on both. It goes on past a failure
# so that every report is written, and fails at the end if anything failed. Partitions are signed
# off before their tops, whose levels check reads their runs. Runs that read nothing of each other
# go side by side, but the two tops' sign-off runs go one after the other: one alone peaked at
# 31 GB of the machine's 47 GB, so two together would run out of memory. The final top's layout
# goes beside the base top's run, and the base's project checks beside the final top's run. Each
# step is a line of its own, so that make -n runs none of the sign-off command's runs, and prints
# its start time for the run record. A release passes SIGNOFF_FLAGS=--release, which runs every
# check with nothing open.
SIGNOFF_FAILED := $(BUILD)/signoff.failed
SIGNOFF_FLAGS ?=
signoff_step = date -u +"%F %T UTC make signoff: $(1)"

.PHONY: signoff
signoff:
	@mkdir -p $(BUILD)
	@rm -f $(SIGNOFF_FAILED)
	@$(call signoff_step,layout of the partitions)
	$(MAKE) -j2 gds-exu_slice abstract-exu_slice final-exu_slice gds-exu_shuffle abstract-exu_shuffle final-exu_shuffle || touch $(SIGNOFF_FAILED)
	@$(call signoff_step,base top and final slice layout beside sign-off of the partitions)
	$(MAKE) -j4 signoff-layout-cabrera_exu signoff-final-exu_slice signoff-run-exu_slice signoff-run-exu_shuffle
	@tail -n 3 $(BUILD)/signoff_top_layout.log $(BUILD)/signoff_exu_slice.log $(BUILD)/signoff_exu_shuffle.log \
	  $(BUILD)/signoff_final_exu_slice.log
	@$(call signoff_step,base top sign-off beside the final top's layout)
	$(MAKE) -j2 signoff-run-cabrera_exu signoff-final-layout-cabrera_exu
	@tail -n 3 $(BUILD)/signoff_cabrera_exu.log
	@$(call signoff_step,final top sign-off beside the base's project checks and ECO 1's layout)
	$(MAKE) -j3 signoff-final-run-cabrera_exu signoff-checks-base signoff-eco1-layout
	@tail -n 3 $(BUILD)/signoff_final_cabrera_exu.log
	@$(call signoff_step,ECO 1 sign-off beside the final revision's project checks)
	$(MAKE) -j2 signoff-eco1-run signoff-checks-final
	@tail -n 3 $(BUILD)/signoff_eco1_cabrera_exu.log
	@$(call signoff_step,ECO 1 project checks)
	$(MAKE) eco1-checks || touch $(SIGNOFF_FAILED)
	@$(call signoff_step,end)
	@test ! -e $(SIGNOFF_FAILED)

.PHONY: signoff-layout-cabrera_exu signoff-run-exu_slice signoff-run-exu_shuffle signoff-run-cabrera_exu
# The final timing step also extracts the SPEF that flat timing reads.
signoff-layout-cabrera_exu:
	$(MAKE) gds-cabrera_exu final-cabrera_exu > $(BUILD)/signoff_top_layout.log 2>&1 || touch $(SIGNOFF_FAILED)
	@$(call signoff_step,top layout done)

signoff-run-exu_slice signoff-run-exu_shuffle signoff-run-cabrera_exu: signoff-run-%:
	signoff run signoff/$*.toml $(SIGNOFF_FLAGS) > $(BUILD)/signoff_$*.log 2>&1 || touch $(SIGNOFF_FAILED)
	@$(call signoff_step,$* sign-off done)

.PHONY: signoff-checks-base
signoff-checks-base:
	$(MAKE) -k checks compare-frozen > $(BUILD)/signoff_checks_base.log 2>&1 || touch $(SIGNOFF_FAILED)
	@tail -n 5 $(BUILD)/signoff_checks_base.log
	@$(call signoff_step,base project checks and frozen comparison done)

# The final revision's changed levels: the ECO layout from the base's floorplan, then sign-off
.PHONY: signoff-final-exu_slice signoff-final-layout-cabrera_exu signoff-final-run-cabrera_exu
signoff-final-exu_slice: signoff-final-layout-exu_slice
	signoff run signoff/exu_slice_final.toml $(SIGNOFF_FLAGS) > $(BUILD)/signoff_final_exu_slice.log 2>&1 || touch $(SIGNOFF_FAILED)
	@$(call signoff_step,exu_slice final revision sign-off done)

signoff-final-layout-exu_slice signoff-final-layout-cabrera_exu: signoff-final-layout-%:
	$(MAKE) final-timing-$* final-gds-$* final-abstract-$* > $(BUILD)/signoff_final_layout_$*.log 2>&1 || touch $(SIGNOFF_FAILED)
	@$(call signoff_step,$* final revision layout done)

signoff-final-run-cabrera_exu:
	signoff run signoff/cabrera_exu_final.toml $(SIGNOFF_FLAGS) > $(BUILD)/signoff_final_cabrera_exu.log 2>&1 || touch $(SIGNOFF_FAILED)
	@$(call signoff_step,cabrera_exu final revision sign-off done)

.PHONY: signoff-checks-final signoff-eco1-layout signoff-eco1-run
signoff-checks-final:
	$(MAKE) final-checks > $(BUILD)/signoff_checks_final.log 2>&1 || touch $(SIGNOFF_FAILED)
	@tail -n 5 $(BUILD)/signoff_checks_final.log
	@$(call signoff_step,final revision project checks done)

# ECO 1 on the final top's routed database, with the synthesized patched RTL that its netlist is
# proved against
signoff-eco1-layout:
	$(MAKE) eco1-synth eco1 > $(BUILD)/signoff_eco1_layout.log 2>&1 || touch $(SIGNOFF_FAILED)
	@$(call signoff_step,ECO 1 layout done)

signoff-eco1-run:
	signoff run signoff/cabrera_exu_eco1.toml $(SIGNOFF_FLAGS) > $(BUILD)/signoff_eco1_cabrera_exu.log 2>&1 || touch $(SIGNOFF_FAILED)
	@$(call signoff_step,cabrera_exu ECO 1 sign-off done)

# The README's layout pictures of each routed level, the top at 1 um a pixel and the partitions at
# 0.25 um
PICTURE_RESOLUTION_cabrera_exu := 1.0
PICTURE_RESOLUTION_exu_slice := 0.25
PICTURE_RESOLUTION_exu_shuffle := 0.25
.PHONY: pictures
pictures: $(foreach level,$(LEVELS),doc/images/$(level).png)

doc/images/%.png: $(BUILD)/%/6_final.def flow/picture.tcl
	@mkdir -p $(@D)
	$(call level_env,$*) STAGE=6_final RESOLUTION=$(PICTURE_RESOLUTION_$*) PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD)/$*/logs/readme_picture.log 2>&1
