#!/bin/bash
# Runs the hierarchy, clock and power checks on copies of the layouts that each miss one target,
# and fails unless every copy is rejected with the expected line.
set -uo pipefail
mkdir -p "$WORK"
status=0

expect() {
    local name=$1 expected=$2
    shift 2
    if env "$@" $CHECK_PNR_CMD "${SCRIPT}" > "$WORK/$name.log" 2>&1; then
        echo "$name: the check passed an input that misses its target"
        status=1
    elif ! grep -q -- "$expected" "$WORK/$name.log" ${EXPECT_IN:-}; then
        echo "$name: the check failed without '$expected'"
        tail -3 "$WORK/$name.log"
        status=1
    else
        echo "$name: rejected as expected ($(grep -h -m1 -o -- "$expected.*" "$WORK/$name.log" ${EXPECT_IN:-} | head -1))"
    fi
}

# a partition instance left without the partition's netlist
python3 - "$CHECK_TOP_NETLIST" "$WORK/unlinked.v" <<'PY'
import sys
text = open(sys.argv[1]).read()
if text.count("ddc_channel u_chan2 ") != 1:
    sys.exit("no partition instance u_chan2")
open(sys.argv[2], "w").write(text.replace("ddc_channel u_chan2 ", "ddc_channel_spare u_chan2 "))
PY
SCRIPT=scripts/flat_timing.tcl expect flat_unlinked "instances are in no library" \
    CHECK_TOP_NETLIST="$WORK/unlinked.v" CHECK_MODE=func CHECK_CORNER=slow CHECK_SDC=constraints/burgas_ddc.sdc CHECK_REPORTS="$WORK/flat_unlinked"

# the partition's parasitics lost, so its nets would be timed as ideal wires
awk '/^\*D_NET/ { nets++ } nets < 2' "$CHECK_PARTITION_SPEF" > "$WORK/no_nets.spef"
SCRIPT=scripts/flat_timing.tcl expect flat_unannotated "of nets have no parasitics" \
    CHECK_PARTITION_SPEF="$WORK/no_nets.spef" CHECK_MODE=func CHECK_CORNER=slow CHECK_SDC=constraints/burgas_ddc.sdc CHECK_REPORTS="$WORK/flat_unannotated"

# the first partition's clock entry behind sixteen delay cells
python3 - "$CHECK_TOP_NETLIST" "$WORK/late_entry.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("ddc_channel u_chan0 ")
match = re.compile(r"\.smp_clk\(([^)]*)\)").search(text, start)
net = match.group(1).strip()
chain = []
for index in range(16):
    source = net if index == 0 else "late_entry_%d" % (index - 1)
    chain.append(" sg13g2_dlygate4sd3_1 late_entry_cell_%d (.A(%s), .X(late_entry_%d));\n" % (index, source, index))
text = text[:match.start()] + ".smp_clk(late_entry_15)" + text[match.end():]
wires = "".join(" wire late_entry_%d;\n" % index for index in range(16))
head, tail = text.rsplit("\nendmodule", 1)
open(sys.argv[2], "w").write(head + "\n" + wires + "".join(chain) + "\nendmodule" + tail)
PY
SCRIPT=scripts/clock_check.tcl expect clock_late_entry "FAIL smp_clk slow" \
    CHECK_TOP_NETLIST="$WORK/late_entry.v" CHECK_STEP=tree CHECK_MODE=func CHECK_CORNER=slow CHECK_SDC=constraints/burgas_ddc.sdc CHECK_REPORTS="$WORK/clock_late_entry"

# the trunk into the first partition moved to Metal3 in a copy of the routed top
CASE_IN="$CHECK_TOP_DB" CASE_OUT="$WORK/trunk_metal3.odb" $CHECK_PNR_CMD tests/cases/trunk_on_metal3.tcl > "$WORK/trunk_metal3_copy.log" 2>&1 \
    || { echo "trunk_metal3: the copy was not made"; status=1; }
trunk=$(sed -n 's/^case: \(.*\) moved to Metal3$/\1/p' "$WORK/trunk_metal3_copy.log")
SCRIPT=scripts/clock_check.tcl EXPECT_IN="$WORK/trunk_metal3/trunks.txt" expect trunk_metal3 "$trunk Metal3" \
    CHECK_TOP_DB="$WORK/trunk_metal3.odb" CHECK_STEP=trunks CHECK_REPORTS="$WORK/trunk_metal3"

# the partitions' root clock gates bypassed in a copy of the top's netlist
python3 - "$CHECK_TOP_NETLIST" "$WORK/bypassed.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
for channel in range(4):
    gate = re.search(r"u_chan_control%d\.u_root_gate\.u_cell\s+\((.*?)\);" % channel, text, re.S)
    pins = dict(re.findall(r"\.(\w+)\(([^)]*)\)", gate.group(1)))
    entry = re.compile(r"(ddc_channel u_chan%d \([^;]*?\.smp_clk\()([^)]*)(\))" % channel, re.S)
    text, count = entry.subn(lambda m: m.group(1) + pins["CLK"].strip() + m.group(3), text)
    if count != 1:
        sys.exit("no clock entry of u_chan%d" % channel)
open(sys.argv[2], "w").write(text)
PY
SCRIPT=scripts/power_check.tcl expect power_bypassed "FAIL gating" \
    CHECK_TOP_NETLIST="$WORK/bypassed.v" CHECK_MODE=func CHECK_CORNER=typ CHECK_SDC=constraints/burgas_ddc.sdc \
    CHECK_REPORTS="$WORK/power_bypassed" CHECK_VCD_SCOPE=burgas_ddc_tb/dut CHECK_RUNS="$CHECK_POWER_RUNS"
grep "^power: .*idle .* of sustained" "$WORK/power_bypassed.log" || true

# the idle run's activity missing
runs=$(echo "$CHECK_POWER_RUNS" | sed 's|idle_ports.vcd|idle_missing.vcd|')
SCRIPT=scripts/power_check.tcl expect power_no_activity "no activity for the idle run" \
    CHECK_MODE=func CHECK_CORNER=typ CHECK_SDC=constraints/burgas_ddc.sdc \
    CHECK_REPORTS="$WORK/power_no_activity" CHECK_VCD_SCOPE=burgas_ddc_tb/dut CHECK_RUNS="$runs"

# the long-life grade's written constraints, which set their own sample period, in a check at the faster grade
SCRIPT=scripts/flat_timing.tcl expect flat_other_grade "not the grade's" \
    SMP_PERIOD_NS="$CHECK_OTHER_PERIOD" CHECK_SDC="$CHECK_OTHER_SDC" CHECK_MODE=func CHECK_CORNER=slow CHECK_REPORTS="$WORK/flat_other_grade"

# the long-life grade's bench runs replayed against the faster grade's constraints
SCRIPT=scripts/power_check.tcl expect power_other_period "FAIL idle run dumped at an smp_clk period" \
    SMP_PERIOD_NS="$CHECK_OTHER_PERIOD" CHECK_MODE=func CHECK_CORNER=typ CHECK_SDC=constraints/burgas_ddc.sdc \
    CHECK_REPORTS="$WORK/power_other_period" CHECK_VCD_SCOPE=burgas_ddc_tb/dut CHECK_RUNS="$CHECK_POWER_RUNS"

# the partition's core cut by a tenth of its height in a copy of its scan-stage database
CASE_IN="$CHECK_START_DB" CASE_OUT="$WORK/short_core.odb" $CHECK_PNR_CMD tests/cases/utilization_core.tcl > "$WORK/short_core_copy.log" 2>&1 \
    || { echo "short_core: the copy was not made"; status=1; }
SCRIPT=scripts/utilization.tcl expect short_core "FAIL ddc_channel start utilization" \
    CHECK_DB="$WORK/short_core.odb" CHECK_STAGE=start CHECK_TARGET=58

exit $status
