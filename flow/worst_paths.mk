# WORST ENDPOINTS
# The ten worst setup endpoints at the slow corner and the five worst hold
# endpoints at the fast corner, in the functional mode, from the final DEF in
# BUILD_DIR and its extracted wires. In a spare stage's folder, call it with
# the ECO stage's database held (make -o), as the final targets do.
.PHONY: worst-paths
worst-paths: $(BUILD_DIR)/final/worst_paths.txt

$(BUILD_DIR)/final/worst_paths.txt: $(BUILD_DIR)/final/parasitics/slow.spef flow/worst_paths.tcl
	test -s $(@D)/parasitics/fast.spef
	TIMING_CORNER=slow $(call layout,flow/worst_paths.tcl,$(@D)/worst_paths_slow.log)
	TIMING_CORNER=fast $(call layout,flow/worst_paths.tcl,$(@D)/worst_paths_fast.log)
	grep -h '^worst ' $(@D)/worst_paths_slow.log $(@D)/worst_paths_fast.log > $@
