.PHONY: handoff handoff-views

HANDOFF := $(BUILD_DIR)/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift
HANDOFF_VIEWS := $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib $(HANDOFF)/$(TOP)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(TOP)_$(mode).sdc)

# The sign-off run that the release rests on
SIGNOFF_RUN ?= build/signoff/$(TOP)

# At the top, make handoff builds the views of the released levels, which
# their make includes add; release 1.1's views are make handoff-views.
ifneq ($(or $(REVISION),1),1)
handoff: handoff-views $(HANDOFF)/power_pins.csv $(HANDOFF)/cells/dont_use.txt $(HANDOFF)/signoff/report.json
endif
handoff-views: $(HANDOFF)/check/pass

# COPIES
$(HANDOFF)/$(TOP).gds: $(FINAL).gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).v: $(call STAGE_DB,final)
	mkdir -p $(@D)
	cp $(FINAL).v $@

$(HANDOFF)/cells/dont_use.txt: flow/dont_use.tcl $(BUILD_DIR)/setup/dont_use.txt
	mkdir -p $(@D)
	cp flow/dont_use.tcl $(@D)/dont_use.tcl
	cp $(BUILD_DIR)/setup/dont_use.log $(@D)/dont_use.log
	cp $(BUILD_DIR)/setup/dont_use.txt $@

# ABSTRACT
$(eval $(call stamp,handoff/lef,flow/settings.tcl flow/handoff_lef.tcl $(call STAGE_DB,final) tools/tools.mk))
$(HANDOFF)/$(TOP).lef: $(HANDOFF)/lef/inputs.sha
	$(call layout,flow/handoff_lef.tcl,$(HANDOFF)/lef/lef.log)

# Supply pins of the abstract, a shape a row
$(HANDOFF)/power_pins.csv: $(HANDOFF)/$(TOP).lef flow/power_pins.py
	python3 flow/power_pins.py $< $@ > $(HANDOFF)/lef/power_pins.log

# PARASITICS AND TIMING MODEL BY CORNER
# The SPEF views are the final stage's extraction, which is sign-off's. The
# timing model counts the driving cell of the clock port into every arc, so
# the views are timed with a copy of the functional SDC that has none.
FINAL_PARASITICS := $(BUILD_DIR)/final/parasitics

$(HANDOFF)/undriven/func.sdc: $(FUNC_SDC)
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

define corner_views
$(HANDOFF)/$(TOP)_$(1).spef: $(FINAL_PARASITICS)/slow.spef
	mkdir -p $$(@D)
	cp $(FINAL_PARASITICS)/$(firstword $(subst _, ,$(1))).spef $$@

$(eval $(call stamp,handoff/$(1),flow/settings.tcl flow/handoff_corner.tcl $(HANDOFF)/undriven/func.sdc $(call STAGE_DB,final) $(HANDOFF)/$(TOP)_$(1).spef tools/tools.mk))
$(HANDOFF)/$(TOP)_$(1).lib: $(HANDOFF)/$(1)/inputs.sha
	HANDOFF_CORNER=$(1) $$(call layout,flow/handoff_corner.tcl,$(HANDOFF)/$(1)/views.log)
	grep '^slack ' $(HANDOFF)/$(1)/views.log
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call corner_views,$(corner))))

# STAND-ALONE CONSTRAINTS
# The committed SDCs are timed on the views at the slow and fast corners,
# which gives the clock arrival that their budgets count from. The hand-off
# SDCs carry those budgets as numbers against the clock ports. A speed grade
# has a functional SDC of its own.
mode_sdc = $(if $(filter func,$(1)),$(FUNC_SDC),constraints/$(1).sdc)
read_back = openroad -no_splash -threads 4 -exit $(1) > $(2) 2>&1
timer = sta -no_splash -exit $(1) > $(2) 2>&1
BUDGET_CORNERS := slow_1p08V_125C fast_1p32V_m40C

define port_timing
$(HANDOFF)/sdc/$(1)_$(2)_committed.txt: $(call mode_sdc,$(1)) flow/handoff_ports.tcl $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_$(2).spef
	mkdir -p $$(@D)
	HANDOFF_CORNER=$(2) HANDOFF_MODE=$(1) HANDOFF_SDC=$(call mode_sdc,$(1)) HANDOFF_FIGURES=$$@ \
		$$(call timer,flow/handoff_ports.tcl,$$(@D)/$(1)_$(2)_committed.log)
	grep -q '^reference ' $$(@D)/$(1)_$(2)_committed.log
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(BUDGET_CORNERS),$(eval $(call port_timing,$(mode),$(corner)))))

define mode_constraints
$(HANDOFF)/$(TOP)_$(1).sdc: $(call mode_sdc,$(1)) flow/handoff_sdc.tcl \
		$(HANDOFF)/sdc/$(1)_slow_1p08V_125C_committed.txt $(HANDOFF)/sdc/$(1)_fast_1p32V_m40C_committed.txt
	tclsh flow/handoff_sdc.tcl $$< $(HANDOFF)/sdc/$(1)_slow_1p08V_125C_committed.txt \
		$(HANDOFF)/sdc/$(1)_fast_1p32V_m40C_committed.txt $$@
	! grep -n -E 'at_mean_arrival|mean_clock_arrival|^ *source |(^| )/[a-z]' $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call mode_constraints,$(mode))))

# CHECKS
# Each view is read back once. The Liberty check of the fast corner compares
# the clock-to-output delays of all three, so the corners run from slow to
# fast. The SDCs are read without sign-off's SDC procedures, and must time
# the port paths as the committed ones do at the corner their budgets come
# from.
CHECK := $(HANDOFF)/check
HANDOFF_CHECKS := $(CHECK)/gds.pass $(CHECK)/lef.pass $(CHECK)/liberty.pass \
	$(foreach corner,$(HANDOFF_CORNERS),$(CHECK)/spef_$(corner).pass) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(BUDGET_CORNERS),$(CHECK)/sdc_$(mode)_$(corner).pass)) \
	$(foreach corner,$(BUDGET_CORNERS),$(CHECK)/arcs_$(corner).pass) \
	$(HANDOFF)/top/pass

$(CHECK)/pass: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	touch $@

$(CHECK)/gds.pass: $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef flow/handoff_check_gds.py
	mkdir -p $(@D)
	$(PYTHON_EXE) flow/handoff_check_gds.py $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef $(SRAM_MASTERS) > $(@D)/gds.log 2>&1
	grep -q '^GDS PASS' $(@D)/gds.log
	touch $@

$(CHECK)/lef.pass: $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v flow/handoff_check_lef.tcl
	mkdir -p $(@D)
	$(call read_back,flow/handoff_check_lef.tcl,$(@D)/lef.log)
	grep -q '^LEF PASS' $(@D)/lef.log
	touch $@

$(CHECK)/liberty.pass: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib) flow/handoff_check_liberty.tcl
	mkdir -p $(@D)
	rm -f $(foreach corner,$(HANDOFF_CORNERS),$(@D)/$(corner).txt)
	for corner in $(HANDOFF_CORNERS); do \
		HANDOFF_CORNER=$$corner $(call timer,flow/handoff_check_liberty.tcl,$(@D)/liberty_$$corner.log); \
		grep -q '^LIBERTY PASS' $(@D)/liberty_$$corner.log || exit 1; \
	done
	touch $@

$(CHECK)/spef_%.pass: $(HANDOFF)/$(TOP)_%.spef $(HANDOFF)/$(TOP).v flow/handoff_check_spef.tcl
	mkdir -p $(@D)
	HANDOFF_CORNER=$* $(call timer,flow/handoff_check_spef.tcl,$(@D)/spef_$*.log)
	grep -q '^SPEF PASS' $(@D)/spef_$*.log
	touch $@

define sdc_check
$(CHECK)/sdc_$(1)_$(2).pass: $(HANDOFF)/$(TOP)_$(1).sdc $(HANDOFF)/sdc/$(1)_$(2)_committed.txt flow/handoff_ports.tcl
	mkdir -p $$(@D)
	HANDOFF_CORNER=$(2) HANDOFF_MODE=$(1) HANDOFF_SDC=$(HANDOFF)/$(TOP)_$(1).sdc \
		HANDOFF_FIGURES=$$(@D)/sdc_$(1)_$(2).txt HANDOFF_COMMITTED=$(HANDOFF)/sdc/$(1)_$(2)_committed.txt \
		$$(call timer,flow/handoff_ports.tcl,$$(@D)/sdc_$(1)_$(2).log)
	grep -q '^SDC PASS' $$(@D)/sdc_$(1)_$(2).log
	touch $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(BUDGET_CORNERS),$(eval $(call sdc_check,$(mode),$(corner)))))

# Timing model against the flat design, arc by arc
$(CHECK)/arcs_%.pass: $(HANDOFF)/$(TOP)_%.lib $(HANDOFF)/$(TOP)_%.spef $(HANDOFF)/$(TOP).v flow/handoff_arcs.tcl
	mkdir -p $(@D)
	HANDOFF_CORNER=$* HANDOFF_SIDE=flat $(call timer,flow/handoff_arcs.tcl,$(@D)/arcs_$*_flat.log)
	HANDOFF_CORNER=$* HANDOFF_SIDE=model $(call timer,flow/handoff_arcs.tcl,$(@D)/arcs_$*_model.log)
	grep -q '^ARCS DONE' $(@D)/arcs_$*_model.log
	cat $(@D)/arcs_$*.txt
	touch $@

# TEST TOP
# A top with the block placed from its abstract, its supplies on a top grid
# and some signal pins of each edge routed to pins of the top.
TEST_TOP_PINS_PER_EDGE := 4
$(HANDOFF)/top/pass: $(HANDOFF)/$(TOP).lef flow/handoff_top_netlist.tcl flow/handoff_top.tcl flow/settings.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	tclsh flow/handoff_top_netlist.tcl $(HANDOFF)/$(TOP).lef $(@D)/$(TOP)_test_top.v $(TEST_TOP_PINS_PER_EDGE)
	$(call layout,flow/handoff_top.tcl,$(@D)/top.log)
	grep 'signal nets routed' $(@D)/top.log
	touch $@

# SIGN-OFF REPORTS
# The run's report and a short summary of each check are copied with the
# views. A missing run stops the hand-off.
$(SIGNOFF_RUN)/report.json:
	@echo "handoff: $(SIGNOFF_RUN) holds no sign-off report; run the sign-off or set SIGNOFF_RUN"
	@exit 1

$(HANDOFF)/signoff/report.json: $(SIGNOFF_RUN)/report.json flow/handoff_signoff.tcl $(FINAL).def
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $< $@
	tclsh flow/handoff_signoff.tcl $@ $(FINAL).def $(@D)
