# Project checks on the final revision, included by the Makefile after the final revision's rules

# The checks are the base's own, called on the final slice and top and on the shuffle unit as the
# base built it. Reports of a changed level go with its build, the reused unit's with the checks.
FINAL_CHECKS_OUT := $(FINAL)/checks
final_reports = $(if $(filter $(1),$(FINAL_LEVELS)),$(FINAL)/$(1)/reports,$(FINAL_CHECKS_OUT)/$(1))
final_netlist = $(call final_dir,$(1))/6_final.v

FINAL_CHECK_TARGETS := final-scan-shift final-reset-x final-vt-share final-targets-final final-flat-timing \
  final-ir-budget
FINAL_FAULT_TARGETS := final-fault-scan-crossed final-fault-scan-broken final-fault-reset-credit \
  final-fault-reset-gate final-fault-vt-share final-fault-keepout-wire final-fault-outline \
  final-fault-flat-timing final-fault-flat-timing-view final-fault-ir-layout
.PHONY: final-checks final-checks-faults
final-checks:
	@failed=""; \
	for target in $(FINAL_CHECK_TARGETS); do $(MAKE) -k --no-print-directory $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "FINAL CHECKS FAIL:$$failed"; exit 1; fi; echo "FINAL CHECKS PASS"

final-checks-faults:
	@failed=""; \
	for target in $(FINAL_FAULT_TARGETS); do $(MAKE) -k --no-print-directory $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "FINAL FAULTS FAIL:$$failed"; exit 1; fi; echo "FINAL FAULTS PASS"

$(FINAL_FAULT_TARGETS): FAULTS_OUT := $(FINAL)/faults

# Scan shift
FINAL_SCAN_NETLISTS_exu_slice = $(call final_netlist,exu_slice)
FINAL_SCAN_NETLISTS_exu_shuffle = $(call final_netlist,exu_shuffle)
FINAL_SCAN_NETLISTS_cabrera_exu = $(foreach level,cabrera_exu $(BLOCKS_cabrera_exu),$(call final_netlist,$(level)))

FINAL_SCAN_TARGETS := $(addprefix final-scan-shift-,$(LEVELS))
.PHONY: final-scan-shift $(FINAL_SCAN_TARGETS) final-fault-scan-crossed final-fault-scan-broken
final-scan-shift: $(FINAL_SCAN_TARGETS)
$(FINAL_SCAN_TARGETS): final-scan-shift-%:
	@$(call scan_shift,$*,$(FINAL_SCAN_NETLISTS_$*),$(FINAL_CHECKS_OUT)/scan_shift/$*,$(call final_reports,$*)/scan_shift.rpt)

final-fault-scan-crossed:
	$(call fault_copy,scan_crossed,$(call final_netlist,exu_slice),exu_slice.v)
	@sh tests/faults/scan_crossed.sh $(FAULTS_OUT)/scan_crossed/exu_slice.v
	$(call expect_failure,scan_crossed,$(call scan_shift,exu_slice,$(FAULTS_OUT)/scan_crossed/exu_slice.v,$(FAULTS_OUT)/scan_crossed,$(FAULTS_OUT)/scan_crossed/scan_shift.rpt),^FAIL scan/exu_slice/chain0 .*crossed: carries scan_in\[1\])

final-fault-scan-broken:
	$(call fault_copy,scan_broken,$(call final_netlist,exu_slice),exu_slice.v)
	@sh tests/faults/scan_broken.sh $(FAULTS_OUT)/scan_broken/exu_slice.v
	$(call expect_failure,scan_broken,$(call scan_shift,exu_slice,$(FAULTS_OUT)/scan_broken/exu_slice.v,$(FAULTS_OUT)/scan_broken,$(FAULTS_OUT)/scan_broken/scan_shift.rpt),^FAIL scan/exu_slice/chain3 .*no walking one)

# Reset from an unknown state
# The patches leave model/ as it is, so the cell and macro models are the base's.
final_rtl = $(shell cat $(FINAL)/rtl_cabrera_exu.f)

.PHONY: final-reset-x final-reset-x-rtl final-reset-x-exu_slice final-fault-reset-credit final-fault-reset-gate
final-reset-x: final-reset-x-rtl final-reset-x-exu_slice
final-reset-x-rtl: final-src
	@$(call reset_x_rtl,cabrera_exu,$(final_rtl),$(FINAL_CHECKS_OUT)/reset_x/rtl,$(FINAL)/cabrera_exu/reports/reset_x_rtl.rpt)
final-reset-x-exu_slice:
	@$(call reset_x_gates,exu_slice,$(call final_netlist,exu_slice),$(FINAL_CHECKS_OUT)/reset_x/exu_slice,$(FINAL)/exu_slice/reports/reset_x.rpt)

final-fault-reset-credit: final-src
	$(call fault_copy,reset_credit,$(FINAL_SRC)/rtl,rtl)
	@sh tests/faults/credit_reset.sh $(FAULTS_OUT)/reset_credit
	$(call expect_failure,reset_credit,$(call reset_x_rtl,cabrera_exu,$(patsubst $(FINAL_SRC)/%,$(FAULTS_OUT)/reset_credit/%,$(final_rtl)),$(FAULTS_OUT)/reset_credit,$(FAULTS_OUT)/reset_credit/reset_x.rpt),^FAIL reset/cabrera_exu/ld_ret_ready .*unknown)

final-fault-reset-gate:
	$(call fault_copy,reset_gate,$(call final_netlist,exu_slice),exu_slice.v)
	@sh tests/faults/gate_shut_in_reset.sh $(FAULTS_OUT)/reset_gate/exu_slice.v
	$(call expect_failure,reset_gate,$(call reset_x_gates,exu_slice,$(FAULTS_OUT)/reset_gate/exu_slice.v,$(FAULTS_OUT)/reset_gate,$(FAULTS_OUT)/reset_gate/reset_x.rpt),^FAIL reset/exu_slice/shf_src_valid .*unknown)

# SLVT share of the changed levels
FINAL_VT_TARGETS := $(addprefix final-vt-share-,$(FINAL_LEVELS))
.PHONY: final-vt-share $(FINAL_VT_TARGETS) final-fault-vt-share
final-vt-share: $(FINAL_VT_TARGETS)
$(FINAL_VT_TARGETS): final-vt-share-%:
	@$(call vt_share,$*,$(call final_netlist,$*),$(FINAL)/$*/reports/vt_share.rpt)

final-fault-vt-share:
	$(call fault_copy,vt_share,$(call final_netlist,exu_slice),exu_slice.v)
	@sh tests/faults/slvt_swap.sh $(FAULTS_OUT)/vt_share/exu_slice.v
	$(call expect_failure,vt_share,$(call vt_share,exu_slice,$(FAULTS_OUT)/vt_share/exu_slice.v,$(FAULTS_OUT)/vt_share/vt_share.rpt),^FAIL vt_share/exu_slice .*SLVT)

# Floorplan targets on the changed levels' routed DEFs, with the final slice's abstract
FINAL_REVISION_LEFS := $(TECH_LEF) $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(foreach block,$(BLOCKS_cabrera_exu),$(call final_dir,$(block))/$(block).lef)

FINAL_TARGETS_TARGETS := $(addprefix final-targets-final-,$(FINAL_LEVELS))
.PHONY: final-targets-final $(FINAL_TARGETS_TARGETS) final-fault-keepout-wire final-fault-outline
final-targets-final: $(FINAL_TARGETS_TARGETS)
$(FINAL_TARGETS_TARGETS): final-targets-final-%:
	$(call quiet,$(call final_targets,$*,$(FINAL)/$*/6_final.def,$(FINAL_REVISION_LEFS)),$(FINAL)/$*/reports/targets_final.log)

final-fault-keepout-wire:
	$(call fault_copy,keepout_wire,$(FINAL)/cabrera_exu/6_final.def,cabrera_exu.def)
	@sh tests/faults/keepout_wire.sh $(FAULTS_OUT)/keepout_wire/cabrera_exu.def
	$(call expect_failure,keepout_wire,$(call final_targets,cabrera_exu,$(FAULTS_OUT)/keepout_wire/cabrera_exu.def,$(FINAL_REVISION_LEFS)),^FAIL keepout/wires +1 nets)

# The base plants this fault in the shuffle unit, which the final revision reuses, so here it goes
# into the final slice.
final-fault-outline:
	$(call fault_copy,outline,$(FINAL)/exu_slice/6_final.def,exu_slice.def)
	@sh tests/faults/grow_outline.sh $(FAULTS_OUT)/outline/exu_slice.def
	$(call expect_failure,outline,$(call final_targets,exu_slice,$(FAULTS_OUT)/outline/exu_slice.def,$(FINAL_REVISION_LEFS)),^FAIL outline/frozen_die)

# Flat timing of the final hierarchy
FINAL_FLAT_PARTITIONS = $(foreach index,0 1 2 3,u_slice$(index) $(FINAL)/exu_slice/6_final.v $(FINAL)/exu_slice/6_final.spef) \
  u_shuffle $(BUILD)/exu_shuffle/6_final.v $(BUILD)/exu_shuffle/6_final.spef
FINAL_FLAT_VIEWS = $(foreach corner,slow fast,$(foreach level,$(PARTITIONS),$(corner) $(call final_dir,$(level))/$(level)_$(corner).lib))

.PHONY: final-flat-timing final-flat-timing-func final-flat-timing-shift final-fault-flat-timing final-fault-flat-timing-view
final-flat-timing: final-flat-timing-func final-flat-timing-shift
final-flat-timing-func final-flat-timing-shift: final-flat-timing-%: final-src
	$(call quiet,$(call flat_timing,$*,$(FINAL_SRC)/constraints/cabrera_exu.$*.sdc,cabrera_exu,$(FINAL)/cabrera_exu/6_final.v,$(FINAL)/cabrera_exu/6_final.spef,$(FINAL_FLAT_PARTITIONS),$(FINAL_CHECKS_OUT)/flat_timing_$*.rpt,$(FINAL_FLAT_VIEWS)),$(FINAL_CHECKS_OUT)/flat_timing_$*.log)

final-fault-flat-timing: final-src
	$(call fault_copy,flat_timing,$(FINAL_SRC)/constraints/exu_slice.func.sdc,exu_slice.func.sdc)
	@sh tests/faults/squeeze_clock.sh $(FAULTS_OUT)/flat_timing/exu_slice.func.sdc
	$(call expect_failure,flat_timing,$(call flat_timing,func,$(FAULTS_OUT)/flat_timing/exu_slice.func.sdc,exu_slice,$(FINAL)/exu_slice/6_final.v,$(FINAL)/exu_slice/6_final.spef,,$(FAULTS_OUT)/flat_timing/flat_timing.rpt),^FAIL flat_timing/func/setup/slow)

final-fault-flat-timing-view: final-src
	@rm -rf $(FAULTS_OUT)/flat_timing_view && mkdir -p $(FAULTS_OUT)/flat_timing_view
	@$(LOOSEN_SETUP) $(FINAL)/exu_slice/exu_slice_slow.lib > $(FAULTS_OUT)/flat_timing_view/exu_slice_slow.lib
	$(call expect_failure,flat_timing_view,$(call flat_timing,func,$(FINAL_SRC)/constraints/cabrera_exu.func.sdc,cabrera_exu,$(FINAL)/cabrera_exu/6_final.v,$(FINAL)/cabrera_exu/6_final.spef,$(FINAL_FLAT_PARTITIONS),$(FAULTS_OUT)/flat_timing_view/flat_timing.rpt,$(subst $(FINAL)/exu_slice/exu_slice_slow.lib,$(FAULTS_OUT)/flat_timing_view/exu_slice_slow.lib,$(FINAL_FLAT_VIEWS))),^FAIL flat_timing/func/views/u_slice0/setup .*ld_ret_valid by \+1[0-9]\.)

# Static IR drop end to end
# The IR check takes each level's newest report by the level's name, and the final runs carry names
# of their own, so each run's report is copied under its level's name into a folder of its own. A
# report stands only for the layout it was run on, so one whose DEF has changed since is left out.
# IR_LAYOUT_LEVEL names another layout of a level, as ECO 1 does for the top.
FINAL_SIGNOFF_RUN_exu_slice ?= exu_slice-final
FINAL_SIGNOFF_RUN_exu_shuffle ?= exu_shuffle
FINAL_SIGNOFF_RUN_cabrera_exu ?= cabrera_exu-final

# $(call final_ir_report,LEVEL,FOLDER)
define final_ir_report
report=$(BUILD)/signoff/$(FINAL_SIGNOFF_RUN_$(1))/report.json; layout=$(or $(IR_LAYOUT_$(1)),$(call final_dir,$(1))/6_final.def); \
if [ ! -e $$report ]; then \
  printf 'FAIL %-28s %s\n' ir/$(1)/report "no $$report"; \
elif ! python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2]) != sys.argv[3])' \
    $$report $$layout "$$(sha256sum < $$layout | cut -d' ' -f1)"; then \
  printf 'FAIL %-28s %s\n' ir/$(1)/report "$$report was not run on $$layout as it stands"; \
else \
  mkdir -p $(2)/$(FINAL_SIGNOFF_RUN_$(1)) && \
  python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["name"] = sys.argv[2]; print(json.dumps(report))' \
    $$report $(1) > $(2)/$(FINAL_SIGNOFF_RUN_$(1))/report.json; \
fi;
endef
final_ir_budget = { rm -rf $(1) && mkdir -p $(1); $(foreach level,$(LEVELS),$(call final_ir_report,$(level),$(1))) \
  $(call ir_budget,$(1),$(2)); }

.PHONY: final-ir-budget final-fault-ir-layout
final-ir-budget:
	@$(call final_ir_budget,$(FINAL_CHECKS_OUT)/ir_runs,$(FINAL_CHECKS_OUT)/ir_budget.rpt)

# The base's own run of the slice stands in for the final slice's, and must be refused.
final-fault-ir-layout: FINAL_SIGNOFF_RUN_exu_slice := exu_slice
final-fault-ir-layout:
	$(call expect_failure,ir_layout,$(call final_ir_budget,$(FAULTS_OUT)/ir_layout,$(FAULTS_OUT)/ir_layout.rpt),^FAIL ir/exu_slice/report .*was not run on)
