#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit/scoreboard}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module tb_scoreboard -Mdir "$out/obj" -o tb_scoreboard \
    "$root/tests/unit/scoreboard/tb_scoreboard.sv" \
    "$root/rtl/hre_scoreboard.v" \
    "$root/rtl/hre_history_port.v" \
    "$root/rtl/hre_sram_256x32.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" > "$out/build.log" 2>&1 || { tail -n 30 "$out/build.log"; exit 1; }
"$out/obj/tb_scoreboard" "$@" | tee "$out/run.log"
grep -q "^1 passed, 0 failed" "$out/run.log"
