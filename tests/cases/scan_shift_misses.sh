#!/bin/bash
# Runs the chain trace and the shift simulation on copies of the routed partition's netlist that each carry one
# scan fault, and fails unless every copy is rejected with the expected line.
set -euo pipefail
mkdir -p "$WORK"

trace() {
    python3 scripts/scan_shift/chains.py $TRACE_OPTIONS --netlist "$1" --report "$2.txt" --plusargs "$2.args" \
        --order "$2.order" > "$2.log" 2>&1
}

# faults that the trace must find
traced() {
    local name=$1 expected=$2
    python3 tests/cases/scan_netlist_faults.py "$name" "$NETLIST" "$ORDER" "$WORK/$name.v"
    if trace "$WORK/$name.v" "$WORK/$name"; then
        echo "$name: the trace passed a netlist with a broken chain"
        exit 1
    fi
    if ! grep -q "^FAIL .*$expected" "$WORK/$name.log"; then
        echo "$name: the trace failed without the line '$expected'"
        exit 1
    fi
    echo "$name: rejected by the trace as expected"
}

# faults that only the simulation can find: the trace passes and the shift fails
simulated() {
    local name=$1 expected=$2 plusargs
    if [ "$name" = long_by_one ]; then
        cp "$NETLIST" "$WORK/$name.v"
        trace "$WORK/$name.v" "$WORK/$name"
        plusargs=$(awk '{ for (i = 1; i <= NF; i++) if ($i ~ /^\+length0=/) { split($i, part, "="); $i = "+length0=" part[2] + 1 } print }' "$WORK/$name.args")
    else
        python3 tests/cases/scan_netlist_faults.py "$name" "$NETLIST" "$ORDER" "$WORK/$name.v"
        if ! trace "$WORK/$name.v" "$WORK/$name"; then
            echo "$name: the trace rejected the netlist, so the simulation is not shown to fail"
            exit 1
        fi
        plusargs=$(cat "$WORK/$name.args")
    fi
    if $SCAN_SHIFT "$WORK/$name.v" $plusargs > "$WORK/$name.sim.log" 2>&1; then
        echo "$name: the shift simulation passed a faulty netlist"
        exit 1
    fi
    if ! grep -q "SCAN FAIL" "$WORK/$name.sim.log" || ! grep -q "$expected" "$WORK/$name.sim.log"; then
        echo "$name: the shift simulation failed without the lines 'SCAN FAIL' and '$expected'"
        tail -20 "$WORK/$name.sim.log"
        exit 1
    fi
    echo "$name: rejected by the shift simulation as expected"
}

# one flop's scan data pin tied low in the middle of chain 1
traced broken_chain "chain 1: broken after"

# scan_in[2] connected to nothing
traced floating_scan_in "scan_in\[2\] is connected to nothing"

# scan_in[3] wired straight to scan_out[3]
traced empty_chain "chain 3: scan_in\[3\] reaches scan_out\[3\] through no flop"

# one flop of chain 0 clocked from another port
traced mixed_clock "chain 0: mixes clock domains"

# one flop of chain 2 with its scan enable tied low
simulated stuck_enable "chain 2: load cycle"

# one flop of chain 1 with its data pin left open, so the capture takes X
simulated floating_data "chain 1: captured bit"

# chain 0 given one flop more than the netlist holds
simulated long_by_one "chain 0: load cycle"
