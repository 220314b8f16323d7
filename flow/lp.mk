# LOW-POWER LAYOUT
# Revision 5's function with register clock gates and idle hash enables,
# laid out afresh at 115 MHz on revision 3's outline, pins and pin order. It
# runs the 130 MHz grade's stages at the released period in one build folder
# through the ECO stage, and the spare stage, the finish and the views in a
# second.
LP := $(BUILD_DIR)/lp
LP_SPARE := $(BUILD_DIR)/lp_spare
LP_SOURCES := $(LP)/src
LP_RTL_FILES := $(patsubst rtl/%,$(LP_SOURCES)/rtl/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
LP_PATCHES := eco/rtl.patch eco/apb_error.patch eco/clock_gates.patch eco/hash_idle.patch eco/rev4.patch eco/rev5.patch
LP_SETTINGS := REVISION=lp LEVEL_SETTINGS=flow/level_lp.tcl RTL_FILES="$(LP_RTL_FILES)" FUNC_SDC=constraints/func.sdc FIXED_OUTLINE=1
LP_MAKE = $(MAKE) --no-print-directory $(LP_SETTINGS) BUILD_DIR=$(LP) SCAN_FROM=ports STITCH_FROM=resets
LP_SPARE_MAKE = $(MAKE) --no-print-directory $(subst REVISION=lp,REVISION=lp-spare,$(LP_SETTINGS)) BUILD_DIR=$(LP_SPARE) \
	GRADE_SYNTH=$(LP)/synth/$(TOP).v

.PHONY: lp-rtl lp-synth lp-place lp-equiv lp-early lp-checks lp-layout lp-spare lp-final lp-handoff \
	signoff-lp signoff-lp-design check-selftest-lp

ifeq ($(REVISION),1)

# PATCHED SOURCES
# Revision 3's sources, then the clock gates, the idle hash enables and
# revision 4's and 5's mends. The bench takes revision 2's, 3's, 4's and
# 5's bench patches.
lp-rtl: $(LP_SOURCES)/patched

$(eval $(call stamp,lp/src,$(RTL_FILES) tb/hebe_hre_tb.sv $(PATCHED_BENCHES) $(LP_PATCHES) eco/bench.patch eco/apb_error_bench.patch eco/rev4_bench.patch eco/rev5_bench.patch))
$(LP_SOURCES)/patched: $(LP_SOURCES)/inputs.sha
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

# SYNTHESIS, FLOORPLAN AND PLACEMENT
# The synthesis of the gated RTL is the reference for equivalence.
lp-synth: lp-rtl
	$(LP_MAKE) synth

lp-place: lp-rtl
	$(LP_MAKE) place

lp-equiv: lp-rtl
	$(LP_MAKE) equiv

lp-early: lp-place
	signoff run -j 4 signoff/$(TOP)_lp.toml --early $(LP)/stitch/$(TOP).def

lp-checks: lp-place
	$(LP_MAKE) checks reset-tree $(LP)/checks/gate_trees_stitch.log

# The clock gate report on a copy of the clock stage's DEF whose first gate
# has the registers of one of its buffers on its own net
LP_SELFTEST := $(BUILD_DIR)/selftest_lp
check-selftest: check-selftest-lp check-selftest-crosstalk-lp check-selftest-entry-edges

# ENTRY EDGES
# The packer's unit test on the gated packer, with a check that each word
# queue entry loads only at a rising edge of clk (tests/unit/pack_lp). A
# gate whose clock is inverted loads its entry half a cycle early, which no
# port shows, and survived the low-power layout's mutant draw. The check
# must fail on a copy in which the gate of bank 2, row 6 takes the inverted
# clock.
.PHONY: lp-unit-edges check-selftest-entry-edges
lp-unit-edges: lp-rtl
	mkdir -p $(LP)/unit_edges
	LP_RTL=$(LP_SOURCES)/rtl BUILD_DIR=$(LP)/unit_edges tests/unit/pack_lp/run.sh > $(LP)/unit_edges/test.log 2>&1 \
		|| { tail -n 20 $(LP)/unit_edges/test.log; exit 1; }
	grep '^PASS entry edges' $(LP)/unit_edges/test.log

check-selftest-entry-edges: lp-rtl
	rm -rf $(LP_SELFTEST)/edges
	mkdir -p $(LP_SELFTEST)/edges
	awk '/hre_clock_gate u_entry_gate \(/ { print; getline; \
		if (!sub(/\(clk\)/, "((entry_bank == 2 \\&\\& entry_row == 6) ? ~clk : clk)")) exit 1; print; next } { print }' \
		$(LP_SOURCES)/rtl/hre_packer.v > $(LP_SELFTEST)/edges/hre_packer.v
	! cmp -s $(LP_SOURCES)/rtl/hre_packer.v $(LP_SELFTEST)/edges/hre_packer.v
	! ( LP_RTL=$(LP_SOURCES)/rtl PACKER=$(LP_SELFTEST)/edges/hre_packer.v BUILD_DIR=$(LP_SELFTEST)/edges/unit \
		tests/unit/pack_lp/run.sh > $(LP_SELFTEST)/edges/test.log 2>&1 )
	grep -q '^FAIL entry bank 2 row 6 changed after a falling edge' $(LP_SELFTEST)/edges/test.log
	@echo "the entry edge check failed on its bad copy"

# SKID POINTER PROOF
# The mutant draw of the gated function holds one mutant that differs from
# the design only when the output FIFO's skid write pointer holds 3, and
# sign-off's proof leaves it undecided (signoff/pending). This proof that
# the pointer never holds 3 stands in for it (tests/formal/skid_write), on
# the low-power sources, which the compact layout's patches make the same;
# it must fail on a copy whose pointer wraps at 3.
.PHONY: skid-write-proof check-selftest-skid-write
check-selftest: check-selftest-skid-write
skid-write-proof: lp-rtl
	BUILD_DIR=$(BUILD_DIR)/formal/skid_write tests/formal/skid_write/run.sh $(LP_SOURCES)/rtl/hre_out_fifo.v

check-selftest-skid-write: lp-rtl
	rm -rf $(LP_SELFTEST)/skid
	mkdir -p $(LP_SELFTEST)/skid
	sed "s/skid_write == 2'd2 ? 2'd0 : skid_write + 2'd1/skid_write == 2'd3 ? 2'd0 : skid_write + 2'd1/" \
		$(LP_SOURCES)/rtl/hre_out_fifo.v > $(LP_SELFTEST)/skid/hre_out_fifo.v
	! cmp -s $(LP_SOURCES)/rtl/hre_out_fifo.v $(LP_SELFTEST)/skid/hre_out_fifo.v
	! BUILD_DIR=$(LP_SELFTEST)/skid tests/formal/skid_write/run.sh $(LP_SELFTEST)/skid/hre_out_fifo.v
	grep -q 'model found for base case: FAIL' $(LP_SELFTEST)/skid/skid_hre_out_fifo.log
	@echo "the skid pointer proof failed on its bad copy"

.PHONY: check-selftest-crosstalk-lp
check-selftest-crosstalk-lp: lp-final
	$(LP_SPARE_MAKE) -o $(LP_SPARE)/eco/$(TOP).odb check-selftest-crosstalk
check-selftest-lp: private LEVEL_SETTINGS := flow/level_lp.tcl
check-selftest-lp: lp-rtl
	$(LP_MAKE) $(LP)/cts/$(TOP).odb
	rm -rf $(LP_SELFTEST)
	mkdir -p $(LP_SELFTEST)
	CHECK_DEF=$(LP)/cts/$(TOP).def BARE_DEF=$(LP_SELFTEST)/bare.def BUILD_DIR=$(LP) \
		$(call layout,flow/checks/bare_gate.tcl,$(LP_SELFTEST)/bare_gate.log)
	! ( CHECK_DEF=$(LP_SELFTEST)/bare.def BUILD_DIR=$(LP) \
		$(call layout,flow/checks/gate_trees.tcl,$(LP_SELFTEST)/gate_trees.log) )
	grep -q '^FAIL: .* clocks registers with no buffer between' $(LP_SELFTEST)/gate_trees.log
	@echo "the clock gate report failed on its bad input"

# ROUTED LAYOUT
lp-layout: $(LP)/electrical/$(TOP).odb

$(LP)/electrical/$(TOP).odb: $(LP_SOURCES)/patched FORCE
	$(LP_MAKE) $@

# SPARE CLUSTERS AND TIE NETS
# As in the grade, release 1.3's spare stage on the routed database before
# fill, once the room kept for the clusters is freed
lp-spare: $(LP_SPARE)/eco/$(TOP).odb

$(eval $(call stamp,lp_spare/eco,$(FLOW_COMMON) flow/level_lp.tcl flow/clock_gates.tcl flow/corners.tcl \
	flow/spare_grid.tcl flow/spare_room.tcl $(SPARE_STAGE) $(LP)/electrical/$(TOP).odb))
$(LP_SPARE)/eco/$(TOP).odb: private LAYOUT_THREADS := 8
$(LP_SPARE)/eco/$(TOP).odb: private LEVEL_SETTINGS := flow/level_lp.tcl
$(LP_SPARE)/eco/$(TOP).odb: $(LP_SPARE)/eco/inputs.sha
	$(LP_SPARE_MAKE) setup
	ROOM_DB=$(LP)/electrical/$(TOP).odb ROOM_OUT=$(@D)/room.odb $(call layout,flow/spare_room.tcl,$(@D)/spare_room.log)
	BUILD_DIR=$(LP_SPARE) RELEASE_DB=$(@D)/room.odb $(call layout,flow/spare_cells.tcl,$(@D)/spare_cells.log)
	HELD_DEF=$(@D)/spare_placed.def HELD_NETS=$(@D)/spare_nets.txt HELD_LAYERS=Metal1-Metal2 \
		HELD_OUT=$(@D)/tie_routed.def $(call layout,flow/held_route.tcl,$(@D)/held_route.log)
	python3 flow/splice_def.py $(@D)/spare_placed.def $(@D)/tie_routed.def $(@D)/spare_nets.txt \
		$(@D)/spare_spliced.def > $(@D)/splice.log 2>&1
	BUILD_DIR=$(LP_SPARE) SPLICED_DEF=$(@D)/spare_spliced.def $(call layout,flow/spare_check.tcl,$(@D)/spare_check.log)

# FINISH, TIMING AND OWN CHECKS
lp-final: $(LP_SPARE)/eco/$(TOP).odb
	$(LP_MAKE) gate-trees
	$(LP_SPARE_MAKE) -o $(LP_SPARE)/eco/$(TOP).odb final checks-routed reset-tree reset-crosstalk gate-trees worst-paths picture \
		$(LP_SPARE)/final/spare_clusters.png $(LP_SPARE)/final/spare_cells.csv \
		$(LP_SPARE)/final/port_paths_slow.txt $(LP_SPARE)/final/port_paths_fast.txt

# HAND-OFF VIEWS
lp-handoff: lp-final
	$(LP_SPARE_MAKE) -o $(LP_SPARE)/eco/$(TOP).odb SIGNOFF_RUN=build/signoff/$(TOP)_lp \
		TEST_TOP_REQUIRED='rdbk_tkeep*' handoff $(LP_SPARE)/handoff/spare_cells.csv

handoff: lp-handoff

# SIGN-OFF
signoff-lp: lp-final lp-equiv
	signoff run $(SIGNOFF_ARGS) signoff/$(TOP)_lp.toml

signoff-lp-design: lp-rtl
	signoff run -j 4 signoff/$(TOP)_lp.toml --only lock,design,bench

endif

# CLOCK GATE REPORT
# Each gate's registers, tree and enable slack: at placement with ideal
# clocks and the planned latencies, after the clock tree, and on the final
# layout with its extracted wires
ifneq ($(filter lp lp-spare compact compact-spare,$(REVISION)),)
.PHONY: gate-trees
ifneq ($(filter lp compact,$(REVISION)),)
gate-trees: $(BUILD_DIR)/checks/gate_trees_stitch.log $(BUILD_DIR)/checks/gate_trees_cts.log

$(BUILD_DIR)/checks/gate_trees_stitch.log: $(call STAGE_DB,stitch) flow/checks/gate_trees.tcl
	mkdir -p $(@D)
	CHECK_DEF=$(BUILD_DIR)/stitch/$(TOP).def CHECK_IDEAL=1 $(call layout,flow/checks/gate_trees.tcl,$@)

$(BUILD_DIR)/checks/gate_trees_cts.log: $(call STAGE_DB,cts) flow/checks/gate_trees.tcl
	mkdir -p $(@D)
	CHECK_DEF=$(BUILD_DIR)/cts/$(TOP).def $(call layout,flow/checks/gate_trees.tcl,$@)
else
gate-trees: $(BUILD_DIR)/checks/gate_trees.log

$(BUILD_DIR)/checks/gate_trees.log: $(BUILD_DIR)/final/parasitics/slow.spef flow/checks/gate_trees.tcl
	mkdir -p $(@D)
	CHECK_DEF=$(FINAL).def CHECK_SPEF_DIR=$(BUILD_DIR)/final/parasitics $(call layout,flow/checks/gate_trees.tcl,$@)
endif
endif
