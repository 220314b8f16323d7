#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
sram=${PDK_ROOT:?PDK_ROOT must name the process kit folder}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
build=${BUILD_DIR:-$root/build/pack/unit}
seed=${SEED:-1}
rtl=${PACK_RTL:-$root/build/rev5/src/rtl}

[ -f "$rtl/hre_packer.v" ] || { echo "FAIL: $rtl/hre_packer.v is missing (make rev5-rtl)"; exit 1; }

mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module tb_pack -Mdir "$build" -o tb_pack \
    "$here/tb_pack.sv" \
    "$rtl/hre_packer.v" \
    "$rtl/hre_out_fifo.v" \
    "$rtl/hre_sram_512x32.v" \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" > "$build/build.log" 2>&1 || {
    cat "$build/build.log"
    exit 1
}
"$build/tb_pack" +seed="$seed"
