#!/bin/sh
# The packer's unit test on the low-power layout's packer, with the entry
# edge check (tb_entry_edges.sv). LP_RTL names the sources that make lp-rtl
# patches, and PACKER the packer's source among them, unless a bad copy is
# given (make check-selftest-entry-edges).
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
sram=${PDK_ROOT:?PDK_ROOT must name the process kit folder}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
build=${BUILD_DIR:-$root/build/pack_lp/unit}
lp_rtl=${LP_RTL:-$root/build/lp/src/rtl}
packer=${PACKER:-$lp_rtl/hre_packer.v}
seed=${SEED:-1}

[ -f "$packer" ] || { echo "FAIL: $packer is missing (make lp-rtl)"; exit 1; }
mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module tb_entry_edges -Mdir "$build" -o tb_entry_edges \
    "$here/tb_entry_edges.sv" \
    "$root/tests/unit/pack/tb_pack.sv" \
    "$packer" \
    "$lp_rtl/hre_clock_gate.v" \
    "$root/tests/models/sg13g2_slgcp_1.v" \
    "$lp_rtl/hre_out_fifo.v" \
    "$lp_rtl/hre_sram_512x32.v" \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" > "$build/build.log" 2>&1 || {
    cat "$build/build.log"
    exit 1
}
"$build/tb_entry_edges" +seed="$seed" > "$build/run.log" 2>&1 || { cat "$build/run.log"; exit 1; }
cat "$build/run.log"
grep -q '^PASS entry edges' "$build/run.log"
