#!/bin/sh
set -eu
netlist=$1
work=$2
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

[ -s "$netlist" ] || { echo "$netlist is missing"; exit 1; }
rm -rf "$work"
mkdir -p "$work"

# CELL MODELS
# Cells come from their Liberty functions. The clock gate has none there and
# takes the project's own model.
yosys -q -p "read_liberty -ignore_miss_func $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
    delete sg13g2_slgcp_1 sg13g2_lgcp_1; write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1

# BUILD AND RUN
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --top-module scan_flush_tb \
    -Mdir "$work/obj" \
    flow/checks/scan_flush_tb.sv "$netlist" "$work/cells.v" tests/models/sg13g2_slgcp_1.v \
    $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; echo "FAIL: the bench did not build"; exit 1; }
"$work/obj/Vscan_flush_tb" +verilator+rand+reset+2 > "$work/run.log" 2>&1 || true
grep -E '^chain|^SCAN' "$work/run.log"
grep -q '^SCAN FLUSH PASS' "$work/run.log"
