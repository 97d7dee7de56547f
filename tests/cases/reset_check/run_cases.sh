#!/bin/bash
set -uo pipefail
work=$1
shift
mkdir -p "$work"
status=0

# case, expected verdict, expected line
while IFS='|' read -r name verdict expected; do
    "$@" --top "$name" --netlist "tests/cases/reset_check/$name.v" > "$work/$name.log" 2>&1
    result=$?
    if [ "$verdict" = PASS ] && [ $result -ne 0 ]; then
        echo "$name: the check failed a clean netlist"
        status=1
    elif [ "$verdict" = FAIL ] && [ $result -eq 0 ]; then
        echo "$name: the check passed a netlist that it must reject"
        status=1
    elif ! grep -qF -- "$expected" "$work/$name.log"; then
        echo "$name: no line '$expected'"
        status=1
    else
        echo "$name: $verdict as expected ($(grep -F -m1 -- "$expected" "$work/$name.log"))"
    fi
done <<'CASES'
port_reset|FAIL|reset: FAIL capture[*] (2, smp_clk) RESET_B <- port smp_rst_n
other_clock|FAIL|reset: FAIL read_side (1, rd_clk) RESET_B <- flop u_sync.synced on smp_clk
async_synchronizer|FAIL|reset: FAIL 1 on smp_clk asserted through u_sync.synced
partition_port|FAIL|reset: FAIL u_chan0 (1, smp_clk) rst_n <- port smp_rst_n
bypass_selected|FAIL|reset: FAIL capture (1, smp_clk) RESET_B <- port smp_rst_n
unknown_cell|FAIL|reset: FAIL unparsed unknown cell reset_filter
reset_loop|FAIL|RESET_B <- loop reset_n
synchronized|PASS|reset: PASS 6 subjects, 4 pass, 0 fail
CASES

exit $status
