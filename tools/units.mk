# Own cells by unit at each level, from a synthesis that keeps the hierarchy: make unit-cells
.PHONY: unit-cells
unit-cells: $(foreach level,$(LEVELS),$(BUILD)/$(level)/reports/unit_cells.rpt)

$(BUILD)/%/reports/unit_cells.rpt: tools/unit_cells.tcl $(SYNTH_SCRIPT)
	@mkdir -p $(BUILD)/$*/logs
	$(call level_env,$*) SDC=constraints/$*.func.sdc \
	  $(SYNTH) tools/unit_cells.tcl > $(BUILD)/$*/logs/unit_cells.log 2>&1
