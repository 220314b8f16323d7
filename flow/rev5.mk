# REVISION 5
# Revision 3's function with the mends of revision 4 (output credit for
# every pair in flight, the rebuild's own copy of N, a held output word kept
# at a start) and of revision 5 (a start in the first cycle of an append's
# open host port aborts its rebuild), laid out afresh at 115 MHz on
# revision 3's outline, pins and pin order with the grade's stages. The layout runs through the ECO stage
# in one build folder; the spare stage, the finish and the views follow in a
# second.
REV5 := $(BUILD_DIR)/rev5
REV5_SPARE := $(BUILD_DIR)/rev5_spare
REV5_SOURCES := $(REV5)/src
REV5_RTL_FILES := $(patsubst rtl/%,$(REV5_SOURCES)/rtl/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
REV5_PATCHES := eco/rtl.patch eco/bench.patch eco/apb_error.patch eco/apb_error_bench.patch eco/rev4.patch eco/rev4_bench.patch \
	eco/rev5.patch eco/rev5_bench.patch
REV5_SETTINGS := REVISION=rev5 LEVEL_SETTINGS=flow/level_rev5.tcl RTL_FILES="$(REV5_RTL_FILES)" FUNC_SDC=constraints/func.sdc FIXED_OUTLINE=1
REV5_MAKE = $(MAKE) --no-print-directory $(REV5_SETTINGS) BUILD_DIR=$(REV5) SCAN_FROM=ports STITCH_FROM=resets
REV5_SPARE_MAKE = $(MAKE) --no-print-directory $(subst REVISION=rev5,REVISION=rev5-spare,$(REV5_SETTINGS)) BUILD_DIR=$(REV5_SPARE) \
	GRADE_SYNTH=$(REV5)/synth/$(TOP).v

.PHONY: rev5-rtl rev5-synth rev5-place rev5-equiv rev5-early rev5-checks rev5-layout rev5-spare rev5-final \
	rev5-handoff signoff-rev5 signoff-rev5-design rev5-mutants check-selftest-crosstalk-rev5

ifeq ($(REVISION),1)

# PATCHED SOURCES
# Revision 3's patches, then revision 4's and revision 5's, each with its
# bench patch
rev5-rtl: $(REV5_SOURCES)/patched

$(eval $(call stamp,rev5/src,$(RTL_FILES) tb/hebe_hre_tb.sv $(PATCHED_BENCHES) $(REV5_PATCHES)))
$(REV5_SOURCES)/patched: $(REV5_SOURCES)/inputs.sha
	rm -rf $(@D)/rtl $(@D)/tb $(@D)/tests $@
	mkdir -p $(@D)/tb $(@D)/tests
	cp -r rtl $(@D)/rtl
	cp tb/hebe_hre_tb.sv $(@D)/tb/
	cp $(PATCHED_BENCHES) $(@D)/tests/
	cd $(@D) && for patch in $(REV5_PATCHES); do \
		patch -p1 --no-backup-if-mismatch < $(CURDIR)/$$patch >> patch.log || exit 1; \
	done
	touch $@

# SYNTHESIS, FLOORPLAN AND PLACEMENT
# The synthesis of revision 5's RTL is the reference for equivalence.
rev5-synth: rev5-rtl
	$(REV5_MAKE) synth

rev5-place: rev5-rtl
	$(REV5_MAKE) place

rev5-equiv: rev5-rtl
	$(REV5_MAKE) equiv

rev5-early: rev5-place
	signoff run -j 4 signoff/$(TOP)_rev5.toml --early $(REV5)/stitch/$(TOP).def

rev5-checks: rev5-place
	$(REV5_MAKE) checks reset-tree

# ROUTED LAYOUT
rev5-layout: $(REV5)/electrical/$(TOP).odb

$(REV5)/electrical/$(TOP).odb: $(REV5_SOURCES)/patched FORCE
	$(REV5_MAKE) $@

# SPARE CLUSTERS AND TIE NETS
rev5-spare: $(REV5_SPARE)/eco/$(TOP).odb

$(eval $(call stamp,rev5_spare/eco,$(FLOW_COMMON) flow/level_rev5.tcl flow/corners.tcl \
	flow/spare_grid.tcl flow/spare_room.tcl $(SPARE_STAGE) $(REV5)/electrical/$(TOP).odb))
$(REV5_SPARE)/eco/$(TOP).odb: private LAYOUT_THREADS := 8
$(REV5_SPARE)/eco/$(TOP).odb: private LEVEL_SETTINGS := flow/level_rev5.tcl
$(REV5_SPARE)/eco/$(TOP).odb: $(REV5_SPARE)/eco/inputs.sha
	$(REV5_SPARE_MAKE) setup
	ROOM_DB=$(REV5)/electrical/$(TOP).odb ROOM_OUT=$(@D)/room.odb $(call layout,flow/spare_room.tcl,$(@D)/spare_room.log)
	BUILD_DIR=$(REV5_SPARE) RELEASE_DB=$(@D)/room.odb $(call layout,flow/spare_cells.tcl,$(@D)/spare_cells.log)
	HELD_DEF=$(@D)/spare_placed.def HELD_NETS=$(@D)/spare_nets.txt HELD_LAYERS=Metal1-Metal2 \
		HELD_OUT=$(@D)/tie_routed.def $(call layout,flow/held_route.tcl,$(@D)/held_route.log)
	python3 flow/splice_def.py $(@D)/spare_placed.def $(@D)/tie_routed.def $(@D)/spare_nets.txt \
		$(@D)/spare_spliced.def > $(@D)/splice.log 2>&1
	BUILD_DIR=$(REV5_SPARE) SPLICED_DEF=$(@D)/spare_spliced.def $(call layout,flow/spare_check.tcl,$(@D)/spare_check.log)

# FINISH, TIMING AND OWN CHECKS
rev5-final: $(REV5_SPARE)/eco/$(TOP).odb
	$(REV5_SPARE_MAKE) -o $(REV5_SPARE)/eco/$(TOP).odb final checks-routed reset-tree reset-crosstalk worst-paths picture \
		$(REV5_SPARE)/final/spare_clusters.png $(REV5_SPARE)/final/spare_cells.csv \
		$(REV5_SPARE)/final/port_paths_slow.txt $(REV5_SPARE)/final/port_paths_fast.txt

check-selftest: check-selftest-crosstalk-rev5
check-selftest-crosstalk-rev5: rev5-final
	$(REV5_SPARE_MAKE) -o $(REV5_SPARE)/eco/$(TOP).odb check-selftest-crosstalk

# HAND-OFF VIEWS
rev5-handoff: rev5-final
	$(REV5_SPARE_MAKE) -o $(REV5_SPARE)/eco/$(TOP).odb SIGNOFF_RUN=build/signoff/$(TOP)_rev5 \
		TEST_TOP_REQUIRED='rdbk_tkeep*' handoff $(REV5_SPARE)/handoff/spare_cells.csv

handoff: rev5-handoff

# SIGN-OFF
signoff-rev5: rev5-final rev5-equiv
	signoff run $(SIGNOFF_ARGS) signoff/$(TOP)_rev5.toml

signoff-rev5-design: rev5-rtl
	signoff run -j 4 signoff/$(TOP)_rev5.toml --only lock,design,bench

# Eight jobs, as for the mutant step of release 1.1
rev5-mutants: rev5-rtl
	signoff run -j 8 signoff/$(TOP)_rev5.toml --only lock,design,bench,coverage,mutants

endif
