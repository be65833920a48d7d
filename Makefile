# Cabrera-EXU implementation flow

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

BUILD := build
LEVELS := exu_slice exu_shuffle cabrera_exu
PARTITIONS := exu_slice exu_shuffle

# Kit
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Threshold flavours: synthesis maps to LVT and RVT, and layout may add SLVT only where repair needs it.
export SYNTH_VT := L R
export LAYOUT_VT := L R
export CELL_LEFS := $(foreach vt,$(sort $(SYNTH_VT) $(LAYOUT_VT)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Flops without a rising-edge scan twin, the platform's small cells, latches and the larger clock gates
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* SDF* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

export THREADS SEED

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

.PHONY: all partitions ci-flow eqcheck-slice clean FORCE
all: $(foreach level,$(PARTITIONS),timing-$(level)) floorplan-cabrera_exu
partitions: $(foreach level,$(PARTITIONS),timing-$(level))

define level_rules
.PHONY: synth-$(1) floorplan-$(1) place-$(1) timing-$(1)
synth-$(1): $(BUILD)/$(1)/1_synth.v
floorplan-$(1): $(BUILD)/$(1)/2_floorplan.odb $(BUILD)/$(1)/2_floorplan.png
place-$(1): $(BUILD)/$(1)/3_place.odb
timing-$(1): $(BUILD)/$(1)/reports/3_place_timing.rpt $(BUILD)/$(1)/3_place.png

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
$(BUILD)/$(1)/3_place.def $(BUILD)/$(1)/3_place.v $(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/3_place.odb ;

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
eqcheck-slice: $(BUILD)/exu_slice/3_place.v
	$(call level_env,exu_slice) EQUIV_WALL=$(EQUIV_WALL) $(EQUIV_JOB) > $(BUILD)/exu_slice/logs/eqcheck.log 2>&1

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

include checks/checks.mk
