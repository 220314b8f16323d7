# REVISION 3: APB DECODE ERROR
# Revision 2's RTL with eco/apb_error.patch, built as a metal-only ECO on
# the spare layout: spare cells are rewired on Metal1 to Metal3, and no cell
# is added, moved, removed or resized. Revision 3 carries the faults that
# revisions 4 and 5 mend and is out of the release: make signoff builds its
# final layout only as the frame of the later layouts' frozen checks, and
# its sign-off and hand-off views are make signoff-rev3 and rev3-handoff.
REV3 := $(BUILD_DIR)/rev3
REV3_SOURCES := $(REV3)/src
REV3_RTL_FILES := $(patsubst rtl/%,$(REV3_SOURCES)/rtl/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
REV3_MAKE = $(MAKE) --no-print-directory REVISION=3 BUILD_DIR=$(REV3) RTL_FILES="$(REV3_RTL_FILES)"

.PHONY: rev3-rtl rev3-synth rev3-equiv rev3-layout rev3-final rev3-handoff signoff-rev3 signoff-rev3-design check-selftest-rev3 check-selftest-rev3-truth

ifeq ($(REVISION),1)

# PATCHED SOURCES
# Revision 2's patches first, then revision 3's
rev3-rtl: $(REV3_SOURCES)/patched

$(eval $(call stamp,rev3/src,$(RTL_FILES) tb/hebe_hre_tb.sv eco/rtl.patch eco/bench.patch eco/apb_error.patch eco/apb_error_bench.patch))
$(REV3_SOURCES)/patched: $(REV3)/src/inputs.sha
	rm -rf $(@D)/rtl $(@D)/tb $@
	mkdir -p $(@D)/tb
	cp -r rtl $(@D)/rtl
	cp tb/hebe_hre_tb.sv $(@D)/tb/
	cd $(@D) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/rtl.patch > patch.log
	cd $(@D) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/bench.patch >> patch.log
	cd $(@D) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/apb_error.patch >> patch.log
	cd $(@D) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/apb_error_bench.patch >> patch.log
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# The reference for equivalence, proved equal to its RTL
rev3-synth: $(REV3_SOURCES)/patched
	$(REV3_MAKE) synth

rev3-equiv: rev3-synth
	$(REV3_MAKE) $(REV3)/equiv/synth/pass

# METAL-ONLY ECO ON THE SPARE LAYOUT
# The patch nets are routed on Metal1 to Metal3 in a session from the spare
# layout's final DEF in which every other net is held, and their wiring is
# copied back. The fill on Metal1 to Metal3 comes off before the routing and
# goes back after it. The stage writes the final database itself, so the GDS
# and picture are removed here to be built again from it.
rev3-layout: $(REV3)/final/$(TOP).odb

# A net with wiring on Via3 or above keeps it and gets a branch, routed as a
# net of its own that takes over one of its pins, and spliced in as more
# wiring of that net. Every other patch net is routed whole.
REV3_STAGE := flow/apb_error_eco.tcl flow/held_route.tcl flow/splice_def.py flow/splice_branches.py \
	flow/apb_error_finish.tcl flow/checks/held_layers.py flow/metal_fill_lower.json
$(eval $(call stamp,rev3/final,$(FLOW_COMMON) flow/corners.tcl $(REV3_STAGE) $(SPARE)/final/$(TOP).odb))
$(REV3)/final/$(TOP).odb: private LAYOUT_THREADS := 8
$(REV3)/final/$(TOP).odb: $(REV3)/final/inputs.sha
	$(REV3_MAKE) setup
	mkdir -p $(REV3)/eco
	BUILD_DIR=$(REV3) SPARE_DB=$(SPARE)/final/$(TOP).odb \
		$(call layout,flow/apb_error_eco.tcl,$(REV3)/eco/apb_error_eco.log)
	BUILD_DIR=$(REV3) HELD_DEF=$(REV3)/eco/route.def HELD_NETS=$(REV3)/eco/route_nets.txt \
		HELD_BRANCHES=$(REV3)/eco/branches.txt HELD_LAYERS=Metal1-Metal3 HELD_OUT=$(REV3)/eco/patch_routed.def \
		$(call layout,flow/held_route.tcl,$(REV3)/eco/held_route.log)
	python3 flow/splice_def.py $(REV3)/eco/patched.def $(REV3)/eco/patch_routed.def $(REV3)/eco/patch_nets.txt \
		$(REV3)/eco/whole.def > $(REV3)/eco/splice.log 2>&1
	python3 flow/splice_branches.py $(REV3)/eco/whole.def $(REV3)/eco/patch_routed.def $(REV3)/eco/branches.txt \
		$(REV3)/eco/spliced.def >> $(REV3)/eco/splice.log 2>&1
	BUILD_DIR=$(REV3) SPLICED_DEF=$(REV3)/eco/spliced.def SPARE_DEF=$(SPARE)/final/$(TOP).def \
		$(call layout,flow/apb_error_finish.tcl,$(REV3)/eco/apb_error_finish.log)
	rm -f $(REV3)/final/$(TOP).gds $(REV3)/final/$(TOP).png

# The held-layer check on a copy of the spliced DEF with one Metal4 fill
# shape moved by one track
REV3_SELFTEST := $(BUILD_DIR)/selftest_rev3
check-selftest: check-selftest-rev3
check-selftest-rev3: $(REV3)/final/$(TOP).odb
	rm -rf $(REV3_SELFTEST)
	mkdir -p $(REV3_SELFTEST)/eco
	cp -r $(REV3)/setup $(REV3_SELFTEST)/setup
	cp $(REV3)/eco/patch_nets.txt $(REV3)/eco/branches.txt $(REV3_SELFTEST)/eco/
	awk '!moved && /^    - LAYER Metal4 RECT/ { $$6 += 480; $$10 += 480; print "    " $$0; moved = 1; next } { print }' \
		$(REV3)/eco/spliced.def > $(REV3_SELFTEST)/eco/moved_fill.def
	! cmp -s $(REV3)/eco/spliced.def $(REV3_SELFTEST)/eco/moved_fill.def
	! ( BUILD_DIR=$(REV3_SELFTEST) SPLICED_DEF=$(REV3_SELFTEST)/eco/moved_fill.def SPARE_DEF=$(SPARE)/final/$(TOP).def \
		$(call layout,flow/apb_error_finish.tcl,$(REV3_SELFTEST)/apb_error_finish.log) )
	grep -q '^FAIL: fill: lost' $(REV3_SELFTEST)/apb_error_finish.log
	@echo "the held-layer check failed on its bad input"

# The truth-table check of the ECO stage on a copy of the spare layout in
# which every cluster's NOR3 and NAND3 have traded names
REV3_TRUTH_SELFTEST := $(BUILD_DIR)/selftest_rev3_truth
check-selftest: check-selftest-rev3-truth
check-selftest-rev3-truth: $(REV3)/final/$(TOP).odb
	rm -rf $(REV3_TRUTH_SELFTEST)
	mkdir -p $(REV3_TRUTH_SELFTEST)
	cp -r $(REV3)/setup $(REV3_TRUTH_SELFTEST)/setup
	BUILD_DIR=$(REV3_TRUTH_SELFTEST) SPARE_DB=$(SPARE)/final/$(TOP).odb SWAPPED_DB=$(REV3_TRUTH_SELFTEST)/swapped.odb \
		$(call layout,flow/checks/swap_spare_nor3_nand3.tcl,$(REV3_TRUTH_SELFTEST)/swap.log)
	! ( BUILD_DIR=$(REV3_TRUTH_SELFTEST) SPARE_DB=$(REV3_TRUTH_SELFTEST)/swapped.odb \
		$(call layout,flow/apb_error_eco.tcl,$(REV3_TRUTH_SELFTEST)/apb_error_eco.log) )
	grep -q 'the patched next state of apb_pslverr is not the old one or an unlisted access$$' \
		$(REV3_TRUTH_SELFTEST)/apb_error_eco.log
	@echo "the truth-table check failed on its bad input"

# GDS, TIMING AND OWN CHECKS
# The crosstalk check reads the tree nets that repair built, since revision
# 3 has no planned reset tree.
rev3-final: $(REV3)/final/$(TOP).odb
	$(REV3_MAKE) -o $(REV3)/final/$(TOP).odb final checks-routed reset-crosstalk picture \
		$(REV3)/final/apb_error_region.png $(REV3)/final/spare_cells.csv $(REV3)/final/port_paths_slow.txt $(REV3)/final/port_paths_fast.txt

# HAND-OFF VIEWS OF REVISION 3
rev3-handoff: rev3-final
	$(REV3_MAKE) -o $(REV3)/final/$(TOP).odb SIGNOFF_RUN=build/signoff/$(TOP)_rev3 \
		TEST_TOP_REQUIRED='rdbk_tkeep*' handoff $(REV3)/handoff/spare_cells.csv

# SIGN-OFF OF REVISION 3
signoff-rev3: rev3-final rev3-equiv
	signoff run $(SIGNOFF_ARGS) signoff/$(TOP)_rev3.toml

signoff-rev3-design: rev3-rtl
	signoff run -j 4 signoff/$(TOP)_rev3.toml --only lock,design,bench

else ifeq ($(REVISION),3)

# The patch nets, the branched one included, over the area of the spares
$(BUILD_DIR)/final/apb_error_region.png: $(call STAGE_DB,final) flow/apb_error_picture.tcl
	cat $(BUILD_DIR)/eco/patch_nets.txt > $(@D)/picture_nets.txt
	awk '{ print $$2 }' $(BUILD_DIR)/eco/branches.txt >> $(@D)/picture_nets.txt
	PICTURE_DEF=$(FINAL).def PICTURE_PNG=$@ PATCH_NETS=$(@D)/picture_nets.txt \
		$(call image,flow/apb_error_picture.tcl,$(@D)/apb_error_picture.log)

$(BUILD_DIR)/final/spare_cells.csv: $(call STAGE_DB,final) flow/spare_list.tcl
	CHECK_DEF=$(FINAL).def SPARE_LIST=$@ $(call layout,flow/spare_list.tcl,$(@D)/spare_list.log)

$(BUILD_DIR)/handoff/spare_cells.csv: $(BUILD_DIR)/final/spare_cells.csv
	mkdir -p $(@D)
	cp $< $@

endif
