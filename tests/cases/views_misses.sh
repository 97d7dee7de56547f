#!/bin/bash
# Runs the view checks on copies of the top's views that each carry one fault, and fails unless every copy is
# rejected with the expected line.
set -uo pipefail
mkdir -p "$WORK"
views=build/burgas_ddc/views
status=0

expect() {
    local name=$1 expected=$2
    shift 2
    if "$@" > "$WORK/$name.log" 2>&1; then
        echo "$name: the check passed a view that its layout does not bear out"
        status=1
    elif ! grep -q -- "$expected" "$WORK/$name.log"; then
        echo "$name: the check failed without '$expected'"
        tail -3 "$WORK/$name.log"
        status=1
    else
        echo "$name: rejected as expected ($(grep -h -m1 -o -- "$expected.*" "$WORK/$name.log"))"
    fi
}

# one ADC pin of the abstract moved by two Metal3 tracks along the west edge
python3 - "$views/burgas_ddc.lef" "$WORK/moved_pin.lef" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
pin = re.search(r"^  PIN adc0_data\[3\]$.*?^  END adc0_data\[3\]$", text, re.M | re.S)
rect = re.compile(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;").search(text, pin.start(), pin.end())
left, bottom, right, top = (float(value) for value in rect.groups())
moved = "RECT  %g %g %g %g ;" % (left, bottom + 0.84, right, top + 0.84)
open(sys.argv[2], "w").write(text[:rect.start()] + moved + text[rect.end():])
PY
expect moved_pin "FAIL adc0_data\[3\] Metal3 .* has no pin shape at that place in the GDS" \
    $PYTHON_EXE scripts/view_pins.py --lef "$WORK/moved_pin.lef" --gds $views/burgas_ddc.gds --map "$VIEW_MAP" \
    --cell burgas_ddc --report "$WORK/moved_pin.txt"

# the setup check of one ADC input taken out of the slow timing model
mkdir -p "$WORK/no_arc/views" "$WORK/no_arc/reports"
for file in burgas_ddc.v burgas_ddc.lef burgas_ddc_slow.spef; do
    ln -sf "$(realpath $views/$file)" "$WORK/no_arc/views/$file"
done
env VIEW_ROLE=netlist VIEW_DESIGN=burgas_ddc VIEW_CORNER=slow VIEW_DIR=$views VIEW_REPORTS="$WORK/no_arc/reports" \
    VIEW_THREADS=4 VIEW_SDC=$views/burgas_ddc_slow.sdc VIEW_MACROS="$VIEW_MACROS" VIEW_PARTITIONS="$VIEW_PARTITIONS" \
    $VIEW_PNR_CMD scripts/view_timing.tcl > "$WORK/no_arc_netlist.log" 2>&1 \
    || { echo "no_arc: the top's netlist was not timed"; tail -3 "$WORK/no_arc_netlist.log"; exit 1; }
python3 - "$views/burgas_ddc_slow.lib" "$WORK/no_arc/views/burgas_ddc_slow.lib" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
pin = text.index('pin("adc0_data[3]")')
kind = text.index("timing_type : setup_rising;", pin)
start = text.rindex("timing()", pin, kind)
depth = 0
for end in range(text.index("{", start), len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
open(sys.argv[2], "w").write(text[:start] + text[end + 1:])
PY
expect no_arc "FAIL slow adc adc0_data\[3\] setup path only in the netlist" \
    env VIEW_ROLE=model VIEW_DESIGN=burgas_ddc VIEW_CORNER=slow VIEW_DIR="$WORK/no_arc/views" \
    VIEW_REPORTS="$WORK/no_arc/reports" VIEW_THREADS=4 VIEW_SDC=$views/burgas_ddc_slow.sdc VIEW_GROUPS="$VIEW_GROUPS" \
    $VIEW_PNR_CMD scripts/view_timing.tcl

# the partition's netlist timed at the faster grade with the long-life grade's written constraints
expect other_grade "not the grade's" \
    env VIEW_ROLE=netlist VIEW_DESIGN=ddc_channel VIEW_CORNER=slow VIEW_DIR=build/ddc_channel/views \
    VIEW_REPORTS="$WORK/other_grade" VIEW_THREADS=4 VIEW_SDC=build/ddc_channel/views/ddc_channel_func.sdc VIEW_MACROS= \
    VIEW_PARTITIONS= SMP_PERIOD_NS="$VIEW_OTHER_PERIOD" $VIEW_PNR_CMD scripts/view_timing.tcl

exit $status
