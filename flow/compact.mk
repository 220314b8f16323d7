# COMPACT LAYOUT
# The low-power layout's function and synthesis laid out on an outline of its
# own at 56% starting utilization, with revision 3's pins in revision 3's
# order and a trunk of strong buffers in the clock tree. It runs the
# low-power layout's stages in one build folder through the ECO stage, and
# the spare stage, the finish and the views in a second.
COMPACT := $(BUILD_DIR)/compact
COMPACT_SPARE := $(BUILD_DIR)/compact_spare
COMPACT_SOURCES := $(COMPACT)/src
COMPACT_RTL_FILES := $(patsubst $(LP_SOURCES)/%,$(COMPACT_SOURCES)/%,$(LP_RTL_FILES))
COMPACT_SETTINGS := REVISION=compact LEVEL_SETTINGS=flow/level_compact.tcl RTL_FILES="$(COMPACT_RTL_FILES)" \
	FUNC_SDC=constraints/func.sdc FIXED_OUTLINE=1
COMPACT_MAKE = $(MAKE) --no-print-directory $(COMPACT_SETTINGS) BUILD_DIR=$(COMPACT) SCAN_FROM=ports STITCH_FROM=resets
COMPACT_SPARE_MAKE = $(MAKE) --no-print-directory $(subst REVISION=compact,REVISION=compact-spare,$(COMPACT_SETTINGS)) \
	BUILD_DIR=$(COMPACT_SPARE) GRADE_SYNTH=$(COMPACT)/synth/$(TOP).v

.PHONY: compact-rtl compact-synth compact-place compact-equiv compact-early compact-checks compact-layout compact-spare \
	compact-final compact-handoff compact-pins signoff-compact signoff-compact-design check-selftest-compact

ifeq ($(REVISION),1)

# PATCHED SOURCES AND SYNTHESIS
# The low-power layout's sources, patches and synthesis, in a folder of their
# own so that the two layouts build side by side
compact-rtl: $(COMPACT_SOURCES)/patched

$(eval $(call stamp,compact/src,$(RTL_FILES) tb/hebe_hre_tb.sv $(PATCHED_BENCHES) $(LP_PATCHES) eco/bench.patch eco/apb_error_bench.patch eco/rev4_bench.patch eco/rev5_bench.patch))
$(COMPACT_SOURCES)/patched: $(COMPACT_SOURCES)/inputs.sha
	rm -rf $(@D)/rtl $(@D)/tb $(@D)/tests $@
	mkdir -p $(@D)/tb $(@D)/tests
	cp -r rtl $(@D)/rtl
	cp tb/hebe_hre_tb.sv $(@D)/tb/
	cp $(PATCHED_BENCHES) $(@D)/tests/
	cd $(@D) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/rtl.patch > patch.log
	cd $(@D) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/bench.patch >> patch.log
	cd $(@D) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/apb_error.patch >> patch.log
	cd $(@D) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/apb_error_bench.patch >> patch.log
	cd $(@D) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/clock_gates.patch >> patch.log
	cd $(@D) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/hash_idle.patch >> patch.log
	cd $(@D) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/rev4.patch >> patch.log
	cd $(@D) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/rev4_bench.patch >> patch.log
	cd $(@D) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/rev5.patch >> patch.log
	cd $(@D) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/rev5_bench.patch >> patch.log
	touch $@

compact-synth: compact-rtl
	$(COMPACT_MAKE) synth

# FLOORPLAN AND PLACEMENT
compact-place: compact-synth
	$(COMPACT_MAKE) place

compact-equiv: compact-synth
	$(COMPACT_MAKE) equiv

compact-early: compact-place
	signoff run -j 4 signoff/$(TOP)_compact.toml --early $(COMPACT)/stitch/$(TOP).def

compact-checks: compact-place
	$(COMPACT_MAKE) checks reset-tree $(COMPACT)/checks/gate_trees_stitch.log

# The clock arrival check and the crosstalk check on bad copies of the final
# layout
check-selftest: check-selftest-compact
check-selftest-compact: compact-final
	$(COMPACT_SPARE_MAKE) -o $(COMPACT_SPARE)/eco/$(TOP).odb check-selftest-arrival check-selftest-crosstalk

# PINS
# flow/pins_compact.tcl is written from revision 3's pins and the two
# outlines (die width and height, pair channel and gap).
compact-pins: flow/pins_rev3.tcl flow/pins_compact.py
	python3 flow/pins_compact.py flow/pins_rev3.tcl --old 1863.84 1349.46 100 20 \
		--new 1868.16 1307.88 92 10 > flow/pins_compact.tcl

# ROUTED LAYOUT
compact-layout: $(COMPACT)/electrical/$(TOP).odb

$(COMPACT)/electrical/$(TOP).odb: $(COMPACT_SOURCES)/patched FORCE
	$(COMPACT_MAKE) $@

# SPARE CLUSTERS AND TIE NETS
compact-spare: $(COMPACT_SPARE)/eco/$(TOP).odb

$(eval $(call stamp,compact_spare/eco,$(FLOW_COMMON) flow/level_compact.tcl flow/level_lp.tcl flow/clock_gates.tcl \
	flow/corners.tcl flow/spare_grid.tcl flow/spare_room.tcl $(SPARE_STAGE) $(COMPACT)/electrical/$(TOP).odb))
$(COMPACT_SPARE)/eco/$(TOP).odb: private LAYOUT_THREADS := 8
$(COMPACT_SPARE)/eco/$(TOP).odb: private LEVEL_SETTINGS := flow/level_compact.tcl
$(COMPACT_SPARE)/eco/$(TOP).odb: $(COMPACT_SPARE)/eco/inputs.sha
	$(COMPACT_SPARE_MAKE) setup
	ROOM_DB=$(COMPACT)/electrical/$(TOP).odb ROOM_OUT=$(@D)/room.odb $(call layout,flow/spare_room.tcl,$(@D)/spare_room.log)
	BUILD_DIR=$(COMPACT_SPARE) RELEASE_DB=$(@D)/room.odb $(call layout,flow/spare_cells.tcl,$(@D)/spare_cells.log)
	HELD_DEF=$(@D)/spare_placed.def HELD_NETS=$(@D)/spare_nets.txt HELD_LAYERS=Metal1-Metal2 \
		HELD_OUT=$(@D)/tie_routed.def $(call layout,flow/held_route.tcl,$(@D)/held_route.log)
	python3 flow/splice_def.py $(@D)/spare_placed.def $(@D)/tie_routed.def $(@D)/spare_nets.txt \
		$(@D)/spare_spliced.def > $(@D)/splice.log 2>&1
	BUILD_DIR=$(COMPACT_SPARE) SPLICED_DEF=$(@D)/spare_spliced.def $(call layout,flow/spare_check.tcl,$(@D)/spare_check.log)

# FINISH, TIMING AND OWN CHECKS
compact-final: $(COMPACT_SPARE)/eco/$(TOP).odb
	$(COMPACT_MAKE) gate-trees
	$(COMPACT_SPARE_MAKE) -o $(COMPACT_SPARE)/eco/$(TOP).odb final checks-routed reset-tree reset-crosstalk gate-trees \
		clock-arrival worst-paths picture $(COMPACT_SPARE)/final/spare_clusters.png $(COMPACT_SPARE)/final/spare_cells.csv \
		$(COMPACT_SPARE)/final/port_paths_slow.txt $(COMPACT_SPARE)/final/port_paths_fast.txt

# HAND-OFF VIEWS
compact-handoff: compact-final
	$(COMPACT_SPARE_MAKE) -o $(COMPACT_SPARE)/eco/$(TOP).odb SIGNOFF_RUN=build/signoff/$(TOP)_compact \
		TEST_TOP_REQUIRED='rdbk_tkeep*' handoff $(COMPACT_SPARE)/handoff/spare_cells.csv

handoff: compact-handoff

# SIGN-OFF
signoff-compact: compact-final compact-equiv
	signoff run $(SIGNOFF_ARGS) signoff/$(TOP)_compact.toml

signoff-compact-design: compact-rtl
	signoff run -j 4 signoff/$(TOP)_compact.toml --only lock,design,bench

endif

# CLOCK ARRIVAL AT THE PORT REGISTERS
# The late arrival of clk and pclk at the registers behind the stream and
# APB ports at the slow corner, and the early one at the fast corner, on the
# final layout's extracted wires, against the compact layout's goals
ifeq ($(REVISION),compact-spare)
.PHONY: clock-arrival
clock-arrival: $(BUILD_DIR)/checks/clock_arrival.log

$(BUILD_DIR)/checks/clock_arrival.log: $(BUILD_DIR)/final/parasitics/slow.spef flow/checks/clock_arrival.tcl signoff/pending
	mkdir -p $(@D)
	CHECK_DB=$(FINAL).odb CHECK_SPEF_DIR=$(BUILD_DIR)/final/parasitics CHECK_CORNER=fast \
		$(call layout,flow/checks/clock_arrival.tcl,$(@D)/clock_arrival_fast.log)
	CHECK_DB=$(FINAL).odb CHECK_SPEF_DIR=$(BUILD_DIR)/final/parasitics CHECK_CORNER=slow \
		$(call layout,flow/checks/clock_arrival.tcl,$(@D)/clock_arrival_slow.log)
	cat $(@D)/clock_arrival_fast.log $(@D)/clock_arrival_slow.log > $@
endif

# The clock arrival check on a copy of the final layout whose trunk buffers
# are all rebuilt of the weakest buffer
ifeq ($(REVISION),compact-spare)
.PHONY: check-selftest-arrival
check-selftest-arrival: $(BUILD_DIR)/checks/clock_arrival.log flow/checks/weak_trunk.tcl
	rm -rf $(BUILD_DIR)/selftest_arrival
	mkdir -p $(BUILD_DIR)/selftest_arrival
	CHECK_DB=$(FINAL).odb WEAK_DB=$(BUILD_DIR)/selftest_arrival/weak.odb \
		$(call layout,flow/checks/weak_trunk.tcl,$(BUILD_DIR)/selftest_arrival/weak.log)
	! ( CHECK_DB=$(BUILD_DIR)/selftest_arrival/weak.odb CHECK_SPEF_DIR=$(BUILD_DIR)/final/parasitics CHECK_CORNER=slow \
		$(call layout,flow/checks/clock_arrival.tcl,$(BUILD_DIR)/selftest_arrival/check.log) )
	grep -q '^FAIL: clk reaches .* over the goal' $(BUILD_DIR)/selftest_arrival/check.log
	@echo "the clock arrival check failed on its bad copy"
endif
