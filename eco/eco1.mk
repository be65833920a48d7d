# ECO 1 (a register bit that turns compaction off), included by the Makefile after the final
# revision's rules

# The patches apply to a copy of the final revision's sources, after the final revision's own.
ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := eco/eco1_rtl.patch eco/eco1_tb.patch

$(ECO1)/src.stamp: $(FINAL)/src.done $(FINAL)/src.stamp $(wildcard $(ECO1_PATCHES)) FORCE
	$(call stamp,$(filter-out $(FINAL)/src.done,$^),)

$(ECO1)/src.done: $(ECO1)/src.stamp
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -rp $(addprefix $(FINAL_SRC)/,$(SOURCE_DIRS) $(SOURCE_FILES)) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  if [ -s $$patch ]; then patch -p1 --batch --forward -d $(ECO1_SRC) < $$patch || exit 1; fi; \
	done
	{ echo $(ECO1_SRC)/rtl/exu_pkg.sv; ls $(ECO1_SRC)/rtl/lib/*.sv | LC_ALL=C sort; \
	  ls $(ECO1_SRC)/rtl/slice/*.sv $(ECO1_SRC)/rtl/shuffle/*.sv $(ECO1_SRC)/rtl/top/*.sv | LC_ALL=C sort; } > $(ECO1)/rtl_cabrera_exu.f
	touch $@

$(ECO1_SRC)/constraints/%.sdc: $(ECO1)/src.done ;

# Every run of the bench, with the bound checkers, on the patched copy
ECO1_RUNS := $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('designs/cabrera_exu_eco1.json'))['bench']['plusargs']))")

.PHONY: eco1-src eco1-bench eco1-interval
eco1-src: $(ECO1)/src.done

eco1-bench: $(ECO1)/src.done
	@mkdir -p $(ECO1)/bench
	@failed=""; \
	for run in $(ECO1_RUNS); do \
	  log=$(abspath $(ECO1))/bench/$$(echo $$run | tr -d '+' | tr ',=' '__').log; \
	  (cd $(ECO1_SRC) && $(call SIM_RUN,tb/bench.f,cabrera_exu_tb) $$(echo $$run | tr ',' ' ')) > $$log 2>&1; \
	  if tail -1 $$log | grep -qx "BENCH PASS" && ! grep -q "BENCH FAIL" $$log; then echo "PASS eco1-bench $$run"; \
	  else echo "FAIL eco1-bench $$run: $$(grep -m1 'BENCH FAIL' $$log)"; failed="$$failed $$run"; fi; \
	done; test -z "$$failed"

# Layout: the ECO on the final top's routed database
# The top's own settings and block views are the final revision's. Synthesis of the patched RTL
# gives the netlist that the ECO's netlist is proved against.
ECO1_TOP := $(ECO1)/cabrera_exu
ECO1_MAP := eco/eco1_map.tcl

define eco1_env
$(call final_late_env,cabrera_exu) RESULTS=$(abspath $(ECO1_TOP)) REPORTS=$(abspath $(ECO1_TOP)/reports) \
SDC=$(ECO1_SRC)/constraints/cabrera_exu.func.sdc
endef

.PHONY: eco1 eco1-synth eco1-layout eco1-timing eco1-gds eco1-abstract
eco1: eco1-timing eco1-gds eco1-abstract
eco1-synth: $(ECO1_TOP)/1_synth.v
eco1-layout: $(ECO1_TOP)/6_final.odb
eco1-timing: $(ECO1_TOP)/reports/6_final.rpt
eco1-gds: $(ECO1_TOP)/6_final.gds
eco1-abstract: $(ECO1_TOP)/cabrera_exu.lef $(foreach corner,$(VIEW_CORNERS),$(ECO1_TOP)/cabrera_exu_$(corner).lib)

$(ECO1_TOP)/1_synth.stamp: $(ECO1)/src.done $(ECO1_SRC)/constraints/cabrera_exu.func.sdc $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(call stamp,$^ $(ECO1)/rtl_cabrera_exu.f $(shell cat $(ECO1)/rtl_cabrera_exu.f 2>/dev/null),$(SYNTH_VT) $(DONT_USE) $(BLACKBOXES_cabrera_exu) $(SEED))

$(ECO1_TOP)/1_synth.v: $(ECO1_TOP)/1_synth.stamp
	@mkdir -p $(ECO1_TOP)/logs
	$(call eco1_env) RTL_FILES="`cat $(ECO1)/rtl_cabrera_exu.f`" \
	  $(SYNTH) $(SYNTH_SCRIPT) > $(ECO1_TOP)/logs/1_synth.log 2>&1

$(ECO1_TOP)/6_final.stamp: $(FINAL)/cabrera_exu/6_final.odb $(ECO1_MAP) flow/eco1.tcl $(ECO1_SRC)/constraints/cabrera_exu.func.sdc \
    $(FLOW_COMMON) flow/settings/cabrera_exu.tcl $(FINAL)/views/.done $(FINAL)/views.stamp tools/tools.mk FORCE
	$(call stamp,$^,$(LAYOUT_VT))

$(ECO1_TOP)/6_final.odb: $(ECO1_TOP)/6_final.stamp
	@mkdir -p $(ECO1_TOP)/logs
	$(call eco1_env) START_DB=$(abspath $(FINAL)/cabrera_exu/6_final.odb) ECO_MAP=$(ECO1_MAP) \
	  $(PNR) flow/eco1.tcl > $(ECO1_TOP)/logs/6_eco1.log 2>&1

$(ECO1_TOP)/6_final.def $(ECO1_TOP)/6_final.v: $(ECO1_TOP)/6_final.odb ;

$(ECO1_TOP)/6_final.spef: $(ECO1_TOP)/6_final.def flow/extract.tcl
	$(call eco1_env) DEF=$< SPEF=$@ openroad -no_splash -exit flow/extract.tcl > $(ECO1_TOP)/logs/6_final_extract.log 2>&1

$(ECO1_TOP)/reports/6_final.rpt: $(ECO1_TOP)/6_final.odb $(ECO1_TOP)/6_final.spef $(FLOW_COMMON) flow/final_timing.tcl
	$(call eco1_env) CORNERS="$(REPAIR_CORNERS)" $(PNR) flow/final_timing.tcl > $(ECO1_TOP)/logs/6_final_timing.log 2>&1

# Merged again only when the content of its inputs changes, as at the other levels
$(ECO1_TOP)/6_final_gds.stamp: $(ECO1_TOP)/6_final.def flow/gds.py $(FINAL)/exu_slice/exu_slice.lef \
    $(FINAL)/exu_slice/6_final.gds $(BUILD)/exu_shuffle/exu_shuffle.lef $(BUILD)/exu_shuffle/6_final.gds FORCE
	$(call stamp,$^,$(GDS_ALLOW_EMPTY))

$(ECO1_TOP)/6_final.gds: $(ECO1_TOP)/6_final_gds.stamp
	klayout -zz -r flow/gds.py -rd design=cabrera_exu -rd def_file=$(ECO1_TOP)/6_final.def -rd gds_out=$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(foreach b,$(BLOCKS_cabrera_exu),$(abspath $(call final_dir,$(b))/$(b).lef))" \
	  -rd gds_files="$(CELL_GDS) $(foreach b,$(BLOCKS_cabrera_exu),$(abspath $(call final_dir,$(b))/6_final.gds))" \
	  -rd allow_empty="$(GDS_ALLOW_EMPTY)" > $(ECO1_TOP)/logs/6_final_gds.log 2>&1

$(ECO1_TOP)/cabrera_exu.abstract.sdc: $(ECO1_SRC)/constraints/cabrera_exu.func.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(ECO1_TOP)/cabrera_exu_%.lib: $(ECO1_TOP)/6_final.odb $(ECO1_TOP)/6_final.spef $(ECO1_TOP)/cabrera_exu.abstract.sdc \
    flow/abstract.tcl $(FLOW_COMMON)
	$(call eco1_env) ABSTRACT_SDC=$(ECO1_TOP)/cabrera_exu.abstract.sdc CORNERS=$* \
	  $(PNR) flow/abstract.tcl > $(ECO1_TOP)/logs/abstract_$*.log 2>&1

$(ECO1_TOP)/cabrera_exu.lef: $(ECO1_TOP)/cabrera_exu_slow.lib ;

# The map is committed. This regenerates it from the change's gates and the final top's routed
# database, giving each gate the nearest free spare of its kind.
.PHONY: eco1-map
eco1-map: $(FINAL)/cabrera_exu/6_final.odb $(FINAL)/cabrera_exu/6_final.spef eco/eco1_logic.tcl flow/eco1_pick.tcl
	@mkdir -p $(ECO1_TOP)/logs
	$(call eco1_env) START_DB=$(abspath $(FINAL)/cabrera_exu/6_final.odb) START_SPEF=$(abspath $(FINAL)/cabrera_exu/6_final.spef) \
	  ECO_LOGIC=eco/eco1_logic.tcl ECO_MAP=$(ECO1_MAP) \
	  $(PNR) flow/eco1_pick.tcl > $(ECO1_TOP)/logs/eco1_pick.log 2>&1
	@tail -1 $(ECO1_TOP)/logs/eco1_pick.log

# Project checks on ECO 1: the top changes, and the slices and the shuffle unit are the final
# revision's
ECO1_CHECKS_OUT := $(ECO1)/checks
ECO1_CHECK_TARGETS := eco1-scan-shift eco1-reset-x eco1-vt-share eco1-targets-final eco1-flat-timing eco1-ir-budget
ECO1_SCAN_NETLISTS := $(ECO1_TOP)/6_final.v $(foreach level,$(BLOCKS_cabrera_exu),$(call final_netlist,$(level)))
ECO1_FLAT_PARTITIONS = $(foreach index,0 1 2 3,u_slice$(index) $(FINAL)/exu_slice/6_final.v $(FINAL)/exu_slice/6_final.spef) \
  u_shuffle $(BUILD)/exu_shuffle/6_final.v $(BUILD)/exu_shuffle/6_final.spef

.PHONY: eco1-checks $(ECO1_CHECK_TARGETS) eco1-flat-timing-func eco1-flat-timing-shift
eco1-checks:
	@failed=""; \
	for target in $(ECO1_CHECK_TARGETS); do $(MAKE) -k --no-print-directory $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "ECO1 CHECKS FAIL:$$failed"; exit 1; fi; echo "ECO1 CHECKS PASS"

eco1-scan-shift:
	@$(call scan_shift,cabrera_exu,$(ECO1_SCAN_NETLISTS),$(ECO1_CHECKS_OUT)/scan_shift,$(ECO1_TOP)/reports/scan_shift.rpt)

eco1-reset-x: eco1-src
	@$(call reset_x_rtl,cabrera_exu,$(shell cat $(ECO1)/rtl_cabrera_exu.f),$(ECO1_CHECKS_OUT)/reset_x,$(ECO1_TOP)/reports/reset_x_rtl.rpt)

eco1-vt-share:
	@$(call vt_share,cabrera_exu,$(ECO1_TOP)/6_final.v,$(ECO1_TOP)/reports/vt_share.rpt)

eco1-targets-final:
	$(call quiet,$(call final_targets,cabrera_exu,$(ECO1_TOP)/6_final.def,$(FINAL_REVISION_LEFS)),$(ECO1_TOP)/reports/targets_final.log)

eco1-flat-timing: eco1-flat-timing-func eco1-flat-timing-shift
eco1-flat-timing-func eco1-flat-timing-shift: eco1-flat-timing-%: eco1-src
	$(call quiet,$(call flat_timing,$*,$(ECO1_SRC)/constraints/cabrera_exu.$*.sdc,cabrera_exu,$(ECO1_TOP)/6_final.v,$(ECO1_TOP)/6_final.spef,$(ECO1_FLAT_PARTITIONS),$(ECO1_CHECKS_OUT)/flat_timing_$*.rpt,$(FINAL_FLAT_VIEWS)),$(ECO1_CHECKS_OUT)/flat_timing_$*.log)

# The IR budget reads the top's report from ECO 1's own sign-off run.
eco1-ir-budget:
	@$(MAKE) --no-print-directory final-ir-budget FINAL_SIGNOFF_RUN_cabrera_exu=cabrera_exu-eco1 \
	  IR_LAYOUT_cabrera_exu=$(ECO1_TOP)/6_final.def FINAL_CHECKS_OUT=$(ECO1_CHECKS_OUT)

# ECO 1: the top's views from the ECO's database; the slices and the shuffle unit are the final
# revision's
.PHONY: handoff-eco1
handoff: handoff-eco1
handoff-eco1: $(BUILD)/handoff/eco1/cabrera_exu/.done

$(BUILD)/handoff/eco1/cabrera_exu/.done: $(ECO1_TOP)/6_final.gds $(ECO1_TOP)/cabrera_exu.lef \
    $(foreach corner,$(VIEW_CORNERS),$(ECO1_TOP)/cabrera_exu_$(corner).lib) \
    $(ECO1_TOP)/6_final.v $(ECO1_TOP)/6_final.spef
	@mkdir -p $(@D)
	cp $(ECO1_TOP)/6_final.gds $(@D)/cabrera_exu.gds
	cp $(ECO1_TOP)/6_final.v $(@D)/cabrera_exu.v
	cp $(ECO1_TOP)/6_final.spef $(@D)/cabrera_exu.spef
	cp $(ECO1_TOP)/cabrera_exu.lef $(foreach corner,$(VIEW_CORNERS),$(ECO1_TOP)/cabrera_exu_$(corner).lib) $(@D)/
	cp $(ECO1_SRC)/constraints/cabrera_exu.func.sdc $(ECO1_SRC)/constraints/cabrera_exu.shift.sdc $(@D)/
	touch $@

# Planted fault: a map that also moves one spare, which the ECO must refuse
.PHONY: eco1-fault-moved
eco1-fault-moved: FAULTS_OUT := $(ECO1)/faults
eco1-fault-moved: $(FINAL)/cabrera_exu/6_final.odb
	$(call fault_copy,eco1_moved,$(ECO1_MAP),map.tcl)
	@echo 'set moved [find_inst spare_00_buf_0]; $$moved setPlacementStatus PLACED; $$moved setLocation {*}[lmap v [$$moved getLocation] { expr {$$v + 216} }]' \
	  >> $(FAULTS_OUT)/eco1_moved/map.tcl
	$(call expect_failure,eco1_moved,$(call eco1_env) RESULTS=$(abspath $(FAULTS_OUT)/eco1_moved) \
	  REPORTS=$(abspath $(FAULTS_OUT)/eco1_moved) START_DB=$(abspath $(FINAL)/cabrera_exu/6_final.odb) \
	  ECO_MAP=$(FAULTS_OUT)/eco1_moved/map.tcl $(PNR) flow/eco1.tcl,^ERROR: 1 cells changed)
