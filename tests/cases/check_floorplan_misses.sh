#!/bin/bash
# Runs the floorplan check on copies of a placed DEF that each miss one target,
# and fails unless the check rejects every copy with the expected line.
set -euo pipefail
mkdir -p "$WORK"

miss() {
    local name=$1 expected=$2 script=$3
    python3 -c "$script" "$CHECK_DEF" "$WORK/$name.def"
    if CHECK_STAGE=placed CHECK_DEF="$WORK/$name.def" $OPENROAD scripts/check_floorplan.tcl > "$WORK/$name.log" 2>&1; then
        echo "$name: the check passed a layout that misses its target"
        exit 1
    fi
    if ! grep -q "^FAIL: .*$expected" "$WORK/$name.log"; then
        echo "$name: the check failed without the line '$expected'"
        exit 1
    fi
    echo "$name: rejected as expected"
}

# the clock pin moved from the north edge to the south edge
miss clock_pin_south "pin smp_clk is not on the north edge" '
import re, sys
text = open(sys.argv[1]).read()
head, tail = text.split("- smp_clk ", 1)
pin, rest = tail.split(";", 1)
pin, count = re.subn(r"(PLACED|FIXED) \( (\d+) \d+ \)", lambda m: "%s ( %s 360 )" % m.group(1, 2), pin)
if count != 1:
    sys.exit("no placed clock pin found")
open(sys.argv[2], "w").write(head + "- smp_clk " + pin + ";" + rest)
'

# a square die
miss square_die "aspect" '
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", lambda m: "DIEAREA ( 0 0 ) ( %s %s )" % (m.group(1), m.group(1)), text)
if count != 1:
    sys.exit("no die area found")
open(sys.argv[2], "w").write(text)
'

# one scan flop taken off its chain: its scan data pin left unconnected
miss broken_chain "scan flops on a chain" '
import re, sys
text = open(sys.argv[1]).read()
head, nets = text.split("\nNETS", 1)
nets, count = re.subn(r" \( \S+ SCD \)", "", nets, count=1)
if count != 1:
    sys.exit("no scan data pin found")
open(sys.argv[2], "w").write(head + "\nNETS" + nets)
'
