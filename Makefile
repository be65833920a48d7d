# Cabrera-EXU implementation flow

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

BUILD := build
LEVELS := exu_slice exu_shuffle cabrera_exu
PARTITIONS := exu_slice exu_shuffle

# Kit, read in place from the installed OpenROAD flow scripts
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Threshold flavours: synthesis maps to LVT and RVT, and layout may add SLVT only where repair needs it.
export SYNTH_VT := L R
export LAYOUT_VT := L R
export CELL_LEFS := $(foreach vt,$(sort $(SYNTH_VT) $(LAYOUT_VT)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Flops without a rising-edge scan twin, the platform's small cells, latches and the larger clock gates
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* SDF* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

export THREADS SEED CTS_HOOK

# Sources of each level
RTL_COMMON := rtl/exu_pkg.sv $(sort $(wildcard rtl/lib/*.sv))
RTL_exu_slice := $(RTL_COMMON) $(sort $(wildcard rtl/slice/*.sv))
RTL_exu_shuffle := $(RTL_COMMON) $(sort $(wildcard rtl/shuffle/*.sv))
RTL_cabrera_exu := $(RTL_COMMON) $(sort $(wildcard rtl/slice/*.sv rtl/shuffle/*.sv rtl/top/*.sv))

MACROS_exu_slice := fakeregfile_128x64
MACROS_exu_shuffle :=
MACROS_cabrera_exu :=
BLACKBOXES_cabrera_exu := exu_slice exu_shuffle
BLOCKS_cabrera_exu := exu_slice exu_shuffle

# Layout scripts that every stage reads
FLOW_COMMON := flow/platform.tcl

# Corners: repair from the clock tree on times setup at SS and hold at FF, and each hardened level
# gets a timing view at every corner.
REPAIR_CORNERS := slow fast
VIEW_CORNERS := slow typical fast

# Cell layouts for the GDS; the register-file macro ships none.
CELL_GDS := $(foreach vt,$(sort $(SYNTH_VT) $(LAYOUT_VT)),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fakeregfile_.*

# A stage is redone when the content of its inputs changes, not their dates. Its stamp holds the
# inputs' hashes and settings, and is rewritten only when these differ.
define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(2); sha256sum $(sort $(filter-out FORCE,$(1))); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define level_env
DESIGN=$(1) RESULTS=$(abspath $(BUILD)/$(1)) REPORTS=$(abspath $(BUILD)/$(1)/reports) \
LEVEL_SETTINGS=flow/settings/$(1).tcl MACROS="$(MACROS_$(1))" \
MACRO_LEFS="$(foreach m,$(MACROS_$(1)),$(PLATFORM_DIR)/lef/$(m).lef)" \
MACRO_LIBS="$(foreach m,$(MACROS_$(1)),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)" \
BLOCK_LEFS="$(foreach b,$(BLOCKS_$(1)),$(abspath $(BUILD)/$(b)/$(b).lef))" \
BLACKBOXES="$(BLACKBOXES_$(1))" RTL_FILES="$(RTL_$(1))"
endef

.PHONY: all partitions handoff ci-flow equivalence-slice clean FORCE
all: $(foreach level,$(PARTITIONS),timing-$(level)) floorplan-cabrera_exu
partitions: $(foreach level,$(PARTITIONS),timing-$(level))
handoff: $(foreach level,$(LEVELS),handoff-$(level)) handoff-final

define level_rules
.PHONY: synth-$(1) floorplan-$(1) place-$(1) timing-$(1) cts-$(1) global-$(1) route-$(1) eco-$(1) final-$(1)
.PHONY: gds-$(1) abstract-$(1) handoff-$(1)
synth-$(1): $(BUILD)/$(1)/1_synth.v
floorplan-$(1): $(BUILD)/$(1)/2_floorplan.odb $(BUILD)/$(1)/2_floorplan.png
place-$(1): $(BUILD)/$(1)/3_place.odb
timing-$(1): $(BUILD)/$(1)/reports/3_place_timing.rpt $(BUILD)/$(1)/3_place.png
cts-$(1): $(BUILD)/$(1)/4_cts.odb
global-$(1): $(BUILD)/$(1)/5_1_global.odb
route-$(1): $(BUILD)/$(1)/5_route.odb
eco-$(1): $(BUILD)/$(1)/5_3_eco.odb
final-$(1): $(BUILD)/$(1)/reports/6_final.rpt $(BUILD)/$(1)/6_final.png
gds-$(1): $(BUILD)/$(1)/6_final.gds
abstract-$(1): $(BUILD)/$(1)/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib)
handoff-$(1): $(BUILD)/handoff/$(1)/.done

# Synthesis
$(BUILD)/$(1)/1_synth.stamp: $(RTL_$(1)) constraints/$(1).func.sdc $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$$(call stamp,$$^,$(SYNTH_VT) $(DONT_USE) $(MACROS_$(1)) $(BLACKBOXES_$(1)) $(SEED))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.stamp
	@mkdir -p $(BUILD)/$(1)/logs
	$(call level_env,$(1)) SDC=constraints/$(1).func.sdc \
	  $(SYNTH) $(SYNTH_SCRIPT) > $(BUILD)/$(1)/logs/1_synth.log 2>&1

# Floorplan, power grid, pins and scan flops
$(BUILD)/$(1)/2_floorplan.stamp: $(BUILD)/$(1)/1_synth.v constraints/$(1).func.sdc $(FLOW_COMMON) \
    flow/floorplan.tcl flow/power_grid.tcl flow/pins.tcl flow/scan_swap.tcl flow/port_registers.tcl \
    flow/settings/$(1).tcl \
    $(wildcard flow/macros_$(1).tcl flow/outline_$(1).tcl flow/power_grid_$(1).tcl) \
    $(foreach b,$(BLOCKS_$(1)),$(BUILD)/$(b)/$(b).lef) tools/tools.mk FORCE
	$$(call stamp,$$^,$(LAYOUT_VT) $(DONT_USE) $(MACROS_$(1)))

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.stamp
	@mkdir -p $(BUILD)/$(1)/logs
	$(call level_env,$(1)) SDC=constraints/$(1).func.sdc \
	  $(PNR) flow/floorplan.tcl > $(BUILD)/$(1)/logs/2_floorplan.log 2>&1

# Global placement, scan stitching and placed netlist
$(BUILD)/$(1)/3_place.stamp: $(BUILD)/$(1)/2_floorplan.odb constraints/$(1).func.sdc $(FLOW_COMMON) \
    flow/place.tcl flow/scan_stitch.tcl flow/settings/$(1).tcl tools/tools.mk FORCE
	$$(call stamp,$$^,$(LAYOUT_VT) $(DONT_USE) $(SEED))

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/3_place.stamp
	$(call level_env,$(1)) SDC=constraints/$(1).func.sdc \
	  $(PNR) flow/place.tcl > $(BUILD)/$(1)/logs/3_place.log 2>&1

$(BUILD)/$(1)/2_floorplan.def: $(BUILD)/$(1)/2_floorplan.odb ;
$(BUILD)/$(1)/3_place.def $(BUILD)/$(1)/3_place.v $(BUILD)/$(1)/3_place.lef: $(BUILD)/$(1)/3_place.odb ;

# Clock tree, and repair at SS and FF
$(BUILD)/$(1)/4_cts.stamp: $(BUILD)/$(1)/3_place.odb constraints/$(1).func.sdc $(FLOW_COMMON) \
    flow/cts.tcl flow/settings/$(1).tcl $(wildcard flow/cts_$(1).tcl) $(CTS_HOOK) tools/tools.mk FORCE
	$$(call stamp,$$^,$(LAYOUT_VT) $(DONT_USE) $(REPAIR_CORNERS))

$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/4_cts.stamp
	$(call level_env,$(1)) SDC=constraints/$(1).func.sdc CORNERS="$(REPAIR_CORNERS)" \
	  $(PNR) flow/cts.tcl > $(BUILD)/$(1)/logs/4_cts.log 2>&1

# Global route and repair on its wires
$(BUILD)/$(1)/5_1_global.stamp: $(BUILD)/$(1)/4_cts.odb constraints/$(1).func.sdc $(FLOW_COMMON) \
    flow/global_route.tcl flow/settings/$(1).tcl $(wildcard flow/global_route_$(1).tcl) tools/tools.mk FORCE
	$$(call stamp,$$^,$(LAYOUT_VT) $(DONT_USE) $(REPAIR_CORNERS))

$(BUILD)/$(1)/5_1_global.odb: $(BUILD)/$(1)/5_1_global.stamp
	$(call level_env,$(1)) SDC=constraints/$(1).func.sdc CORNERS="$(REPAIR_CORNERS)" \
	  $(PNR) flow/global_route.tcl > $(BUILD)/$(1)/logs/5_1_global.log 2>&1

# Detailed route
$(BUILD)/$(1)/5_route.stamp: $(BUILD)/$(1)/5_1_global.odb $(FLOW_COMMON) flow/route.tcl \
    flow/settings/$(1).tcl tools/tools.mk FORCE
	$$(call stamp,$$^,$(LAYOUT_VT))

$(BUILD)/$(1)/5_route.odb: $(BUILD)/$(1)/5_route.stamp
	$(call level_env,$(1)) $(PNR) flow/route.tcl > $(BUILD)/$(1)/logs/5_route.log 2>&1

$(BUILD)/$(1)/5_route.def: $(BUILD)/$(1)/5_route.odb ;

# Parasitics of a routed layout, extracted by OpenROAD from its DEF with the platform's cut resistance
$(BUILD)/$(1)/%.spef: $(BUILD)/$(1)/%.def flow/extract.tcl
	$(call level_env,$(1)) DEF=$$< SPEF=$$@ openroad -no_splash -exit flow/extract.tcl > $(BUILD)/$(1)/logs/$$*_extract.log 2>&1

# Timing ECO on extracted parasitics
$(BUILD)/$(1)/5_3_eco.stamp: $(BUILD)/$(1)/5_route.odb $(BUILD)/$(1)/5_route.spef constraints/$(1).func.sdc $(FLOW_COMMON) \
    flow/eco.tcl flow/settings/$(1).tcl $(wildcard flow/eco_$(1).tcl) tools/tools.mk FORCE
	$$(call stamp,$$^,$(LAYOUT_VT) $(DONT_USE) $(REPAIR_CORNERS))

$(BUILD)/$(1)/5_3_eco.odb: $(BUILD)/$(1)/5_3_eco.stamp
	$(call level_env,$(1)) SDC=constraints/$(1).func.sdc CORNERS="$(REPAIR_CORNERS)" \
	  $(PNR) flow/eco.tcl > $(BUILD)/$(1)/logs/5_3_eco.log 2>&1

# Fill, final database and netlist
$(BUILD)/$(1)/6_final.stamp: $(BUILD)/$(1)/5_3_eco.odb $(FLOW_COMMON) flow/finish.tcl \
    flow/settings/$(1).tcl $(wildcard flow/finish_$(1).tcl) tools/tools.mk FORCE
	$$(call stamp,$$^,$(LAYOUT_VT))

$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/6_final.stamp
	$(call level_env,$(1)) $(PNR) flow/finish.tcl > $(BUILD)/$(1)/logs/6_final.log 2>&1

$(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.v: $(BUILD)/$(1)/6_final.odb ;

# Final timing on extracted wires, and the figures of the layout
$(BUILD)/$(1)/reports/6_final.rpt: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef \
    constraints/$(1).func.sdc $(FLOW_COMMON) flow/final_timing.tcl
	$(call level_env,$(1)) SDC=constraints/$(1).func.sdc CORNERS="$(REPAIR_CORNERS)" \
	  $(PNR) flow/final_timing.tcl > $(BUILD)/$(1)/logs/6_final_timing.log 2>&1

# GDS, merged by KLayout with the kit's layer map; a macro that ships no layout stays an empty cell.
# The merged file's header holds the date it was written, so it is merged again only when the
# content of the DEF, the script or a block's abstract or GDS changes, never for a newer date.
$(BUILD)/$(1)/6_final_gds.stamp: $(BUILD)/$(1)/6_final.def flow/gds.py \
    $(foreach b,$(BLOCKS_$(1)),$(BUILD)/$(b)/$(b).lef $(BUILD)/$(b)/6_final.gds) FORCE
	$$(call stamp,$$^,$(GDS_ALLOW_EMPTY))

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final_gds.stamp
	klayout -zz -r flow/gds.py -rd design=$(1) -rd def_file=$(BUILD)/$(1)/6_final.def -rd gds_out=$$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(foreach m,$(MACROS_$(1)),$(PLATFORM_DIR)/lef/$(m).lef) $(foreach b,$(BLOCKS_$(1)),$(abspath $(BUILD)/$(b)/$(b).lef))" \
	  -rd gds_files="$(CELL_GDS) $(foreach b,$(BLOCKS_$(1)),$(abspath $(BUILD)/$(b)/6_final.gds))" \
	  -rd allow_empty="$(GDS_ALLOW_EMPTY)" > $(BUILD)/$(1)/logs/6_final_gds.log 2>&1

# Abstract: LEF, and one Liberty view per corner, each from a session with that corner alone
$(BUILD)/$(1)/$(1).abstract.sdc: constraints/$(1).func.sdc
	@mkdir -p $$(@D)
	grep -v set_driving_cell $$< > $$@

$(BUILD)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef $(BUILD)/$(1)/$(1).abstract.sdc \
    flow/abstract.tcl $(FLOW_COMMON)
	$(call level_env,$(1)) ABSTRACT_SDC=$(BUILD)/$(1)/$(1).abstract.sdc CORNERS=$$* \
	  $(PNR) flow/abstract.tcl > $(BUILD)/$(1)/logs/abstract_$$*.log 2>&1

$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/$(1)_slow.lib ;

# Hand-off views
$(BUILD)/handoff/$(1)/.done: $(BUILD)/$(1)/6_final.gds $(BUILD)/$(1)/$(1).lef \
    $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib) \
    $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final.spef constraints/$(1).func.sdc constraints/$(1).shift.sdc
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/6_final.gds $$(@D)/$(1).gds
	cp $(BUILD)/$(1)/6_final.v $$(@D)/$(1).v
	cp $(BUILD)/$(1)/6_final.spef $$(@D)/$(1).spef
	cp $(BUILD)/$(1)/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib) $$(@D)/
	cp constraints/$(1).func.sdc constraints/$(1).shift.sdc $$(@D)/
	touch $$@

# Placed timing at SS with estimated parasitics
$(BUILD)/$(1)/3_place_timing.stamp: $(BUILD)/$(1)/3_place.odb constraints/$(1).func.sdc $(FLOW_COMMON) \
    flow/report_timing.tcl $(wildcard flow/paths_$(1).tcl) flow/settings/$(1).tcl FORCE
	$$(call stamp,$$^,$(LAYOUT_VT))

$(BUILD)/$(1)/reports/3_place_timing.rpt: $(BUILD)/$(1)/3_place_timing.stamp
	$(call level_env,$(1)) SDC=constraints/$(1).func.sdc STAGE=3_place \
	  $(PNR) flow/report_timing.tcl > $(BUILD)/$(1)/logs/3_place_timing.log 2>&1

# Layout pictures, drawn by OpenROAD from the DEF
$(BUILD)/$(1)/%.png: $(BUILD)/$(1)/%.def flow/picture.tcl
	$(call level_env,$(1)) STAGE=$$* QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD)/$(1)/logs/$$*_picture.log 2>&1
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Continuous integration: the lane slice through global placement and placed timing
ci-flow: timing-exu_slice
	@grep -H -A3 "^worst setup slack\|^total negative slack" $(BUILD)/exu_slice/reports/3_place_timing.rpt

# Equivalence of the placed lane slice with its RTL
equivalence-slice: $(BUILD)/exu_slice/3_place.v
	$(call level_env,exu_slice) EQUIV_WALL=$(EQUIV_WALL) $(EQUIV_JOB) > $(BUILD)/exu_slice/logs/equivalence.log 2>&1

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

include checks/checks.mk
include tools/units.mk

# Top level only: congestion around the sensor keep-out after global route
.PHONY: congestion-cabrera_exu
congestion-cabrera_exu: $(BUILD)/cabrera_exu/reports/5_global_keepout.rpt

$(BUILD)/cabrera_exu/reports/5_global_keepout.rpt: $(BUILD)/cabrera_exu/5_1_global.odb \
    flow/congestion_cabrera_exu.tcl flow/settings/cabrera_exu.tcl $(FLOW_COMMON)
	$(call level_env,cabrera_exu) $(PNR) flow/congestion_cabrera_exu.tcl > $(BUILD)/cabrera_exu/logs/5_global_keepout.log 2>&1

# The top's timed stages follow the partitions' timing views, which its settings read.
TOP_VIEWS := $(foreach b,$(BLOCKS_cabrera_exu),$(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(b)/$(b)_$(corner).lib))
$(foreach stage,3_place_timing 4_cts 5_1_global 5_3_eco 6_final,$(BUILD)/cabrera_exu/$(stage).stamp): $(TOP_VIEWS)

# The top alone: make top-STAGE takes the partitions' views as they stand. Their rules give way to
# empty ones, so no partition stage runs from here, while the stamps still redo a top stage whose
# views changed.
TOP_STAGES := $(addprefix top-,floorplan place timing cts global route eco final gds congestion)
.PHONY: $(TOP_STAGES)
$(TOP_STAGES): top-%:
	$(MAKE) TOP_ALONE=1 $*-cabrera_exu

ifdef TOP_ALONE
$(TOP_VIEWS): ;
endif

include eco/final.mk
include eco/bench.mk
include eco/handoff.mk
include eco/checks.mk
include eco/eco1.mk
