.PHONY: cts route eco final drc-extra picture checks-routed check-selftest-routed signoff signoff-quick

# The stages after stitching are the long ones and run on eight threads.
BACKEND_STAGES := $(call STAGE_DB,cts) $(call STAGE_DB,route) $(call STAGE_DB,eco) $(call STAGE_DB,final)
$(BACKEND_STAGES): private LAYOUT_THREADS := 8

PYTHON_EXE ?= python3
PLATFORM_LYT := $(PLATFORM)/sg13g2.lyt
CELL_GDS := $(PLATFORM)/gds/sg13g2_stdcell.gds
SRAM_GDS := $(foreach master,$(SRAM_MASTERS),$(KIT)/sg13g2_sram/gds/$(master).gds)
FINAL := $(BUILD_DIR)/final/$(TOP)

# CLOCK TREE
cts: $(call STAGE_DB,cts)

$(eval $(call stamp,cts,$(FLOW_COMMON) flow/corners.tcl flow/cts.tcl flow/sram_clock_offset.tcl $(call STAGE_DB,stitch)))
$(call STAGE_DB,cts): $(BUILD_DIR)/cts/inputs.sha
	$(call layout,flow/cts.tcl,$(@D)/cts.log)

# ROUTING
route: $(call STAGE_DB,route)

$(eval $(call stamp,route,$(FLOW_COMMON) flow/corners.tcl flow/route.tcl $(call STAGE_DB,cts)))
$(call STAGE_DB,route): $(BUILD_DIR)/route/inputs.sha
	$(call layout,flow/route.tcl,$(@D)/route.log)

# EXTRACTION
# parasitics FOLDER: one SPEF for each corner from the stage's DEF
define parasitics
$(eval $(call stamp,$(1)/parasitics,flow/settings.tcl flow/parasitics.tcl flow/extract.tcl $(call STAGE_DB,$(1)) tools/tools.mk))
$(BUILD_DIR)/$(1)/parasitics/slow.spef: $(BUILD_DIR)/$(1)/parasitics/inputs.sha
	$$(call extract,$(BUILD_DIR)/$(1)/$(TOP).def,$(BUILD_DIR)/$(1)/parasitics,$(BUILD_DIR)/$(1)/parasitics/extract.log)
endef
$(eval $(call parasitics,route))
$(eval $(call parasitics,final))

# ECO ON THE EXTRACTED ROUTED DESIGN
eco: $(call STAGE_DB,eco)

$(eval $(call stamp,eco,$(FLOW_COMMON) flow/corners.tcl flow/eco.tcl $(call STAGE_DB,route) $(BUILD_DIR)/route/parasitics/slow.spef))
$(call STAGE_DB,eco): $(BUILD_DIR)/eco/inputs.sha
	$(call layout,flow/eco.tcl,$(@D)/eco.log)

# FILL, FINAL VIEWS AND GDS
# The flow's last timing, on the final layout as sign-off extracts it, one
# mode and corner a session
TIMING_VIEWS := func_slow func_fast shift_slow shift_fast
FINAL_TIMING := $(foreach view,$(TIMING_VIEWS),$(BUILD_DIR)/final/timing/$(view).log)
final: $(FINAL).gds $(FINAL_TIMING)

define final_timing
$(eval $(call stamp,final/timing/$(1),$(FLOW_COMMON) constraints/shift.sdc flow/corners.tcl flow/final_timing.tcl flow/sram_clock_offset.tcl $(BUILD_DIR)/final/parasitics/slow.spef))
$(BUILD_DIR)/final/timing/$(1).log: $(BUILD_DIR)/final/timing/$(1)/inputs.sha
	TIMING_MODE=$(word 1,$(subst _, ,$(1))) TIMING_CORNER=$(word 2,$(subst _, ,$(1))) $$(call layout,flow/final_timing.tcl,$$@)
endef
$(foreach view,$(TIMING_VIEWS),$(eval $(call final_timing,$(view))))

$(eval $(call stamp,final,$(FLOW_COMMON) flow/corners.tcl flow/finish.tcl flow/metal_fill.json $(call STAGE_DB,eco)))
$(call STAGE_DB,final): $(BUILD_DIR)/final/inputs.sha
	$(call layout,flow/finish.tcl,$(@D)/finish.log)

$(FINAL).gds: $(call STAGE_DB,final) flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(TOP) $(FINAL).def $@ $(PLATFORM_LYT) \
		$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(CELL_GDS) $(SRAM_GDS) > $(@D)/gds.log 2>&1

picture: $(FINAL).png

$(FINAL).png: $(call STAGE_DB,final) flow/layout_picture.tcl
	PICTURE_DEF=$(FINAL).def PICTURE_PNG=$@ $(call image,flow/layout_picture.tcl,$(@D)/picture.log)

# OWN CHECKS ON THE ROUTED DESIGN
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(foreach master,$(SRAM_MASTERS),$(KIT)/sg13g2_sram/verilog/$(master).v) \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
ROUTED_CHECKS := $(BUILD_DIR)/checks/routed
checks-routed: $(FINAL).gds
	mkdir -p $(ROUTED_CHECKS)
	tclsh flow/checks/excluded_cells.tcl $(BUILD_DIR)/setup/dont_use.txt $(FINAL).v
	CHECK_DEF=$(FINAL).def $(call layout,flow/checks/hold_buffers.tcl,$(ROUTED_CHECKS)/hold_buffers.log)
	CHECK_DEF=$(FINAL).def $(call layout,flow/checks/routed_area.tcl,$(ROUTED_CHECKS)/routed_area.log)
	flow/checks/scan_flush.sh $(FINAL).v $(ROUTED_CHECKS)/scan_flush
	$(call four_state,flow/checks/reset_known_tb.sv $(FINAL).v $(CELL_MODELS),hebe_hre_reset_tb,$(ROUTED_CHECKS)/reset_known.log)
	grep -q '^RESET KNOWN PASS' $(ROUTED_CHECKS)/reset_known.log

# Each check on the routed design also runs once on a bad copy of its input.
ROUTED_SELFTEST := $(BUILD_DIR)/selftest_routed
check-selftest: check-selftest-routed
check-selftest-routed: $(FINAL).gds
	rm -rf $(ROUTED_SELFTEST)
	mkdir -p $(ROUTED_SELFTEST)
	sed '0,/\.SCD(\([^)]*\))/s//.SCD(1'"'"'b0)/' $(FINAL).v > $(ROUTED_SELFTEST)/broken_chain.v
	! flow/checks/scan_flush.sh $(ROUTED_SELFTEST)/broken_chain.v $(ROUTED_SELFTEST)/scan_flush
	grep -q 'never came out\|bit .* is' $(ROUTED_SELFTEST)/scan_flush/run.log
	sed 's/\.\([XYQ]\)(host_tready)/.\1(host_tready_cut)/' $(FINAL).v > $(ROUTED_SELFTEST)/cut_output.v
	! $(call four_state,flow/checks/reset_known_tb.sv $(ROUTED_SELFTEST)/cut_output.v $(CELL_MODELS),hebe_hre_reset_tb,$(ROUTED_SELFTEST)/reset_known.log)
	grep -q 'RESET KNOWN FAIL' $(ROUTED_SELFTEST)/reset_known.log
	grep -v ' FILLER_' $(FINAL).def > $(ROUTED_SELFTEST)/unfilled.def
	! ( CHECK_DEF=$(ROUTED_SELFTEST)/unfilled.def $(call layout,flow/checks/routed_area.tcl,$(ROUTED_SELFTEST)/routed_area.log) )
	grep -q '^FAIL: rows are not filled' $(ROUTED_SELFTEST)/routed_area.log
	@echo "every routed check failed on its bad input"

# SIGN-OFF
# Rebuilds the released levels from the sources, runs their own checks and
# then the sign-off command on the four configurations: revision 5, the
# 130 MHz grade, the low-power layout and the compact layout. Revision 3's
# final layout (a metal-only ECO on the spare layout, so release 1.1,
# revision 2 and the spare layout are built under it) is built as the frame
# that the others' frozen checks compare with, and is not signed off here.
# The layouts build two at a time, then their proofs and then their checks,
# so that no two calls check the stamps of one build folder at once (two
# that did failed on a stamp's temporary file), and the four runs go side
# by side on three cores each, with their output in build/signoff_NAME.log. The command's
# verdict is OPEN while signoff/pending lists misses. SIGNOFF_ARGS passes
# options such as --record to the command.
SIGNOFF_ARGS ?=
SIGNOFF_WAVES := $(TOP)_rev5,$(TOP)_130,$(TOP)_lp,$(TOP)_compact
SIGNOFF_COUNT := 4
SIGNOFF_JOBS := 3
signoff:
	$(MAKE) --no-print-directory -j 2 rev3-final rev5-final g130-final lp-final compact-final
	$(MAKE) --no-print-directory -j 2 rev5-equiv g130-equiv lp-equiv compact-equiv
	$(MAKE) --no-print-directory -j 2 rev5-checks g130-checks lp-checks compact-checks
	@failed=0; \
	for wave in $(SIGNOFF_WAVES); do \
		jobs=""; \
		for name in $$(echo $$wave | tr , ' '); do \
			signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) signoff/$$name.toml > $(BUILD_DIR)/signoff_$$name.log 2>&1 & \
			jobs="$$jobs $$!:$$name"; \
		done; \
		for job in $$jobs; do \
			wait $${job%%:*} || failed=$$((failed + 1)); \
			name=$${job#*:}; \
			echo "== $$name"; \
			tail -n 40 $(BUILD_DIR)/signoff_$$name.log; \
		done; \
	done; \
	echo "signoff: $$failed of $(SIGNOFF_COUNT) configurations failed"; \
	test $$failed -eq 0

signoff-quick: $(FINAL).gds
	signoff run signoff/$(TOP).toml --only slack,electrical

# KIT'S EXTRA RULES
# Whole runs leave the kit's extra DRC rules out, as the release bar does at
# this size. This runs the drc check alone with them, on the final GDS.
DRC_EXTRA := $(BUILD_DIR)/drc_extra
drc-extra: $(FINAL).gds
	mkdir -p $(DRC_EXTRA)
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$(TOP).toml > $(DRC_EXTRA)/$(TOP).toml
	grep -q '^extra_rules = true$$' $(DRC_EXTRA)/$(TOP).toml
	signoff run -j 4 $(DRC_EXTRA)/$(TOP).toml --only drc --out $(DRC_EXTRA)/signoff

# drc-extra-NAME does the same for configuration signoff/hebe_hre_NAME.toml
# on the GDS that it names, which must be built first.
drc-extra-%:
	mkdir -p $(BUILD_DIR)/drc_extra_$*
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$(TOP)_$*.toml > $(BUILD_DIR)/drc_extra_$*/$(TOP)_$*.toml
	grep -q '^extra_rules = true$$' $(BUILD_DIR)/drc_extra_$*/$(TOP)_$*.toml
	signoff run -j 4 $(BUILD_DIR)/drc_extra_$*/$(TOP)_$*.toml --only drc --out $(BUILD_DIR)/drc_extra_$*/signoff
