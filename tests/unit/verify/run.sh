#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/verify/unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
seed=${1:-1}
mkdir -p "$out"

python3 -B "$here/cases.py" "$seed" "$out/stim.txt" "$out/expect.txt"

verilator --binary --timing --assert -DFUNCTIONAL -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_verify -Mdir "$out/obj" -o tb_verify \
    "$here/tb_verify.sv" \
    "$root/rtl/hre_verify.v" "$root/rtl/hre_verify_slot.v" "$root/rtl/hre_recent_buf.v" "$root/rtl/hre_parser.v" \
    "$root/rtl/hre_sram_256x32.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

"$out/obj/tb_verify" +verilator+seed+"$seed" +stim="$out/stim.txt" +expect="$out/expect.txt" +out="$out/tokens.txt" \
    | tee "$out/sim.log"
grep -q '^PASS' "$out/sim.log"

python3 -B "$here/cases.py" check "$out/stim.txt" "$out/tokens.txt"
