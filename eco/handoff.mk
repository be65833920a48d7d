# Hand-off views of the final revision: the changed levels from their final build, the shuffle
# unit as the base built it
.PHONY: handoff-final
handoff-final: $(BUILD)/handoff/final/exu_slice/.done $(BUILD)/handoff/final/cabrera_exu/.done \
  $(BUILD)/handoff/final/exu_shuffle/.done

$(BUILD)/handoff/final/exu_shuffle/.done: $(BUILD)/handoff/exu_shuffle/.done
	@mkdir -p $(@D)
	cp $(BUILD)/handoff/exu_shuffle/* $(@D)/
	touch $@

define final_handoff
$(BUILD)/handoff/final/$(1)/.done: $(FINAL)/$(1)/6_final.gds $(FINAL)/$(1)/$(1).lef \
    $(foreach corner,$(VIEW_CORNERS),$(FINAL)/$(1)/$(1)_$(corner).lib) \
    $(FINAL)/$(1)/6_final.v $(FINAL)/$(1)/6_final.spef
	@mkdir -p $$(@D)
	cp $(FINAL)/$(1)/6_final.gds $$(@D)/$(1).gds
	cp $(FINAL)/$(1)/6_final.v $$(@D)/$(1).v
	cp $(FINAL)/$(1)/6_final.spef $$(@D)/$(1).spef
	cp $(FINAL)/$(1)/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(FINAL)/$(1)/$(1)_$(corner).lib) $$(@D)/
	cp $(FINAL_SRC)/constraints/$(1).func.sdc $(FINAL_SRC)/constraints/$(1).shift.sdc $$(@D)/
	touch $$@
endef
$(foreach level,exu_slice cabrera_exu,$(eval $(call final_handoff,$(level))))
