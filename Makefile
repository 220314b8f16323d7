TOP := hebe_hre
BUILD_DIR := build
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_MASTERS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

SLOW_LIB := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIBS := $(foreach master,$(SRAM_MASTERS),$(KIT)/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
SRAM_LEFS := $(foreach master,$(SRAM_MASTERS),$(KIT)/sg13g2_sram/lef/$(master).lef)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

comma := ,
empty :=
space := $(empty) $(empty)

export TOP BUILD_DIR SLOW_LIB SRAM_SLOW_LIBS TECH_LEF CELL_LEF SRAM_LEFS RTL_FILES

# ONE MAKE AT A TIME
# Two make calls in one build folder would write the same stamps and stage
# outputs, so each call runs its goals in an inner make under a lock on the
# folder. The inner make and its sub-makes see BUILD_LOCKED and do not lock
# again.
ifndef BUILD_LOCKED
GOALS := $(or $(MAKECMDGOALS),all)
BUILD_LOCK := $(BUILD_DIR)/.make.lock

.PHONY: $(GOALS)
$(firstword $(GOALS)):
	@mkdir -p $(BUILD_DIR) && \
		{ flock -n $(BUILD_LOCK) true || echo "make: waiting for another make in $(BUILD_DIR)"; } && \
		flock $(BUILD_LOCK) $(MAKE) --no-print-directory BUILD_LOCKED=1 $(GOALS)

$(wordlist 2,$(words $(GOALS)),$(GOALS)): $(firstword $(GOALS)) ;
else

include tools/tools.mk
-include model/murphi/model.mk

.PHONY: all setup synth units floorplan place equiv early checks check-selftest signoff-design mutants ci clean FORCE
.DELETE_ON_ERROR:

all: place equiv checks

# CONTENT STAMPS
# A stage is rebuilt only when the content of its inputs changes: each stamp
# holds their hashes and is rewritten only when one differs.
define stamp
$(BUILD_DIR)/$(1)/inputs.sha: FORCE $(2)
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# LEVELS
# A layout level after release 1.1 has a settings file of its own, which
# every stage script reads through flow/settings.tcl.
FUNC_SDC ?= constraints/func.sdc
LEVEL_SETTINGS ?=
LEVEL_COMMON := $(if $(LEVEL_SETTINGS),$(LEVEL_SETTINGS) $(FUNC_SDC) flow/clock_gates.tcl)
FLOW_COMMON := flow/settings.tcl flow/setup.tcl flow/parasitics.tcl constraints/func.sdc $(BUILD_DIR)/setup/dont_use.txt tools/tools.mk \
	$(LEVEL_COMMON)
STAGE_DB = $(BUILD_DIR)/$(1)/$(TOP).odb

# Extra benches that revision 4's and 5's bench patches change, copied beside each
# later level's patched sources
PATCHED_BENCHES := tests/hebe_hre_rebuild_tb.sv tests/hebe_hre_apb_tb.sv

# SETUP
setup: $(BUILD_DIR)/setup/dont_use.txt

$(eval $(call stamp,setup,flow/dont_use.tcl $(SLOW_LIB)))
$(BUILD_DIR)/setup/dont_use.txt: $(BUILD_DIR)/setup/inputs.sha
	tclsh flow/dont_use.tcl $(SLOW_LIB) $@ > $(@D)/dont_use.log

# SYNTHESIS
synth: $(BUILD_DIR)/synth/$(TOP).v

$(eval $(call stamp,synth,$(RTL_FILES) tools/synth.tcl $(FUNC_SDC) $(BUILD_DIR)/setup/dont_use.txt))
$(BUILD_DIR)/synth/$(TOP).v: $(BUILD_DIR)/synth/inputs.sha
	rm -rf $(@D)/stages
	$(call synthesize,$@,$(@D)/stages,$(BUILD_DIR)/setup/dont_use.txt,$(FUNC_SDC),$(@D)/synth.log)
	tclsh flow/checks/excluded_cells.tcl $(BUILD_DIR)/setup/dont_use.txt $@

# Cell count by unit, from a second build that keeps the units' borders
UNITS := hre_host_align hre_hash hre_verify hre_parser hre_packer hre_rebuild hre_scoreboard hre_control
units: $(BUILD_DIR)/units/$(TOP).v

$(eval $(call stamp,units,$(RTL_FILES) tools/synth.tcl $(FUNC_SDC) $(BUILD_DIR)/setup/dont_use.txt))
$(BUILD_DIR)/units/$(TOP).v: $(BUILD_DIR)/units/inputs.sha
	rm -rf $(@D)/stages
	KEEP_UNITS="$(UNITS)" $(call synthesize,$@,$(@D)/stages,$(BUILD_DIR)/setup/dont_use.txt,$(FUNC_SDC),$(@D)/synth.log)
	grep -E '^=== |cells$$' $(@D)/synth.log | paste - - > $(@D)/cells.txt

# FLOORPLAN, SCAN AND POWER GRID
floorplan: $(call STAGE_DB,floorplan)

$(eval $(call stamp,floorplan,$(FLOW_COMMON) flow/floorplan.tcl flow/scan_cells.tcl $(BUILD_DIR)/synth/$(TOP).v))
$(call STAGE_DB,floorplan): $(BUILD_DIR)/floorplan/inputs.sha
	$(call layout,flow/floorplan.tcl,$(@D)/floorplan.log)

# A grade may put a stage of its own ahead of scan or stitching.
SCAN_FROM ?= floorplan
STITCH_FROM ?= place

$(eval $(call stamp,scan,$(FLOW_COMMON) flow/scan.tcl flow/scan_cells.tcl $(call STAGE_DB,$(SCAN_FROM))))
$(call STAGE_DB,scan): $(BUILD_DIR)/scan/inputs.sha
	$(call layout,flow/scan.tcl,$(@D)/scan.log)

$(eval $(call stamp,pdn,$(FLOW_COMMON) flow/pdn.tcl $(call STAGE_DB,scan)))
$(call STAGE_DB,pdn): $(BUILD_DIR)/pdn/inputs.sha
	$(call layout,flow/pdn.tcl,$(@D)/pdn.log)

# PLACEMENT
place: $(call STAGE_DB,stitch)

$(eval $(call stamp,place,$(FLOW_COMMON) flow/place.tcl $(call STAGE_DB,pdn)))
$(call STAGE_DB,place): $(BUILD_DIR)/place/inputs.sha
	$(call layout,flow/place.tcl,$(@D)/place.log)

$(eval $(call stamp,stitch,$(FLOW_COMMON) flow/stitch.tcl flow/scan_cells.tcl $(call STAGE_DB,$(STITCH_FROM))))
$(call STAGE_DB,stitch): $(BUILD_DIR)/stitch/inputs.sha
	$(call layout,flow/stitch.tcl,$(@D)/stitch.log)
	$(call image,flow/picture.tcl,$(@D)/picture.log)

# EQUIVALENCE
# The checker refuses linked paths and inputs in its own folder, so each job
# runs in the real build folder with its inputs one level down. The synthesis
# netlist is proved before the placed one, so that a failure names its stage.
EQUIV_DIR = $(realpath $(BUILD_DIR))/equiv
EQUIV_LIBS = $(subst $(space),$(comma)$(space),$(strip $(SLOW_LIB) $(SRAM_SLOW_LIBS)))
equiv: $(BUILD_DIR)/equiv/synth/pass $(BUILD_DIR)/equiv/stitch/pass

define prove
rm -rf $(@D)/in $@
mkdir -p $(@D)/in
cp -r $(BUILD_DIR)/synth/stages $(@D)/in/stages
$(call reference,$(TOP),$(@D)/in/reference.v,$(RTL_FILES)) > $(@D)/reference.log 2>&1
EQUIV_SOURCE=$(1) EQUIV_NETLIST=$(EQUIV_DIR)/$(2)/in/netlist.v $(call layout,flow/equiv_netlist.tcl,$(@D)/netlist.log)
sed 's|@LIBS@|$(EQUIV_LIBS)|' tools/equiv.yaml > $(@D)/job.yaml
$(call equivalence,$(EQUIV_DIR)/$(2))
touch $@
endef

$(eval $(call stamp,equiv/synth,$(RTL_FILES) $(BUILD_DIR)/synth/$(TOP).v flow/equiv_netlist.tcl tools/equiv.yaml))
$(BUILD_DIR)/equiv/synth/pass: $(BUILD_DIR)/equiv/synth/inputs.sha
	$(call prove,$(BUILD_DIR)/synth/$(TOP).v,synth)

$(eval $(call stamp,equiv/stitch,$(RTL_FILES) $(call STAGE_DB,stitch) flow/equiv_netlist.tcl tools/equiv.yaml))
$(BUILD_DIR)/equiv/stitch/pass: $(BUILD_DIR)/equiv/stitch/inputs.sha $(BUILD_DIR)/equiv/synth/pass
	$(call prove,$(call STAGE_DB,stitch),stitch)

# SIGN-OFF, EARLY
early: $(call STAGE_DB,stitch)
	signoff run -j 4 signoff/$(TOP).toml --early $(BUILD_DIR)/stitch/$(TOP).def

signoff-design:
	signoff run -j 4 signoff/$(TOP).toml --only lock,design,bench

# OWN CHECKS
checks: $(call STAGE_DB,stitch)
	mkdir -p $(BUILD_DIR)/checks
	tclsh flow/checks/excluded_cells.tcl $(BUILD_DIR)/setup/dont_use.txt $(BUILD_DIR)/stitch/$(TOP).v
	CHECK_DEF=$(BUILD_DIR)/scan/$(TOP).def $(if $(FIXED_OUTLINE),CHECK_FIXED_OUTLINE=1) \
		$(call layout,flow/checks/utilization.tcl,$(BUILD_DIR)/checks/utilization.log)
	CHECK_DEF=$(BUILD_DIR)/stitch/$(TOP).def $(call layout,flow/checks/hold_buffers.tcl,$(BUILD_DIR)/checks/hold_buffers.log)
	CHECK_DEF=$(BUILD_DIR)/stitch/$(TOP).def CHECK_FLOORPLAN_DEF=$(BUILD_DIR)/scan/$(TOP).def \
		$(call layout,flow/checks/floorplan.tcl,$(BUILD_DIR)/checks/floorplan.log)

# Each check runs once on a bad input made from the real one, and must fail
# on it with its own verdict.
SELFTEST := $(BUILD_DIR)/selftest
check-selftest: $(call STAGE_DB,stitch)
	rm -rf $(SELFTEST)
	mkdir -p $(SELFTEST)
	sed '0,/^ *sg13g2_nand2_1 /s//  sg13g2_nand4_1 /' $(BUILD_DIR)/stitch/$(TOP).v > $(SELFTEST)/excluded.v
	! tclsh flow/checks/excluded_cells.tcl $(BUILD_DIR)/setup/dont_use.txt $(SELFTEST)/excluded.v > $(SELFTEST)/excluded.log 2>&1
	grep -q 'sg13g2_nand4_1' $(SELFTEST)/excluded.log
	sed 's/ sg13g2_inv_1 / sg13g2_inv_16 /; s/ sg13g2_buf_1 / sg13g2_buf_16 /' $(BUILD_DIR)/scan/$(TOP).def > $(SELFTEST)/crowded.def
	! ( CHECK_DEF=$(SELFTEST)/crowded.def $(call layout,flow/checks/utilization.tcl,$(SELFTEST)/utilization.log) )
	grep -q '^FAIL:' $(SELFTEST)/utilization.log
	! ( CHECK_DEF=$(SELFTEST)/missing.def $(call layout,flow/checks/utilization.tcl,$(SELFTEST)/missing.log) )
	grep -q 'missing' $(SELFTEST)/missing.log
	sed 's/\(^ *- \|( \)\(_[0-9]*_\) /\1hold\2 /g' $(BUILD_DIR)/stitch/$(TOP).def > $(SELFTEST)/hold.def
	! ( CHECK_DEF=$(SELFTEST)/hold.def $(call layout,flow/checks/hold_buffers.tcl,$(SELFTEST)/hold_buffers.log) )
	grep -q '^FAIL:' $(SELFTEST)/hold_buffers.log
	sed '/^ *- hash0\.u_macro /s/ N ;/ FS ;/' $(BUILD_DIR)/stitch/$(TOP).def > $(SELFTEST)/flipped.def
	! ( CHECK_DEF=$(SELFTEST)/flipped.def CHECK_FLOORPLAN_DEF=$(BUILD_DIR)/scan/$(TOP).def \
		$(call layout,flow/checks/floorplan.tcl,$(SELFTEST)/floorplan.log) )
	grep -q '^FAIL: hash0 is MX' $(SELFTEST)/floorplan.log
	@echo "every check failed on its bad input"

# MUTANTS AND COVERAGE
# Eight jobs: the mutant and bench runs are independent simulations, and the
# step took 9 minutes with four from an empty home folder, 6 with eight.
mutants:
	signoff run -j 8 signoff/$(TOP).toml --only lock,design,bench,coverage,mutants

# CONTINUOUS INTEGRATION
# The steps run in three lanes side by side, one step after another within a
# lane, and every step runs even after one fails; the last line counts them.
# The levels laid out from revision 5's function are built through
# stitching in their own folders, proved, checked early and by the own
# checks, and get their lock, design and bench checks: revision 5 with
# coverage and mutants, the low-power layout with its gated packer's entry
# edge test, the skid pointer proof of the gated output FIFO and the
# failures of both on bad copies, the 130 MHz grade and the compact layout. No two lanes build in one folder. Each step's output
# is in build/ci/STEP.log, and the tail of a failed step is printed.
CI_LANES := rev5-mutants,rev5-place,rev5-equiv,rev5-early,rev5-checks \
	lp-place,lp-equiv,lp-early,lp-checks,signoff-lp-design,lp-unit-edges,check-selftest-entry-edges,skid-write-proof,check-selftest-skid-write \
	g130-place,g130-equiv,g130-early,g130-checks,signoff-130-design,compact-place,compact-equiv,compact-early,compact-checks,signoff-compact-design
CI_LOGS := $(BUILD_DIR)/ci
ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); \
	for lane in $(CI_LANES); do \
		for step in $$(echo $$lane | tr , ' '); do \
			start=$$(date +%s); \
			if $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; then \
				touch $(CI_LOGS)/$$step.passed; \
				echo "ci: step $$step passed in $$(( $$(date +%s) - start )) s"; \
			else \
				echo "ci: step $$step failed in $$(( $$(date +%s) - start )) s"; \
				tail -n 30 $(CI_LOGS)/$$step.log | sed "s/^/$$step: /"; \
			fi; \
		done & \
	done; \
	wait; \
	steps=$$(echo $(CI_LANES) | tr ', ' '\n\n' | grep -c .); \
	passed=$$(ls $(CI_LOGS) | grep -c '\.passed$$' || true); \
	echo "ci: $$passed passed, $$((steps - passed)) failed"; \
	test $$passed -eq $$steps

clean:
	rm -rf $(BUILD_DIR)/*

FORCE:

include flow/backend.mk
include flow/handoff.mk
include flow/keep.mk
include flow/spare.mk
include flow/rev3.mk
include flow/grade.mk
include flow/rev5.mk
include flow/lp.mk
include flow/compact.mk
include flow/worst_paths.mk
endif
