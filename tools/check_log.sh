#!/bin/sh
log=$1
[ -s "$log" ] || { echo "$log: missing or empty"; exit 1; }

# Errors, constraints that match nothing, unconstrained endpoints
if grep -E '^\[ERROR|^Error:|\[WARNING STA-03(63|66|67|68|69)\]|\[WARNING STA-0471\]|unconstrained endpoint' "$log"; then
    echo "$log: failed"
    exit 1
fi
