#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
out=${BUILD_DIR:-$root/build/unit/hash}
seed=${1:-1}
mkdir -p "$out"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    +define+FUNCTIONAL --top-module tb_hash -Mdir "$out/obj" -o tb_hash \
    "$here/tb_hash.sv" \
    "$root/rtl/hre_host_align.v" \
    "$root/rtl/hre_hash.v" \
    "$root/rtl/hre_hash_bank.v" \
    "$root/rtl/hre_hash_clear.v" \
    "$root/rtl/hre_sram_256x32.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
"$out/obj/tb_hash" +seed="$seed" | tee "$out/run_$seed.log"
grep -q "TEST PASS" "$out/run_$seed.log"
