#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

SESSIONS = [
    ("ddc_channel", "func", "slow", "setup"),
    ("burgas_ddc", "func", "slow", "setup"),
    ("burgas_ddc", "func", "fast", "hold"),
    ("burgas_ddc", "func_bol", "fast", "hold"),
]
NEAR_NS = 0.2
# rounding of four-digit report times, a few lines summed
TOLERANCE_NS = 0.0006

LINE = re.compile(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[\^v] )?\s*(.*?)\s*$")
TIME_ONLY = re.compile(r"^\s+(-?\d+\.\d+)\s+(data arrival time|data required time)$")
SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")
PIN = re.compile(r"^(\S+) \((\S+)\)$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
CHECK_LINES = ("library setup time", "library hold time", "library recovery time", "library removal time",
               "clock gating setup time", "clock gating hold time")


def fail(message):
    sys.exit(f"grade: FAIL {message}")


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def parse_path(block, side):
    """Splits one full_clock_expanded path into its cell, wire, clock and external times."""
    start = re.search(r"^Startpoint: (\S+)", block, re.M)
    end = re.search(r"^Endpoint: (\S+)", block, re.M)
    slack = None
    sections = [[], []]
    section = 0
    arrival = required = None
    for line in block.splitlines():
        if match := SLACK.match(line):
            slack = float(match.group(1))
            break
        if match := TIME_ONLY.match(line):
            if match.group(2) == "data arrival time" and arrival is None:
                arrival = float(match.group(1))
                section = 1
            elif match.group(2) == "data required time" and required is None:
                required = float(match.group(1))
            continue
        if required is None and (match := LINE.match(line)):
            sections[section].append((float(match.group(1)), float(match.group(2)), match.group(3)))
    if not (start and end) or None in (slack, arrival, required) or not sections[0] or not sections[1]:
        fail(f"unreadable path:\n{block[:400]}")
    start_name = start.group(1)
    launch, capture = sections

    # launch: clock edge, clock path to the start register's clock pin (or the input delay's reference),
    # then the data path, each step a cell arc when it stays on one instance and a wire when it does not
    edge = CLOCK_EDGE.match(launch[0][2])
    launch_edge = launch[0][1] if edge else 0.0
    data_from = None
    external_in = 0.0
    launch_latency = 0.0
    for index, (delay, time, text) in enumerate(launch):
        pin = PIN.match(text)
        if text == "input external delay":
            external_in = delay
            launch_latency = launch[index - 1][1] - launch_edge if index else 0.0
            data_from = index
            break
        if pin and instance_of(pin.group(1)) == start_name:
            launch_latency = time - launch_edge
            data_from = index
            break
    if data_from is None:
        fail(f"no start of the data path for {start_name}")
    cell = wire = hold_cells = 0.0
    first_arc = None
    previous = None
    for delay, time, text in launch[data_from + 1:]:
        step = time - launch[data_from][1] if previous is None else time - previous[0]
        pin = PIN.match(text)
        if not pin:
            fail(f"unexpected line in the data path of {start_name}: {text}")
        name, kind = pin.groups()
        if kind == "in" or (previous and instance_of(name) == instance_of(previous[1])) \
                or (previous is None and instance_of(name) == start_name):
            cell += step
            if (instance_of(name) or "").startswith("hold"):
                hold_cells += step
            if first_arc is None:
                first_arc = step
        else:
            wire += step
        previous = (time, name)
    if previous is None:
        fail(f"empty data path from {start_name}")

    # capture: clock edge or path delay, clock path to the end register, then the adjustments
    capture_edge = None
    capture_latency = 0.0
    uncertainty = crpr = check = external_out = 0.0
    last_clock_time = None
    for delay, time, text in capture:
        if (edge := CLOCK_EDGE.match(text)) or text in ("max_delay", "min_delay"):
            capture_edge = time
            last_clock_time = time
        elif text in ("clock source latency",) or text.startswith("clock network delay") or PIN.match(text):
            last_clock_time = time
        elif text in ("clock uncertainty", "inter-clock uncertainty"):
            uncertainty += delay
        elif text == "clock reconvergence pessimism":
            crpr += delay
        elif text in CHECK_LINES:
            check += delay
        elif text == "output external delay":
            external_out += delay
        else:
            fail(f"unexpected line in the capture path to {end.group(1)}: {text}")
    if capture_edge is None:
        fail(f"no capture edge to {end.group(1)}")
    capture_latency = last_clock_time - capture_edge
    edges = capture_edge - launch_edge
    adjust = uncertainty + crpr + check

    if abs(launch_edge + launch_latency + external_in + cell + wire - arrival) > TOLERANCE_NS:
        fail(f"arrival of the path to {end.group(1)} does not add up")
    if abs(capture_edge + capture_latency + adjust + external_out - required) > TOLERANCE_NS:
        fail(f"required time of the path to {end.group(1)} does not add up")
    if side == "setup":
        clock = launch_latency - capture_latency - adjust
        external = external_in - external_out
        total = edges - cell - wire - external - clock
    else:
        clock = capture_latency - launch_latency + adjust
        external = external_in - external_out
        total = cell + wire + external - clock - edges
    if abs(total - slack) > TOLERANCE_NS:
        fail(f"slack of the path to {end.group(1)} does not add up ({total:.4f} against {slack:.4f})")
    return {
        "slack": slack, "start": start_name, "end": end.group(1), "cell": cell, "hold_cells": hold_cells,
        "wire": wire, "clock": clock,
        "latency": launch_latency - capture_latency, "launch_latency": launch_latency,
        "capture_latency": capture_latency, "uncertainty": abs(uncertainty), "crpr": crpr, "check": check,
        "external": external, "edges": edges, "first_arc": first_arc, "text": block,
    }


def read_session(folder, side):
    for name in ("summary.txt", "endpoints.tsv", "worst.rpt"):
        if not (folder / name).is_file():
            fail(f"missing {folder / name}")
    ends = collections.defaultdict(list)
    with open(folder / "endpoints.tsv") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["class", "slack"]:
            fail(f"unreadable {folder / 'endpoints.tsv'}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            ends[fields[0]].append(float(fields[1]))
    if not ends:
        fail(f"no endpoint in {folder / 'endpoints.tsv'}")
    worst = {}
    text = (folder / "worst.rpt").read_text()
    for chunk in re.split(r"^class: ", text, flags=re.M)[1:]:
        name, _, body = chunk.partition("\n")
        paths = [parse_path("Startpoint:" + block, side) for block in body.split("Startpoint:")[1:]]
        if not paths:
            fail(f"no path reported for class {name} in {folder}")
        worst[name] = min(paths, key=lambda path: path["slack"])
    for name, slacks in ends.items():
        if name not in worst:
            fail(f"no worst path reported for class {name} in {folder}")
        if abs(worst[name]["slack"] - min(slacks)) > TOLERANCE_NS:
            fail(f"class {name} in {folder}: reported path {worst[name]['slack']:.4f} against {min(slacks):.4f}")
    return ends, worst, (folder / "summary.txt").read_text().strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("--period", required=True)
    parser.add_argument("--base", required=True)
    arguments = parser.parse_args()
    shift = float(arguments.base) - float(arguments.period)

    lines = [f"Timing by path class at a sample period of {arguments.period} ns, "
             f"with the worst slack at {arguments.base} ns beside it (all figures in ns).",
             f"near: endpoints with a slack of 0 to {NEAR_NS} ns. clock: launch less capture clock latency, "
             "uncertainty and the check's own time, less the shared clock path credit (for hold, the reverse).",
             "hold: the part of the cell time in cells that hold repair added (named hold*). "
             "external: input and output delays of port paths. edges: time between launch and capture edges, "
             "or a path delay's bound.", ""]
    bank_reads = []
    for level, mode, corner, side in SESSIONS:
        name = f"{level}_{mode}_{corner}_{side}"
        ends, worst, summary = read_session(arguments.out / name / arguments.period, side)
        base_ends, base_worst, base_summary = read_session(arguments.out / name / arguments.base, side)
        failing = sum(slack < 0 for slacks in ends.values() for slack in slacks)
        lines.append(f"{level}, mode {mode}, {corner} corner, {side}: {sum(map(len, ends.values()))} endpoints, "
                     f"{failing} failing at {arguments.period} ns")
        lines.append(f"  {summary}")
        lines.append(f"  {base_summary}")
        header = (f"  {'class':<44} {'fail':>5} {'worst':>7} {'cell':>6} {'hold':>6} {'wire':>6} {'clock':>6} {'extern':>6} "
                  f"{'edges':>6} {'near':>5} {'base':>7} {'shift':>6}")
        lines.append(header)
        lines.append("  " + "-" * (len(header) - 2))
        for class_name in sorted(ends, key=lambda key: (min(ends[key]), key)):
            slacks = ends[class_name]
            path = worst[class_name]
            fails = sum(slack < 0 for slack in slacks)
            near = sum(0 <= slack < NEAR_NS for slack in slacks)
            base = min(base_ends[class_name]) if class_name in base_ends else None
            base_text = f"{base:7.3f}" if base is not None else f"{'-':>7}"
            shift_text = f"{base - min(slacks):6.3f}" if base is not None else f"{'-':>6}"
            lines.append(f"  {class_name:<44} {fails:5d} {min(slacks):7.3f} {path['cell']:6.3f} {path['hold_cells']:6.3f} {path['wire']:6.3f} "
                         f"{path['clock']:6.3f} {path['external']:6.3f} {path['edges']:6.3f} {near:5d} "
                         f"{base_text} {shift_text}")
        missing = sorted(set(base_ends) - set(ends))
        if missing:
            fail(f"classes timed at {arguments.base} ns but not at {arguments.period} ns in {name}: {missing}")
        lines.append("")
        lines.append("  clock time of each worst path: latency difference, uncertainty, check time, credit")
        for class_name in sorted(ends, key=lambda key: (min(ends[key]), key)):
            path = worst[class_name]
            lines.append(f"  {class_name:<44} {path['latency']:7.3f} {path['uncertainty']:6.3f} "
                         f"{path['check']:7.3f} {path['crpr']:6.3f}  {path['start']} -> {path['end']}")
        lines.append("")
        if "bank reads" in worst:
            bank_reads.append((name, worst["bank reads"], base_worst.get("bank reads")))

    for name, path, base_path in bank_reads:
        lines.append(f"bank reads, {name}: worst path {path['start']} -> {path['end']}")
        lines.append(f"  memory clock to A_DOUT {path['first_arc']:.3f}, memory clock pin arrival "
                     f"{path['launch_latency']:.3f}, read flop clock arrival {path['capture_latency']:.3f}, "
                     f"shared clock path credit {path['crpr']:.3f}, check time {abs(path['check']):.3f}, "
                     f"uncertainty {path['uncertainty']:.3f}, slack {path['slack']:.3f}")
        if base_path:
            lines.append(f"  at {arguments.base} ns: {base_path['start']} -> {base_path['end']}, "
                         f"memory clock to A_DOUT {base_path['first_arc']:.3f}, slack {base_path['slack']:.3f}")
    lines.append("")

    table = arguments.out / "table.txt"
    table.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
