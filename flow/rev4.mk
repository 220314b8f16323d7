# REVISION 4
# Revision 3's function with the mends of release 1.7 (output credit for
# every pair in flight, the rebuild's own copy of N, a held output word kept
# at a start), laid out afresh at 115 MHz on revision 3's outline, pins and
# pin order with the grade's stages. The layout runs through the ECO stage
# in one build folder; the spare stage, the finish and the views follow in a
# second.
REV4 := $(BUILD_DIR)/rev4
REV4_SPARE := $(BUILD_DIR)/rev4_spare
REV4_SOURCES := $(REV4)/src
REV4_RTL_FILES := $(patsubst rtl/%,$(REV4_SOURCES)/rtl/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
REV4_PATCHES := eco/rtl.patch eco/bench.patch eco/apb_error.patch eco/apb_error_bench.patch eco/rev4.patch eco/rev4_bench.patch
REV4_SETTINGS := REVISION=rev4 LEVEL_SETTINGS=flow/level_rev4.tcl RTL_FILES="$(REV4_RTL_FILES)" FUNC_SDC=constraints/func.sdc FIXED_OUTLINE=1
REV4_MAKE = $(MAKE) --no-print-directory $(REV4_SETTINGS) BUILD_DIR=$(REV4) SCAN_FROM=ports STITCH_FROM=resets
REV4_SPARE_MAKE = $(MAKE) --no-print-directory $(subst REVISION=rev4,REVISION=rev4-spare,$(REV4_SETTINGS)) BUILD_DIR=$(REV4_SPARE) \
	GRADE_SYNTH=$(REV4)/synth/$(TOP).v

.PHONY: rev4-rtl rev4-synth rev4-place rev4-equiv rev4-early rev4-checks rev4-layout rev4-spare rev4-final \
	rev4-handoff signoff-rev4 signoff-rev4-design rev4-mutants check-selftest-crosstalk-rev4

ifeq ($(REVISION),1)

# PATCHED SOURCES
# Revision 3's patches, then revision 4's, each with its bench patch
rev4-rtl: $(REV4_SOURCES)/patched

$(eval $(call stamp,rev4/src,$(RTL_FILES) tb/hebe_hre_tb.sv $(PATCHED_BENCHES) $(REV4_PATCHES)))
$(REV4_SOURCES)/patched: $(REV4_SOURCES)/inputs.sha
	rm -rf $(@D)/rtl $(@D)/tb $(@D)/tests $@
	mkdir -p $(@D)/tb $(@D)/tests
	cp -r rtl $(@D)/rtl
	cp tb/hebe_hre_tb.sv $(@D)/tb/
	cp $(PATCHED_BENCHES) $(@D)/tests/
	cd $(@D) && for patch in $(REV4_PATCHES); do \
		patch -p1 --no-backup-if-mismatch < $(CURDIR)/$$patch >> patch.log || exit 1; \
	done
	touch $@

# SYNTHESIS, FLOORPLAN AND PLACEMENT
# The synthesis of revision 4's RTL is the reference for equivalence.
rev4-synth: rev4-rtl
	$(REV4_MAKE) synth

rev4-place: rev4-rtl
	$(REV4_MAKE) place

rev4-equiv: rev4-rtl
	$(REV4_MAKE) equiv

rev4-early: rev4-place
	signoff run -j 4 signoff/$(TOP)_rev4.toml --early $(REV4)/stitch/$(TOP).def

rev4-checks: rev4-place
	$(REV4_MAKE) checks reset-tree

# ROUTED LAYOUT
rev4-layout: $(REV4)/electrical/$(TOP).odb

$(REV4)/electrical/$(TOP).odb: $(REV4_SOURCES)/patched FORCE
	$(REV4_MAKE) $@

# SPARE CLUSTERS AND TIE NETS
rev4-spare: $(REV4_SPARE)/eco/$(TOP).odb

$(eval $(call stamp,rev4_spare/eco,$(FLOW_COMMON) flow/level_rev4.tcl flow/corners.tcl \
	flow/spare_grid.tcl flow/spare_room.tcl $(SPARE_STAGE) $(REV4)/electrical/$(TOP).odb))
$(REV4_SPARE)/eco/$(TOP).odb: private LAYOUT_THREADS := 8
$(REV4_SPARE)/eco/$(TOP).odb: private LEVEL_SETTINGS := flow/level_rev4.tcl
$(REV4_SPARE)/eco/$(TOP).odb: $(REV4_SPARE)/eco/inputs.sha
	$(REV4_SPARE_MAKE) setup
	ROOM_DB=$(REV4)/electrical/$(TOP).odb ROOM_OUT=$(@D)/room.odb $(call layout,flow/spare_room.tcl,$(@D)/spare_room.log)
	BUILD_DIR=$(REV4_SPARE) RELEASE_DB=$(@D)/room.odb $(call layout,flow/spare_cells.tcl,$(@D)/spare_cells.log)
	HELD_DEF=$(@D)/spare_placed.def HELD_NETS=$(@D)/spare_nets.txt HELD_LAYERS=Metal1-Metal2 \
		HELD_OUT=$(@D)/tie_routed.def $(call layout,flow/held_route.tcl,$(@D)/held_route.log)
	python3 flow/splice_def.py $(@D)/spare_placed.def $(@D)/tie_routed.def $(@D)/spare_nets.txt \
		$(@D)/spare_spliced.def > $(@D)/splice.log 2>&1
	BUILD_DIR=$(REV4_SPARE) SPLICED_DEF=$(@D)/spare_spliced.def $(call layout,flow/spare_check.tcl,$(@D)/spare_check.log)

# FINISH, TIMING AND OWN CHECKS
rev4-final: $(REV4_SPARE)/eco/$(TOP).odb
	$(REV4_SPARE_MAKE) -o $(REV4_SPARE)/eco/$(TOP).odb final checks-routed reset-tree reset-crosstalk worst-paths picture \
		$(REV4_SPARE)/final/spare_clusters.png $(REV4_SPARE)/final/spare_cells.csv \
		$(REV4_SPARE)/final/port_paths_slow.txt $(REV4_SPARE)/final/port_paths_fast.txt

check-selftest: check-selftest-crosstalk-rev4
check-selftest-crosstalk-rev4: rev4-final
	$(REV4_SPARE_MAKE) -o $(REV4_SPARE)/eco/$(TOP).odb check-selftest-crosstalk

# HAND-OFF VIEWS
rev4-handoff: rev4-final
	$(REV4_SPARE_MAKE) -o $(REV4_SPARE)/eco/$(TOP).odb SIGNOFF_RUN=build/signoff/$(TOP)_rev4 \
		TEST_TOP_REQUIRED='rdbk_tkeep*' handoff $(REV4_SPARE)/handoff/spare_cells.csv

handoff: rev4-handoff

# SIGN-OFF
signoff-rev4: rev4-final rev4-equiv
	signoff run $(SIGNOFF_ARGS) signoff/$(TOP)_rev4.toml

signoff-rev4-design: rev4-rtl
	signoff run -j 4 signoff/$(TOP)_rev4.toml --only lock,design,bench

# Eight jobs, as for the mutant step of release 1.1
rev4-mutants: rev4-rtl
	signoff run -j 8 signoff/$(TOP)_rev4.toml --only lock,design,bench,coverage,mutants

endif
