# REVISION 2: READBACK KEEP CHECK
# Revision 2 is release 1.1's RTL with eco/rtl.patch, built as a functional
# ECO on release 1.1's routed database before fill. Its stages run in a build
# folder of their own with the release's own scripts, so that release 1.1
# still rebuilds unchanged in this one. REVISION tells the two apart.
REVISION ?= 1
REV2 := $(BUILD_DIR)/rev2
REV2_SOURCES := $(REV2)/src
REV2_RTL_FILES := $(patsubst rtl/%,$(REV2_SOURCES)/rtl/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
REV2_MAKE = $(MAKE) --no-print-directory REVISION=2 BUILD_DIR=$(REV2) RTL_FILES="$(REV2_RTL_FILES)"

.PHONY: eco-rtl eco-synth eco-layout eco-final eco-equiv eco-handoff eco-drc-extra signoff-eco signoff-eco-design

ifeq ($(REVISION),1)

# PATCHED SOURCES
eco-rtl: $(REV2_SOURCES)/patched

$(eval $(call stamp,rev2/src,$(RTL_FILES) tb/hebe_hre_tb.sv eco/rtl.patch eco/bench.patch))
$(REV2_SOURCES)/patched: $(REV2)/src/inputs.sha
	rm -rf $(@D)/rtl $(@D)/tb $@
	mkdir -p $(@D)/tb
	cp -r rtl $(@D)/rtl
	cp tb/hebe_hre_tb.sv $(@D)/tb/
	cd $(@D) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/rtl.patch > patch.log
	cd $(@D) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/bench.patch >> patch.log
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# The reference for equivalence, with the project's own synthesis script
eco-synth: $(REV2_SOURCES)/patched
	$(REV2_MAKE) synth

# ECO ON THE ROUTED DATABASE
# Starts from release 1.1's routed database before fill, because the final
# one has filler cells in every free site and metal fill on Metal1 to Metal5.
eco-layout: $(REV2)/eco/$(TOP).odb

$(eval $(call stamp,rev2/eco,$(FLOW_COMMON) flow/corners.tcl flow/scan_cells.tcl flow/keep_eco.tcl $(call STAGE_DB,eco)))
$(REV2)/eco/$(TOP).odb: private LAYOUT_THREADS := 8
$(REV2)/eco/$(TOP).odb: $(REV2)/eco/inputs.sha
	$(REV2_MAKE) setup
	BUILD_DIR=$(REV2) RELEASE_DB=$(call STAGE_DB,eco) $(call layout,flow/keep_eco.tcl,$(@D)/keep_eco.log)

# FINISH, TIMING AND OWN CHECKS
# The release's finish stage, extraction, timing, routed checks and picture
# run unchanged on the patched database in the revision's folder.
eco-final: $(REV2)/eco/$(TOP).odb
	$(REV2_MAKE) -o $(REV2)/eco/$(TOP).odb final checks-routed picture $(REV2)/final/eco_region.png \
		$(REV2)/final/port_paths_slow.txt $(REV2)/final/port_paths_fast.txt

# The synthesis of the patched RTL proved equal to that RTL. Sign-off proves
# the ECO's netlist against this synthesis.
eco-equiv: eco-synth
	$(REV2_MAKE) $(REV2)/equiv/synth/pass

# HAND-OFF VIEWS OF REVISION 2
# Built from the ECO's layout as for the release, with the sign-off run of the
# ECO's configuration. The test top drives rdbk_tkeep, which revision 2 reads.
eco-handoff: eco-final
	$(REV2_MAKE) -o $(REV2)/eco/$(TOP).odb SIGNOFF_RUN=build/signoff/$(TOP)_eco \
		TEST_TOP_REQUIRED='rdbk_tkeep*' handoff

# SIGN-OFF OF REVISION 2
signoff-eco: eco-final eco-equiv
	signoff run $(SIGNOFF_ARGS) signoff/$(TOP)_eco.toml

# The drc check alone with the kit's extra rules, on revision 2's GDS, since
# the release bar leaves them out at this size
ECO_DRC_EXTRA := $(REV2)/drc_extra
eco-drc-extra: eco-final
	mkdir -p $(ECO_DRC_EXTRA)
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$(TOP)_eco.toml > $(ECO_DRC_EXTRA)/$(TOP)_eco.toml
	grep -q '^extra_rules = true$$' $(ECO_DRC_EXTRA)/$(TOP)_eco.toml
	signoff run -j 4 $(ECO_DRC_EXTRA)/$(TOP)_eco.toml --only drc --out $(ECO_DRC_EXTRA)/signoff

signoff-eco-design: eco-rtl
	signoff run -j 4 signoff/$(TOP)_eco.toml --only lock,design,bench

else

# Rules of the revision's own build folder
# The worst port paths by group, for the integration notes
$(BUILD_DIR)/final/port_paths_%.txt: $(BUILD_DIR)/final/parasitics/slow.spef flow/port_paths.tcl
	TIMING_CORNER=$* $(call layout,flow/port_paths.tcl,$(@D)/port_paths_$*.log)
	grep '^port ' $(@D)/port_paths_$*.log > $@

$(BUILD_DIR)/final/eco_region.png: $(call STAGE_DB,final) flow/keep_picture.tcl
	PICTURE_DEF=$(FINAL).def PICTURE_PNG=$@ $(call image,flow/keep_picture.tcl,$(@D)/eco_picture.log)

endif
