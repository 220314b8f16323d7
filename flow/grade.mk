# 130 MHZ GRADE
# Revision 5's function laid out afresh with a 7.692 ns core clock, on
# revision 3's outline, pins and pin order. The layout runs through the ECO
# stage in one build folder; the spare stage, the finish and the views follow
# in a second, as for the spare layout. Before scan, the grade's ports stage
# places revision 3's pins and bounds the port front logic, and after global
# placement its reset stage builds both reset trees.
G130 := $(BUILD_DIR)/g130
G130_SPARE := $(BUILD_DIR)/g130_spare
G130_SOURCES := $(G130)/src
G130_RTL_FILES := $(patsubst rtl/%,$(G130_SOURCES)/rtl/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
G130_SDC := constraints/func_130.sdc
G130_SETTINGS := REVISION=130 LEVEL_SETTINGS=flow/level_130.tcl RTL_FILES="$(G130_RTL_FILES)" FUNC_SDC=$(G130_SDC) FIXED_OUTLINE=1
G130_MAKE = $(MAKE) --no-print-directory $(G130_SETTINGS) BUILD_DIR=$(G130) SCAN_FROM=ports STITCH_FROM=resets
G130_SPARE_MAKE = $(MAKE) --no-print-directory $(subst REVISION=130,REVISION=130-spare,$(G130_SETTINGS)) BUILD_DIR=$(G130_SPARE) \
	GRADE_SYNTH=$(G130)/synth/$(TOP).v

.PHONY: g130-rtl g130-synth g130-place g130-equiv g130-early g130-checks g130-layout g130-spare g130-final \
	g130-handoff g130-pins signoff-130 signoff-130-design check-selftest-130

ifeq ($(REVISION),1)

# PATCHED SOURCES
# Revision 5's sources: revision 2's patches, then revision 3's, 4's and 5's
g130-rtl: $(G130_SOURCES)/patched

$(eval $(call stamp,g130/src,$(RTL_FILES) tb/hebe_hre_tb.sv $(PATCHED_BENCHES) eco/rtl.patch eco/bench.patch eco/apb_error.patch eco/apb_error_bench.patch \
	eco/rev4.patch eco/rev4_bench.patch eco/rev5.patch eco/rev5_bench.patch))
$(G130_SOURCES)/patched: $(G130_SOURCES)/inputs.sha
	rm -rf $(@D)/rtl $(@D)/tb $(@D)/tests $@
	mkdir -p $(@D)/tb $(@D)/tests
	cp -r rtl $(@D)/rtl
	cp tb/hebe_hre_tb.sv $(@D)/tb/
	cp $(PATCHED_BENCHES) $(@D)/tests/
	cd $(@D) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/rtl.patch > patch.log
	cd $(@D) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/bench.patch >> patch.log
	cd $(@D) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/apb_error.patch >> patch.log
	cd $(@D) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/apb_error_bench.patch >> patch.log
	cd $(@D) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/rev4.patch >> patch.log
	cd $(@D) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/rev4_bench.patch >> patch.log
	cd $(@D) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/rev5.patch >> patch.log
	cd $(@D) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/rev5_bench.patch >> patch.log
	touch $@

# SYNTHESIS, FLOORPLAN AND PLACEMENT
# The synthesis at the grade's period is the reference for equivalence.
g130-synth: g130-rtl
	$(G130_MAKE) synth

g130-place: g130-rtl
	$(G130_MAKE) place

g130-equiv: g130-rtl
	$(G130_MAKE) equiv

g130-early: g130-place
	signoff run -j 4 signoff/$(TOP)_130.toml --early $(G130)/stitch/$(TOP).def

g130-checks: g130-place
	$(G130_MAKE) checks reset-tree

# The reset-tree check on the reset stage's DEF with one tied-high flop's
# reset pin moved onto a leaf of the core tree, and with three leaf buffers
# chained behind a fourth
G130_SELFTEST := $(BUILD_DIR)/selftest_130
check-selftest: check-selftest-130 check-selftest-crosstalk-130
.PHONY: check-selftest-crosstalk-130
check-selftest-crosstalk-130: g130-final
	$(G130_SPARE_MAKE) -o $(G130_SPARE)/eco/$(TOP).odb check-selftest-crosstalk
check-selftest-130: private LEVEL_SETTINGS := flow/level_130.tcl
check-selftest-130: g130-place
	rm -rf $(G130_SELFTEST)
	mkdir -p $(G130_SELFTEST)
	awk '/^NETS /{n=1} /^END NETS/{n=0} n && /^ *- /{net=$$2} n && net !~ /^reset_/ && !done && match($$0, /\( [^ ]+ RESET_B \)/) { p = substr($$0, RSTART, RLENGTH); if (p !~ /_rst\.stage/) { print p; done = 1 } }' \
		$(G130)/resets/$(TOP).def > $(G130_SELFTEST)/tied.pin
	test -s $(G130_SELFTEST)/tied.pin
	awk -v pin="$$(cat $(G130_SELFTEST)/tied.pin)" -v leaf=reset_core_L3_1_net '/^NETS /{n=1} /^END NETS/{n=0} n { k = index($$0, pin); if (k) $$0 = substr($$0, 1, k - 1) substr($$0, k + length(pin) + 1); if ($$1 == "-" && $$2 == leaf) sub(/ \( /, " " pin " ( ") } {print}' \
		$(G130)/resets/$(TOP).def > $(G130_SELFTEST)/tied.def
	! ( CHECK_DEF=$(G130_SELFTEST)/tied.def CHECK_SYNTH=$(G130)/synth/$(TOP).v BUILD_DIR=$(G130) \
		$(call layout,flow/checks/reset_tree.tcl,$(G130_SELFTEST)/reset_tied.log) )
	grep -q '^FAIL: .*/RESET_B takes the core reset, but is on ' $(G130_SELFTEST)/reset_tied.log
	awk -v moves="reset_core_L3_2:reset_core_L3_1_net reset_core_L3_3:reset_core_L3_2_net reset_core_L3_4:reset_core_L3_3_net" 'BEGIN { n = split(moves, m, " "); for (i = 1; i <= n; i++) { split(m[i], f, ":"); pin[i] = "( " f[1] " A )"; onto[f[2]] = pin[i] } } /^NETS /{nets=1} /^END NETS/{nets=0} nets { for (i = 1; i <= n; i++) { k = index($$0, pin[i]); if (k) $$0 = substr($$0, 1, k - 1) substr($$0, k + length(pin[i]) + 1) } if ($$1 == "-" && ($$2 in onto)) sub(/ \( /, " " onto[$$2] " ( ") } {print}' \
		$(G130)/resets/$(TOP).def > $(G130_SELFTEST)/series.def
	! ( CHECK_DEF=$(G130_SELFTEST)/series.def CHECK_SYNTH=$(G130)/synth/$(TOP).v BUILD_DIR=$(G130) \
		$(call layout,flow/checks/reset_tree.tcl,$(G130_SELFTEST)/reset_series.log) )
	grep -q '^FAIL: core reset reaches .* buffers in series, over 5' $(G130_SELFTEST)/reset_series.log
	@echo "the reset-tree check failed on its bad inputs"

# ROUTED LAYOUT
# Clock tree, routing and the ECO stage at the grade's period, then the
# repair of the limits left on the extracted wires
g130-layout: $(G130)/electrical/$(TOP).odb

$(G130)/electrical/$(TOP).odb: $(G130_SOURCES)/patched FORCE
	$(G130_MAKE) $@

# SPARE CLUSTERS AND TIE NETS
# Release 1.3's spare stage on the grade's routed database before fill, once
# the room kept for the clusters since the floorplan is freed
g130-spare: $(G130_SPARE)/eco/$(TOP).odb

$(eval $(call stamp,g130_spare/eco,$(FLOW_COMMON) flow/level_130.tcl $(G130_SDC) flow/corners.tcl \
	flow/spare_grid.tcl flow/spare_room.tcl $(SPARE_STAGE) $(G130)/electrical/$(TOP).odb))
$(G130_SPARE)/eco/$(TOP).odb: private LAYOUT_THREADS := 8
$(G130_SPARE)/eco/$(TOP).odb: private LEVEL_SETTINGS := flow/level_130.tcl
$(G130_SPARE)/eco/$(TOP).odb: $(G130_SPARE)/eco/inputs.sha
	$(G130_SPARE_MAKE) setup
	ROOM_DB=$(G130)/electrical/$(TOP).odb ROOM_OUT=$(@D)/room.odb $(call layout,flow/spare_room.tcl,$(@D)/spare_room.log)
	BUILD_DIR=$(G130_SPARE) RELEASE_DB=$(@D)/room.odb $(call layout,flow/spare_cells.tcl,$(@D)/spare_cells.log)
	HELD_DEF=$(@D)/spare_placed.def HELD_NETS=$(@D)/spare_nets.txt HELD_LAYERS=Metal1-Metal2 \
		HELD_OUT=$(@D)/tie_routed.def $(call layout,flow/held_route.tcl,$(@D)/held_route.log)
	python3 flow/splice_def.py $(@D)/spare_placed.def $(@D)/tie_routed.def $(@D)/spare_nets.txt \
		$(@D)/spare_spliced.def > $(@D)/splice.log 2>&1
	BUILD_DIR=$(G130_SPARE) SPLICED_DEF=$(@D)/spare_spliced.def $(call layout,flow/spare_check.tcl,$(@D)/spare_check.log)

# FINISH, TIMING AND OWN CHECKS
g130-final: $(G130_SPARE)/eco/$(TOP).odb
	$(G130_SPARE_MAKE) -o $(G130_SPARE)/eco/$(TOP).odb final checks-routed reset-tree reset-crosstalk worst-paths picture \
		$(G130_SPARE)/final/spare_clusters.png $(G130_SPARE)/final/spare_cells.csv \
		$(G130_SPARE)/final/port_paths_slow.txt $(G130_SPARE)/final/port_paths_fast.txt

# HAND-OFF VIEWS OF THE GRADE
g130-handoff: g130-final
	$(G130_SPARE_MAKE) -o $(G130_SPARE)/eco/$(TOP).odb SIGNOFF_RUN=build/signoff/$(TOP)_130 \
		TEST_TOP_REQUIRED='rdbk_tkeep*' handoff $(G130_SPARE)/handoff/spare_cells.csv

handoff: g130-handoff

# SIGN-OFF OF THE GRADE
signoff-130: g130-final g130-equiv
	signoff run $(SIGNOFF_ARGS) signoff/$(TOP)_130.toml

signoff-130-design: g130-rtl
	signoff run -j 4 signoff/$(TOP)_130.toml --only lock,design,bench

# REVISION 3'S PINS
# flow/pins_rev3.tcl is written from revision 3's final DEF.
g130-pins: $(REV3)/final/$(TOP).odb
	python3 flow/pins_from_def.py $(REV3)/final/$(TOP).def "revision 3's final DEF" > flow/pins_rev3.tcl

else ifneq ($(filter 130 rev5 lp compact,$(REVISION)),)

# Revision 5's, the low-power and the compact layouts' first build folders
# take the grade's stages too.

# PORTS STAGE
$(eval $(call stamp,ports,$(FLOW_COMMON) flow/grade_ports.tcl flow/pins_rev3.tcl flow/pins_compact.tcl flow/spare_grid.tcl $(call STAGE_DB,floorplan)))
$(call STAGE_DB,ports): $(BUILD_DIR)/ports/inputs.sha
	$(call layout,flow/grade_ports.tcl,$(@D)/ports.log)

# RESET TREES
$(eval $(call stamp,resets,$(FLOW_COMMON) flow/reset_tree.tcl flow/reset_nets.tcl tools/crosstalk.tcl $(call STAGE_DB,place)))
$(call STAGE_DB,resets): $(BUILD_DIR)/resets/inputs.sha
	$(call layout,flow/reset_tree.tcl,$(@D)/reset_tree.log)

# LIMITS ON THE ECO STAGE'S EXTRACTED WIRES
$(eval $(call parasitics,eco))
$(eval $(call stamp,electrical,$(FLOW_COMMON) flow/corners.tcl flow/grade_electrical.tcl flow/reset_nets.tcl tools/crosstalk.tcl $(call STAGE_DB,eco) \
	$(BUILD_DIR)/eco/parasitics/slow.spef))
$(call STAGE_DB,electrical): private LAYOUT_THREADS := 8
$(call STAGE_DB,electrical): $(BUILD_DIR)/electrical/inputs.sha
	$(call layout,flow/grade_electrical.tcl,$(@D)/electrical.log)

endif

# RESET-TREE CHECK
# On the stitched layout with estimated wires, and on the final layout with
# its extracted wires
ifneq ($(filter 3 130 130-spare rev5 rev5-spare lp lp-spare compact compact-spare,$(REVISION)),)
.PHONY: reset-tree
reset-tree: $(BUILD_DIR)/checks/reset_tree.log

ifneq ($(filter 130 rev5 lp compact,$(REVISION)),)
$(BUILD_DIR)/checks/reset_tree.log: $(call STAGE_DB,stitch) flow/checks/reset_tree.tcl
	mkdir -p $(@D)
	CHECK_DEF=$(BUILD_DIR)/stitch/$(TOP).def CHECK_SYNTH=$(BUILD_DIR)/synth/$(TOP).v \
		$(call layout,flow/checks/reset_tree.tcl,$@)
else
$(BUILD_DIR)/checks/reset_tree.log: $(BUILD_DIR)/final/parasitics/slow.spef flow/checks/reset_tree.tcl
	mkdir -p $(@D)
	CHECK_DEF=$(FINAL).def CHECK_SYNTH=$(GRADE_SYNTH) CHECK_SPEF_DIR=$(BUILD_DIR)/final/parasitics \
		$(call layout,flow/checks/reset_tree.tcl,$@)

# CROSSTALK ON THE RESET TREE NETS
# Each tree net of the final layout read alone by repair's crosstalk
# estimate on the extracted wires (flow/checks/reset_crosstalk.tcl).
# Revision 3's folder takes this check and not the reset-tree check.
.PHONY: reset-crosstalk
reset-crosstalk: $(BUILD_DIR)/checks/reset_crosstalk.log

$(BUILD_DIR)/checks/reset_crosstalk.log: $(BUILD_DIR)/final/parasitics/slow.spef flow/checks/reset_crosstalk.tcl \
		flow/reset_nets.tcl tools/crosstalk.tcl
	mkdir -p $(@D)
	CHECK_DB=$(FINAL).odb CHECK_SPEF_DIR=$(BUILD_DIR)/final/parasitics \
		$(call layout,flow/checks/reset_crosstalk.tcl,$@.tmp)
	mv $@.tmp $@

# The crosstalk check on a copy of the final layout whose longest tree net
# has the weakest buffer as its driver
.PHONY: check-selftest-crosstalk
check-selftest-crosstalk: $(BUILD_DIR)/checks/reset_crosstalk.log flow/checks/weak_tree.tcl
	rm -rf $(BUILD_DIR)/selftest_crosstalk
	mkdir -p $(BUILD_DIR)/selftest_crosstalk
	CHECK_DB=$(FINAL).odb WEAK_DB=$(BUILD_DIR)/selftest_crosstalk/weak.odb \
		$(call layout,flow/checks/weak_tree.tcl,$(BUILD_DIR)/selftest_crosstalk/weak.log)
	sed -n 's/^weakened: \([^,]*\),.*/\1/p' $(BUILD_DIR)/selftest_crosstalk/weak.log > $(BUILD_DIR)/selftest_crosstalk/net.txt
	test -s $(BUILD_DIR)/selftest_crosstalk/net.txt
	! ( CHECK_DB=$(BUILD_DIR)/selftest_crosstalk/weak.odb CHECK_SPEF_DIR=$(BUILD_DIR)/final/parasitics \
		$(call layout,flow/checks/reset_crosstalk.tcl,$(BUILD_DIR)/selftest_crosstalk/check.log) )
	grep -q "^FAIL: $$(cat $(BUILD_DIR)/selftest_crosstalk/net.txt) is over the crosstalk repair level" \
		$(BUILD_DIR)/selftest_crosstalk/check.log
	@echo "the crosstalk check failed on its bad copy"
endif
endif
