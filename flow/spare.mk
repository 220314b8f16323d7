# SPARE LAYOUT
# Revision 2's routed database before fill gets the spare clusters and their
# tie nets, then revision 2's finish stage, in a build folder of its own. The
# function is revision 2's, so the folder builds from revision 2's sources.
SPARE := $(BUILD_DIR)/spare
SPARE_MAKE = $(MAKE) --no-print-directory REVISION=spare BUILD_DIR=$(SPARE) RTL_FILES="$(REV2_RTL_FILES)"

.PHONY: spare-layout spare-final spare-handoff signoff-spare signoff-spare-design check-selftest-spare

ifeq ($(REVISION),1)

# SPARE CLUSTERS AND TIE NETS
# The tie nets are routed in a session of their own from the placed DEF, in
# which every other net is held as special wiring, and only their wiring is
# copied back. The check then fails on any tie-net shape on Via2 or above.
spare-layout: $(SPARE)/eco/$(TOP).odb

SPARE_STAGE := flow/spare_cells.tcl flow/held_route.tcl flow/splice_def.py flow/spare_check.tcl
$(eval $(call stamp,spare/eco,$(FLOW_COMMON) flow/corners.tcl $(SPARE_STAGE) $(REV2)/eco/$(TOP).odb))
$(SPARE)/eco/$(TOP).odb: private LAYOUT_THREADS := 8
$(SPARE)/eco/$(TOP).odb: $(SPARE)/eco/inputs.sha
	$(SPARE_MAKE) setup
	BUILD_DIR=$(SPARE) RELEASE_DB=$(REV2)/eco/$(TOP).odb $(call layout,flow/spare_cells.tcl,$(@D)/spare_cells.log)
	HELD_DEF=$(@D)/spare_placed.def HELD_NETS=$(@D)/spare_nets.txt HELD_LAYERS=Metal1-Metal2 \
		HELD_OUT=$(@D)/tie_routed.def $(call layout,flow/held_route.tcl,$(@D)/held_route.log)
	python3 flow/splice_def.py $(@D)/spare_placed.def $(@D)/tie_routed.def $(@D)/spare_nets.txt \
		$(@D)/spare_spliced.def > $(@D)/splice.log 2>&1
	BUILD_DIR=$(SPARE) SPLICED_DEF=$(@D)/spare_spliced.def $(call layout,flow/spare_check.tcl,$(@D)/spare_check.log)

# FINISH, TIMING AND OWN CHECKS
# The final database is revision 3's start.
$(SPARE)/final/$(TOP).odb: $(SPARE)/eco/$(TOP).odb
	$(SPARE_MAKE) -o $(SPARE)/eco/$(TOP).odb $@

spare-final: $(SPARE)/eco/$(TOP).odb
	$(SPARE_MAKE) -o $(SPARE)/eco/$(TOP).odb final checks-routed picture \
		$(SPARE)/final/spare_clusters.png $(SPARE)/final/spare_cells.csv \
		$(SPARE)/final/port_paths_slow.txt $(SPARE)/final/port_paths_fast.txt

# HAND-OFF VIEWS OF THE SPARE LAYOUT
# With the list of spare cells for the chip team
spare-handoff: spare-final
	$(SPARE_MAKE) -o $(SPARE)/eco/$(TOP).odb SIGNOFF_RUN=build/signoff/$(TOP)_spare \
		TEST_TOP_REQUIRED='rdbk_tkeep*' handoff $(SPARE)/handoff/spare_cells.csv

# SIGN-OFF OF THE SPARE LAYOUT
# Equivalence is against revision 2's synthesis, since the function is
# revision 2's.
signoff-spare: spare-final eco-equiv
	signoff run $(SIGNOFF_ARGS) signoff/$(TOP)_spare.toml

signoff-spare-design: eco-rtl
	signoff run -j 4 signoff/$(TOP)_spare.toml --only lock,design,bench

# The tie-layer check on a bad copy of the spliced DEF, in which one tie net
# gets a Metal3 segment and a Via2
SPARE_SELFTEST := $(BUILD_DIR)/selftest_spare
check-selftest: check-selftest-spare
check-selftest-spare: $(SPARE)/eco/$(TOP).odb
	rm -rf $(SPARE_SELFTEST)
	mkdir -p $(SPARE_SELFTEST)/eco
	awk -v net=$$(head -1 $(SPARE)/eco/spare_nets.txt) ' \
		$$1 == "-" && $$2 == net { inside = 1 } \
		{ print } \
		inside && $$1 == "+" && $$2 == "ROUTED" { \
			printf "      NEW Metal2 ( %d %d ) Via2_YX\n", $$5, $$6; \
			printf "      NEW Metal3 ( %d %d ) ( %d * )\n", $$5, $$6, $$5 + 1920; \
			inside = 0 \
		}' $(SPARE)/eco/spare_spliced.def > $(SPARE_SELFTEST)/raised.def
	! cmp -s $(SPARE)/eco/spare_spliced.def $(SPARE_SELFTEST)/raised.def
	! ( BUILD_DIR=$(SPARE_SELFTEST) SPLICED_DEF=$(SPARE_SELFTEST)/raised.def \
		$(call layout,flow/spare_check.tcl,$(SPARE_SELFTEST)/spare_check.log) )
	grep -q '^FAIL: tie net .* Via2' $(SPARE_SELFTEST)/spare_check.log
	@echo "the tie-layer check failed on its bad input"

else ifneq ($(filter spare 130-spare rev5-spare lp-spare compact-spare,$(REVISION)),)

# Rules of the spare layout's own build folder, the 130 MHz grade's,
# revision 5's, the low-power layout's and the compact layout's
$(BUILD_DIR)/final/spare_clusters.png: $(call STAGE_DB,final) flow/spare_picture.tcl
	PICTURE_DEF=$(FINAL).def PICTURE_PNG=$@ $(call image,flow/spare_picture.tcl,$(@D)/spare_picture.log)

$(BUILD_DIR)/final/spare_cells.csv: $(call STAGE_DB,final) flow/spare_list.tcl
	CHECK_DEF=$(FINAL).def SPARE_LIST=$@ $(call layout,flow/spare_list.tcl,$(@D)/spare_list.log)

$(BUILD_DIR)/handoff/spare_cells.csv: $(BUILD_DIR)/final/spare_cells.csv
	mkdir -p $(@D)
	cp $< $@

endif
