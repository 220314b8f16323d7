#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/dec/unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

rtl="$root/rtl/hre_rebuild.v $root/rtl/hre_rdbk_fifo.v $root/rtl/hre_bit_unpack.v \
     $root/rtl/hre_copy_expand.v $root/rtl/hre_symbol_queue.v $root/rtl/hre_rebuild_out.v \
     $root/rtl/hre_register_queue.v"

# Lint: the unpacker indexes the bit stream first bit first, and rdbk_tkeep is ignored by design.
verilator --lint-only -Wall -Wno-ASCRANGE -Wno-UNUSEDSIGNAL --top-module hre_rebuild $rtl

python3 -B "$here/make_cases.py" "$build/cases.hex"

verilator --binary --timing -j 4 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique \
    --top-module tb_rebuild --Mdir "$build/obj" -o tb_rebuild \
    "$here/tb_rebuild.sv" $rtl "$root/rtl/hre_sram_256x32.v" "$root/rtl/hre_sram_512x32.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" > "$build/build.log" 2>&1 \
    || { tail -30 "$build/build.log"; exit 1; }

"$build/obj/tb_rebuild" +verilator+rand+reset+2 +verilator+seed+"${SEED:-1}" \
    +cases="$build/cases.hex" | tee "$build/sim.log"
grep -q '^PASS' "$build/sim.log"
