#!/bin/sh
# Proves by induction that the output FIFO's skid write pointer never holds
# 3 (SOURCE: an hre_out_fifo.v, by default the low-power function's). The
# assertions of the RTL itself are taken out, so that the proof is of this
# property alone. Exit 0 only on a proof.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
source=${1:-$root/build/lp/src/rtl/hre_out_fifo.v}
build=${BUILD_DIR:-$root/build/formal/skid_write}
mkdir -p "$build"
[ -f "$source" ] || { echo "FAIL: $source is missing"; exit 1; }
command -v yosys > /dev/null || { echo "FAIL: yosys is not installed"; exit 1; }
log=$build/$(basename "$(dirname "$source")")_$(basename "$source" .v).log
if ! yosys -p "read_slang $source $here/clock_gate_model.v $here/skid_write_range.sv --top hre_out_fifo; \
        hierarchy -top hre_out_fifo; proc; memory; flatten; \
        delete t:\$assert t:\$check %u a:src=*skid_write_range.sv* %d; \
        select -assert-count 1 t:\$assert t:\$check %u; \
        opt_clean; async2sync; dffunmap; \
        sat -tempinduct -prove-asserts -set-init-zero -verify -maxsteps 8" > "$log" 2>&1; then
    echo "FAIL: no proof that skid_write stays under 3 in $source (see $log)"
    exit 1
fi
grep -q '^Induction step proven: SUCCESS!' "$log" || { echo "FAIL: $log shows no proof"; exit 1; }
echo "PASS: skid_write stays under 3 in every state reached from reset ($source)"
