# Final revision (divergent-warp compaction), included by the Makefile

# The slice and the top change, and the shuffle unit is reused as built.
FINAL := $(BUILD)/final
FINAL_SRC := $(FINAL)/src
FINAL_LEVELS := exu_slice cabrera_exu
ECO_PATCHES := eco/rtl.patch eco/tb.patch

# Copy of the sources
SOURCE_DIRS := rtl tb model designs constraints
SOURCE_FILES := design.json
FINAL_RTL_DIRS_exu_slice := slice
FINAL_RTL_DIRS_cabrera_exu := slice shuffle top

$(FINAL)/src.stamp: $(shell find $(SOURCE_DIRS) -type f) $(SOURCE_FILES) $(wildcard $(ECO_PATCHES)) FORCE
	$(call stamp,$^,)

# An absent or empty patch leaves the copy as the base. Copies keep their dates, so that only
# patched files look new to the rules below. The file lists follow the Makefile's order: package,
# library, then the level's folders sorted together.
final_rtl_list = { echo $(FINAL_SRC)/rtl/exu_pkg.sv; ls $(FINAL_SRC)/rtl/lib/*.sv | LC_ALL=C sort; \
  ls $(foreach dir,$(FINAL_RTL_DIRS_$(1)),$(FINAL_SRC)/rtl/$(dir)/*.sv) | LC_ALL=C sort; } > $(FINAL)/rtl_$(1).f

$(FINAL)/src.done: $(FINAL)/src.stamp
	rm -rf $(FINAL_SRC)
	mkdir -p $(FINAL_SRC)
	cp -rp $(SOURCE_DIRS) $(SOURCE_FILES) $(FINAL_SRC)/
	for patch in $(ECO_PATCHES); do \
	  if [ -s $$patch ]; then patch -p1 --batch --forward -d $(FINAL_SRC) < $$patch || exit 1; fi; \
	done
	$(foreach level,$(FINAL_LEVELS),$(call final_rtl_list,$(level));)
	touch $@

$(FINAL_SRC)/constraints/%.sdc: $(FINAL)/src.done ;

# Blocks of a level: the final revision's where it has its own, else the base's as built. The
# base's files are hashed into the stamps but never named as prerequisites, so that no rule of the
# base is run from here.
final_dir = $(if $(filter $(1),$(FINAL_LEVELS)),$(FINAL)/$(1),$(BUILD)/$(1))
final_blocks = $(filter $(FINAL_LEVELS),$(BLOCKS_$(1)))
reused_blocks = $(filter-out $(FINAL_LEVELS),$(BLOCKS_$(1)))

define final_env
DESIGN=$(1) RESULTS=$(abspath $(FINAL)/$(1)) REPORTS=$(abspath $(FINAL)/$(1)/reports) \
LEVEL_SETTINGS=flow/settings/$(1).tcl MACROS="$(MACROS_$(1))" \
MACRO_LEFS="$(foreach m,$(MACROS_$(1)),$(PLATFORM_DIR)/lef/$(m).lef)" \
MACRO_LIBS="$(foreach m,$(MACROS_$(1)),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)" \
BLOCK_LEFS="$(foreach b,$(BLOCKS_$(1)),$(abspath $(call final_dir,$(b))/$(b).lef))" \
BLOCK_VIEWS=$(abspath $(FINAL)/views) BLACKBOXES="$(BLACKBOXES_$(1))" \
SDC=$(FINAL_SRC)/constraints/$(1).func.sdc
endef

# Timing views of the top's blocks, in one folder for its settings to read
FINAL_VIEW_SOURCES := $(foreach b,$(BLOCKS_cabrera_exu),$(foreach corner,$(VIEW_CORNERS),$(call final_dir,$(b))/$(b)_$(corner).lib))

$(FINAL)/views.stamp: $(foreach b,$(call final_blocks,cabrera_exu),$(foreach corner,$(VIEW_CORNERS),$(FINAL)/$(b)/$(b)_$(corner).lib)) FORCE
	$(call stamp,$^ $(FINAL_VIEW_SOURCES),)

$(FINAL)/views/.done: $(FINAL)/views.stamp
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(FINAL_VIEW_SOURCES) $(@D)/
	touch $@

# Spare cells, the revision's last base-layer change, at both changed levels
SPARE_CELLS := flow/spare_cells.tcl

# Settings of a level from the clock tree on: the final revision's own where it has them, which
# source the base's. The stages before the tree read the base's alone.
final_settings = $(or $(wildcard eco/settings_$(1).tcl),flow/settings/$(1).tcl)
final_late_env = $(call final_env,$(1)) LEVEL_SETTINGS=$(call final_settings,$(1))

# Clock tree hook of a level: the final revision's own where it has one, which sources the base's
FINAL_CTS_HOOK_exu_slice := flow/eco_final_cts.tcl
FINAL_CTS_HOOK_cabrera_exu := flow/eco_final_cts_cabrera_exu.tcl
final_cts_hook = $(or $(FINAL_CTS_HOOK_$(1)),$(CTS_HOOK))

# Threshold swaps on the paths short of setup after the timing ECO, timed on the routed database's
# own extracted wires. The swaps keep every footprint and wire, so that database is changed in place.
FINAL_ECO_LEVELS := exu_slice cabrera_exu
final_eco_scripts = $(if $(filter $(1),$(FINAL_ECO_LEVELS)),flow/eco_final_def.tcl flow/extract.tcl flow/eco_final.tcl)
define final_eco
$(call final_late_env,$(1)) $(PNR) flow/eco_final_def.tcl > $(FINAL)/$(1)/logs/5_4_eco_final_def.log 2>&1
	$(call final_env,$(1)) DEF=$(FINAL)/$(1)/5_3_eco.def SPEF=$(FINAL)/$(1)/5_3_eco.spef \
	  openroad -no_splash -exit flow/extract.tcl > $(FINAL)/$(1)/logs/5_3_eco_extract.log 2>&1
	$(call final_late_env,$(1)) CORNERS="$(REPAIR_CORNERS)" $(PNR) flow/eco_final.tcl > $(FINAL)/$(1)/logs/5_4_eco_final.log 2>&1
endef

define final_rules
.PHONY: final-synth-$(1) final-floorplan-$(1) final-place-$(1) final-cts-$(1) final-global-$(1)
.PHONY: final-route-$(1) final-eco-$(1) final-timing-$(1) final-gds-$(1) final-abstract-$(1)
final-synth-$(1): $(FINAL)/$(1)/1_synth.v
final-floorplan-$(1): $(FINAL)/$(1)/2_floorplan.odb
final-place-$(1): $(FINAL)/$(1)/3_place.odb
final-cts-$(1): $(FINAL)/$(1)/4_cts.odb
final-global-$(1): $(FINAL)/$(1)/5_1_global.odb
final-route-$(1): $(FINAL)/$(1)/5_route.odb
final-eco-$(1): $(FINAL)/$(1)/5_3_eco.odb
final-timing-$(1): $(FINAL)/$(1)/reports/6_final.rpt
final-gds-$(1): $(FINAL)/$(1)/6_final.gds
final-abstract-$(1): $(FINAL)/$(1)/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(FINAL)/$(1)/$(1)_$(corner).lib)

# Inputs of every stage from the ECO start on: the top's block views and the base's block abstracts
$(1)_FINAL_VIEWS := $(if $(BLOCKS_$(1)),$(FINAL)/views/.done $(FINAL)/views.stamp)
$(1)_REUSED_FILES := $(foreach b,$(call reused_blocks,$(1)),$(BUILD)/$(b)/$(b).lef $(BUILD)/$(b)/6_final.gds)

# Synthesis of the patched sources, with the base's script and settings
# The stamp hashes the level's own RTL, listed when the copy is made, so a testbench change alone
# does not synthesize it again.
$(FINAL)/$(1)/1_synth.stamp: $(FINAL)/src.done $(FINAL_SRC)/constraints/$(1).func.sdc $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$$(call stamp,$$^ $(FINAL)/rtl_$(1).f $$(shell cat $(FINAL)/rtl_$(1).f),$(SYNTH_VT) $(DONT_USE) $(MACROS_$(1)) $(BLACKBOXES_$(1)) $(SEED))

$(FINAL)/$(1)/1_synth.v: $(FINAL)/$(1)/1_synth.stamp
	@mkdir -p $(FINAL)/$(1)/logs
	$(call final_env,$(1)) RTL_FILES="`cat $(FINAL)/rtl_$(1).f`" \
	  $(SYNTH) $(SYNTH_SCRIPT) > $(FINAL)/$(1)/logs/1_synth.log 2>&1

# ECO start: the frozen part of the base's floorplan database, then the new netlist inside it
# The base's floorplan holds every frozen object and nothing of the old netlist's placement, tree
# or wires, and every later stage of the base leaves those objects as they are.
$(FINAL)/$(1)/2_floorplan.stamp: $(FINAL)/$(1)/1_synth.v $(FINAL_SRC)/constraints/$(1).func.sdc $(FLOW_COMMON) \
    flow/eco_frozen.tcl flow/eco_start.tcl flow/scan_swap.tcl flow/port_registers.tcl flow/settings/$(1).tcl \
    $(foreach b,$(call final_blocks,$(1)),$(FINAL)/$(b)/$(b).lef) $$($(1)_FINAL_VIEWS) tools/tools.mk FORCE
	$$(call stamp,$$^ $(BUILD)/$(1)/2_floorplan.odb $$($(1)_REUSED_FILES),$(LAYOUT_VT) $(DONT_USE) $(MACROS_$(1)))

$(FINAL)/$(1)/2_floorplan.odb: $(FINAL)/$(1)/2_floorplan.stamp
	@mkdir -p $(FINAL)/$(1)/logs
	$(call final_env,$(1)) BASE_DB=$(abspath $(BUILD)/$(1)/2_floorplan.odb) \
	  $(PNR) flow/eco_frozen.tcl > $(FINAL)/$(1)/logs/2_frozen.log 2>&1
	$(call final_env,$(1)) $(PNR) flow/eco_start.tcl > $(FINAL)/$(1)/logs/2_floorplan.log 2>&1

$(FINAL)/$(1)/2_floorplan.def: $(FINAL)/$(1)/2_floorplan.odb ;

# Placement onward, with the base's stage scripts
$(FINAL)/$(1)/3_place.stamp: $(FINAL)/$(1)/2_floorplan.odb $(FINAL_SRC)/constraints/$(1).func.sdc $(FLOW_COMMON) \
    flow/place.tcl flow/scan_stitch.tcl $(SPARE_CELLS) flow/settings/$(1).tcl $$($(1)_FINAL_VIEWS) tools/tools.mk FORCE
	$$(call stamp,$$^,$(LAYOUT_VT) $(DONT_USE) $(SEED))

$(FINAL)/$(1)/3_place.odb: $(FINAL)/$(1)/3_place.stamp
	$(call final_env,$(1)) SPARE_CELLS=$(SPARE_CELLS) $(PNR) flow/place.tcl > $(FINAL)/$(1)/logs/3_place.log 2>&1

$(FINAL)/$(1)/4_cts.stamp: $(FINAL)/$(1)/3_place.odb $(FINAL_SRC)/constraints/$(1).func.sdc $(FLOW_COMMON) \
    flow/cts.tcl flow/settings/$(1).tcl $(wildcard eco/settings_$(1).tcl) $(wildcard flow/cts_$(1).tcl) $(CTS_HOOK) $(call final_cts_hook,$(1)) \
    flow/spare_clock.tcl \
    $$($(1)_FINAL_VIEWS) tools/tools.mk FORCE
	$$(call stamp,$$^,$(LAYOUT_VT) $(DONT_USE) $(REPAIR_CORNERS))

$(FINAL)/$(1)/4_cts.odb: $(FINAL)/$(1)/4_cts.stamp
	$(call final_late_env,$(1)) CORNERS="$(REPAIR_CORNERS)" CTS_HOOK=$(call final_cts_hook,$(1)) BASE_CTS_HOOK=$(CTS_HOOK) \
	  $(PNR) flow/cts.tcl > $(FINAL)/$(1)/logs/4_cts.log 2>&1

$(FINAL)/$(1)/5_1_global.stamp: $(FINAL)/$(1)/4_cts.odb $(FINAL_SRC)/constraints/$(1).func.sdc $(FLOW_COMMON) \
    flow/global_route.tcl flow/settings/$(1).tcl $(wildcard eco/settings_$(1).tcl) $(wildcard flow/global_route_$(1).tcl) $$($(1)_FINAL_VIEWS) \
    tools/tools.mk FORCE
	$$(call stamp,$$^,$(LAYOUT_VT) $(DONT_USE) $(REPAIR_CORNERS))

$(FINAL)/$(1)/5_1_global.odb: $(FINAL)/$(1)/5_1_global.stamp
	$(call final_late_env,$(1)) CORNERS="$(REPAIR_CORNERS)" $(PNR) flow/global_route.tcl > $(FINAL)/$(1)/logs/5_1_global.log 2>&1

$(FINAL)/$(1)/5_route.stamp: $(FINAL)/$(1)/5_1_global.odb $(FLOW_COMMON) flow/route.tcl \
    flow/settings/$(1).tcl $(wildcard eco/settings_$(1).tcl) tools/tools.mk FORCE
	$$(call stamp,$$^,$(LAYOUT_VT))

$(FINAL)/$(1)/5_route.odb: $(FINAL)/$(1)/5_route.stamp
	$(call final_late_env,$(1)) $(PNR) flow/route.tcl > $(FINAL)/$(1)/logs/5_route.log 2>&1

$(FINAL)/$(1)/5_route.def: $(FINAL)/$(1)/5_route.odb ;

$(FINAL)/$(1)/%.spef: $(FINAL)/$(1)/%.def flow/extract.tcl
	$(call final_env,$(1)) DEF=$$< SPEF=$$@ openroad -no_splash -exit flow/extract.tcl > $(FINAL)/$(1)/logs/$$*_extract.log 2>&1

$(FINAL)/$(1)/5_3_eco.stamp: $(FINAL)/$(1)/5_route.odb $(FINAL)/$(1)/5_route.spef $(FINAL_SRC)/constraints/$(1).func.sdc \
    $(FLOW_COMMON) flow/eco.tcl flow/settings/$(1).tcl $(wildcard eco/settings_$(1).tcl) $(wildcard flow/eco_$(1).tcl) $(call final_eco_scripts,$(1)) \
    $$($(1)_FINAL_VIEWS) tools/tools.mk FORCE
	$$(call stamp,$$^,$(LAYOUT_VT) $(DONT_USE) $(REPAIR_CORNERS))

$(FINAL)/$(1)/5_3_eco.odb: $(FINAL)/$(1)/5_3_eco.stamp
	$(call final_late_env,$(1)) CORNERS="$(REPAIR_CORNERS)" $(PNR) flow/eco.tcl > $(FINAL)/$(1)/logs/5_3_eco.log 2>&1
	$(if $(filter $(1),$(FINAL_ECO_LEVELS)),$(call final_eco,$(1)))

$(FINAL)/$(1)/6_final.stamp: $(FINAL)/$(1)/5_3_eco.odb $(FLOW_COMMON) flow/finish.tcl \
    flow/settings/$(1).tcl $(wildcard eco/settings_$(1).tcl) $(wildcard flow/finish_$(1).tcl) $$($(1)_FINAL_VIEWS) tools/tools.mk FORCE
	$$(call stamp,$$^,$(LAYOUT_VT))

$(FINAL)/$(1)/6_final.odb: $(FINAL)/$(1)/6_final.stamp
	$(call final_late_env,$(1)) $(PNR) flow/finish.tcl > $(FINAL)/$(1)/logs/6_final.log 2>&1

$(FINAL)/$(1)/6_final.def $(FINAL)/$(1)/6_final.v: $(FINAL)/$(1)/6_final.odb ;

$(FINAL)/$(1)/reports/6_final.rpt: $(FINAL)/$(1)/6_final.odb $(FINAL)/$(1)/6_final.spef \
    $(FINAL_SRC)/constraints/$(1).func.sdc $(FLOW_COMMON) flow/final_timing.tcl
	$(call final_late_env,$(1)) CORNERS="$(REPAIR_CORNERS)" $(PNR) flow/final_timing.tcl > $(FINAL)/$(1)/logs/6_final_timing.log 2>&1

# GDS, with the final revision's blocks and the base's reused ones, merged again only when the
# content of its inputs changes (the reused blocks' files are hashed, not named)
$(FINAL)/$(1)/6_final_gds.stamp: $(FINAL)/$(1)/6_final.def flow/gds.py \
    $(foreach b,$(call final_blocks,$(1)),$(FINAL)/$(b)/$(b).lef $(FINAL)/$(b)/6_final.gds) FORCE
	$$(call stamp,$$^ $$($(1)_REUSED_FILES),$(GDS_ALLOW_EMPTY))

$(FINAL)/$(1)/6_final.gds: $(FINAL)/$(1)/6_final_gds.stamp
	klayout -zz -r flow/gds.py -rd design=$(1) -rd def_file=$(FINAL)/$(1)/6_final.def -rd gds_out=$$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(foreach m,$(MACROS_$(1)),$(PLATFORM_DIR)/lef/$(m).lef) $(foreach b,$(BLOCKS_$(1)),$(abspath $(call final_dir,$(b))/$(b).lef))" \
	  -rd gds_files="$(CELL_GDS) $(foreach b,$(BLOCKS_$(1)),$(abspath $(call final_dir,$(b))/6_final.gds))" \
	  -rd allow_empty="$(GDS_ALLOW_EMPTY)" > $(FINAL)/$(1)/logs/6_final_gds.log 2>&1

# Abstract: LEF, and one Liberty view per corner, each from a session with that corner alone
$(FINAL)/$(1)/$(1).abstract.sdc: $(FINAL_SRC)/constraints/$(1).func.sdc
	@mkdir -p $$(@D)
	grep -v set_driving_cell $$< > $$@

$(FINAL)/$(1)/$(1)_%.lib: $(FINAL)/$(1)/6_final.odb $(FINAL)/$(1)/6_final.spef $(FINAL)/$(1)/$(1).abstract.sdc \
    flow/abstract.tcl $(FLOW_COMMON)
	$(call final_late_env,$(1)) ABSTRACT_SDC=$(FINAL)/$(1)/$(1).abstract.sdc CORNERS=$$* \
	  $(PNR) flow/abstract.tcl > $(FINAL)/$(1)/logs/abstract_$$*.log 2>&1

$(FINAL)/$(1)/$(1).lef: $(FINAL)/$(1)/$(1)_slow.lib ;
endef

$(foreach level,$(FINAL_LEVELS),$(eval $(call final_rules,$(level))))

.PHONY: final final-src
final-src: $(FINAL)/src.done
final: $(foreach level,$(FINAL_LEVELS),final-timing-$(level) final-gds-$(level) final-abstract-$(level))

# Frozen floorplan of the final revision against the base at every level, on the final layouts as
# they stand. The shuffle unit is compared with itself, since the final revision reuses it.
level_lefs = $(TECH_LEF) $(CELL_LEFS) $(foreach m,$(MACROS_$(1)),$(PLATFORM_DIR)/lef/$(m).lef)
compare_frozen = LEVEL=$(1) BASE_DEF=$(2) FINAL_DEF=$(3) \
  BASE_LEFS="$(call level_lefs,$(1)) $(foreach b,$(BLOCKS_$(1)),$(BUILD)/$(b)/$(b).lef)" \
  FINAL_LEFS="$(call level_lefs,$(1)) $(foreach b,$(BLOCKS_$(1)),$(call final_dir,$(b))/$(b).lef)" \
  openroad -no_splash -exit checks/compare_frozen.tcl

COMPARE_TARGETS := $(addprefix compare-frozen-,$(LEVELS))
.PHONY: compare-frozen $(COMPARE_TARGETS) fault-frozen-pin fault-frozen-macro
compare-frozen: $(COMPARE_TARGETS)
$(COMPARE_TARGETS): compare-frozen-%:
	@mkdir -p $(FINAL)/reports
	@$(call compare_frozen,$*,$(BUILD)/$*/6_final.def,$(call final_dir,$*)/6_final.def) \
	  > $(FINAL)/reports/compare_frozen_$*.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|FROZEN)" $(FINAL)/reports/compare_frozen_$*.log || { tail -5 $(FINAL)/reports/compare_frozen_$*.log; status=1; }; \
	  exit $$status

# Planted faults: one pin and one macro of the final slice moved by 2.16 um, each of which the
# comparison must name
fault-frozen-pin fault-frozen-macro: FAULTS_OUT := $(FINAL)/faults
MOVE_PIN := awk '/^PINS/ { pins = 1 } pins && /^ +- op_valid / { found = 1 } \
  found && /PLACED|FIXED/ { match($$0, /\( [0-9]+/); x = substr($$0, RSTART + 2, RLENGTH - 2); \
  sub(/\( [0-9]+/, "( " x + 2160); found = 0 } { print }'
MOVE_MACRO := awk '!moved && $$3 == "fakeregfile_128x64" { $$8 = $$8 + 2160; moved = 1 } { print }'

fault-frozen-pin:
	@rm -rf $(FAULTS_OUT)/frozen_pin && mkdir -p $(FAULTS_OUT)/frozen_pin
	@$(MOVE_PIN) $(FINAL)/exu_slice/6_final.def > $(FAULTS_OUT)/frozen_pin/exu_slice.def
	$(call expect_failure,frozen_pin,$(call compare_frozen,exu_slice,$(BUILD)/exu_slice/6_final.def,$(FAULTS_OUT)/frozen_pin/exu_slice.def),^FAIL frozen/exu_slice/pins/op_valid: )

fault-frozen-macro:
	@rm -rf $(FAULTS_OUT)/frozen_macro && mkdir -p $(FAULTS_OUT)/frozen_macro
	@$(MOVE_MACRO) $(FINAL)/exu_slice/6_final.def > $(FAULTS_OUT)/frozen_macro/exu_slice.def
	$(call expect_failure,frozen_macro,$(call compare_frozen,exu_slice,$(BUILD)/exu_slice/6_final.def,$(FAULTS_OUT)/frozen_macro/exu_slice.def),^FAIL frozen/exu_slice/macros/g_bank.*u_macro: )

.PHONY: faults-frozen
faults-frozen:
	@failed=""; \
	for target in fault-frozen-pin fault-frozen-macro; do $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "FAULTS FAIL:$$failed"; exit 1; fi; echo "FAULTS PASS"

# Picture of the final top with its spare cells marked, drawn by KLayout from the routed DEF
.PHONY: final-pictures
final-pictures: doc/images/cabrera_exu_final_spares.png

doc/images/cabrera_exu_final_spares.png: $(FINAL)/cabrera_exu/6_final.def flow/picture_spares.py
	@mkdir -p $(@D)
	klayout -zz -r flow/picture_spares.py -rd def_file=$< -rd picture=$(abspath $@) -rd width=700 \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(foreach b,$(BLOCKS_cabrera_exu),$(abspath $(call final_dir,$(b))/$(b).lef))" \
	  > $(FINAL)/cabrera_exu/logs/spares_picture.log 2>&1
