.PHONY: handoff

HANDOFF := $(BUILD_DIR)/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_VIEWS := $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib $(HANDOFF)/$(TOP)_$(corner).spef) \
	$(HANDOFF)/$(TOP)_func.sdc $(HANDOFF)/$(TOP)_shift.sdc

handoff: $(HANDOFF)/check/pass

signoff: handoff

# COPIES
$(HANDOFF)/$(TOP).gds: $(FINAL).gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).v: $(call STAGE_DB,final)
	mkdir -p $(@D)
	cp $(FINAL).v $@

$(HANDOFF)/$(TOP)_%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

# ABSTRACT
$(eval $(call stamp,handoff/lef,flow/settings.tcl flow/handoff_lef.tcl $(call STAGE_DB,final) tools/tools.mk))
$(HANDOFF)/$(TOP).lef: $(HANDOFF)/lef/inputs.sha
	$(call layout,flow/handoff_lef.tcl,$(HANDOFF)/lef/lef.log)

# TIMING MODEL AND PARASITICS BY CORNER
# The timing model counts the driving cell of the clock port into every arc,
# so the views are timed with a copy of the functional SDC that has none.
$(HANDOFF)/undriven/func.sdc: constraints/func.sdc
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

define corner_views
$(eval $(call stamp,handoff/$(1),flow/settings.tcl flow/handoff_corner.tcl $(HANDOFF)/undriven/func.sdc $(call STAGE_DB,final) tools/tools.mk))
$(HANDOFF)/$(TOP)_$(1).lib $(HANDOFF)/$(TOP)_$(1).spef &: $(HANDOFF)/$(1)/inputs.sha
	HANDOFF_CORNER=$(1) $$(call layout,flow/handoff_corner.tcl,$(HANDOFF)/$(1)/views.log)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call corner_views,$(corner))))

# CHECKS
read_back = openroad -no_splash -threads 4 -exit $(1) > $(2) 2>&1
timer = sta -no_splash -exit $(1) > $(2) 2>&1

# The Liberty check of the fast corner compares the clock-to-output delays of
# all three, so the corners run from slow to fast.
HANDOFF_CHECKS := flow/handoff_check_lef.tcl flow/handoff_check_liberty.tcl flow/handoff_check_spef.tcl
$(HANDOFF)/check/pass: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call read_back,flow/handoff_check_lef.tcl,$(@D)/lef.log)
	grep -q '^LEF PASS' $(@D)/lef.log
	for corner in $(HANDOFF_CORNERS); do \
		HANDOFF_CORNER=$$corner $(call timer,flow/handoff_check_liberty.tcl,$(@D)/liberty_$$corner.log); \
		grep -q '^LIBERTY PASS' $(@D)/liberty_$$corner.log || exit 1; \
		HANDOFF_CORNER=$$corner $(call timer,flow/handoff_check_spef.tcl,$(@D)/spef_$$corner.log); \
		grep -q '^SPEF PASS' $(@D)/spef_$$corner.log || exit 1; \
	done
	touch $@
