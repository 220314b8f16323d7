#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/control}
mkdir -p "$build"

rtl="$root/rtl/hre_control.v $root/rtl/hre_apb_regs.v $root/rtl/hre_cdc_registers.v \
     $root/rtl/hre_cdc_handshake.v $root/rtl/hre_cdc_reset_view.v $root/rtl/hre_core_ctrl.v \
     $root/rtl/hre_sync2.v"

# Lint: the reset views sample the other domain's reset as data, and
# apb_paddr[1:0] and the refresh link's request port are unused by design.
verilator --lint-only -Wall -Wno-SYNCASYNCNET -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY \
    --top-module hre_control $rtl

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    --x-initial unique --x-assign unique \
    --top-module tb_control --Mdir "$build/obj" -o tb_control \
    "$here/tb_control.sv" $rtl "$root/rtl/hre_reset_sync.v" "$root/rtl/hre_clock_gate.v" \
    "$root/tests/models/sg13g2_slgcp_1.v" > "$build/build.log"

# Each seed also shifts pclk against clk.
for seed in ${SEEDS:-1 2 3 4}; do
    offset=$(( (seed * 3917) % 20000 ))
    status=0
    "$build/obj/tb_control" +verilator+rand+reset+2 +verilator+seed+"$seed" \
        +seed="$seed" +pclk_offset="$offset" > "$build/seed$seed.log" || status=$?
    grep -E "^FAIL|passed|Fatal" "$build/seed$seed.log" | head -20
    if [ "$status" -ne 0 ]; then
        exit "$status"
    fi
done
