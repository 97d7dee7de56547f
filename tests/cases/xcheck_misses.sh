#!/bin/bash
# Runs the reset simulation on a copy of the RTL in which one control output keeps no reset, and fails unless
# the simulation rejects it on that output.
set -euo pipefail
rm -rf "$WORK"
mkdir -p "$WORK"
cp -r rtl "$WORK/rtl"
patch -s -d "$WORK" -p1 < tests/cases/xcheck_bvalid_unreset.patch

files=$(for file in $RTL; do echo "$WORK/$file"; done)
if $XCHECK_SIM $files > "$WORK/bvalid_unreset.log" 2>&1; then
    echo "bvalid_unreset: the reset simulation passed an output without reset"
    exit 1
fi
if ! grep -q "XCHECK FAIL" "$WORK/bvalid_unreset.log" || ! grep -Eq "^ *s_axi_bvalid +[1-9]" "$WORK/bvalid_unreset.log"; then
    echo "bvalid_unreset: the reset simulation failed, but not on s_axi_bvalid"
    tail -20 "$WORK/bvalid_unreset.log"
    exit 1
fi
echo "bvalid_unreset: rejected by the reset simulation as expected"
