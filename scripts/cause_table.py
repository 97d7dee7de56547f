#!/usr/bin/env python3
import argparse
import collections
import csv
import math
import re
import sys
from pathlib import Path

CLASSES = {
    "banks": "banks and directory: data, address, controls",
    "config": "configuration and controls into the partitions",
    "words": "partition words into the crossbar",
    "adc": "ADC data",
    "reset": "resets",
    "scan": "scan_en and test_mode",
    "enables": "clock-gate enables",
    "readout": "readout toward the east edge",
    "clock": "clock nets",
    "registers": "configuration registers and AXI slave",
    "capture": "capture control",
    "generator": "readout generator and mapping",
    "trigger": "trigger, timestamp and channel control",
}
PRIORITY = ["clock", "scan", "reset", "enables", "words", "adc", "config", "banks", "readout"]
MODULES = [
    (r"^(u_config_regs|u_shadow_config|u_axi_slave|u_command_bridge)", "registers"),
    (r"^u_seg_store\.(g_capture|u_control)", "capture"),
    (r"^u_seg_store\.(u_generator|u_map)", "generator"),
    (r"^(u_trigger|u_timestamp|u_chan_control)", "trigger"),
]
ELECTRICAL = ("load_slew", "max_length", "fanout", "max_cap", "wire", "split_load")
SETUP = ("rebuffer", "remap", "split", "clone", "resize")
HOLD = ("hold", "launch_hold", "reset_hold")
GATES = [
    (r"^u_chan_control\d\.u_root_gate", "partition root gates"),
    (r"^u_chan_control\d\.u_start_gate", "channel start gates"),
    (r"^u_bank_gate", "bank rows gate"),
    (r"^u_seg_store\.u_fifo", "FIFO storage gates"),
    (r"^(u_config_regs|u_shadow_config)", "configuration register gates"),
    (r"^(u_seg_store|u_trigger)", "directory, generator, capture and trigger gates"),
]


def read(path):
    if not path.exists():
        sys.exit(f"causes: missing {path}")
    with open(path, newline="") as file:
        return list(csv.DictReader(file))


def module_of(name):
    parts = re.sub(r"\[\d+\]", "[*]", name).split(".")
    return ".".join(parts[:2]) if parts[0] == "u_seg_store" else parts[0]


def hint(name, master, pin):
    if master.startswith("sg13g2_antenna"):
        return None
    if master == "port":
        if name in ("scan_en", "test_mode"):
            return "scan"
        if name.endswith("rst_n"):
            return "reset"
        if name.startswith("adc"):
            return "adc"
        if name.startswith("rd_"):
            return "readout"
        if name.startswith("s_axi") or name == "irq":
            return "other:AXI4-Lite ports"
        return "other:scan chains" if name.startswith("scan_") else f"other:port {name}"
    if master == "ddc_channel":
        if pin.startswith("out_"):
            return "words"
        if pin.startswith("adc"):
            return "adc"
        if pin == "rst_n":
            return "reset"
        if pin in ("test_mode", "scan_en"):
            return "scan"
        return "other:scan chains" if pin.startswith("scan_") else "config"
    if master.startswith("RM_"):
        return "banks"
    if pin in ("RESET_B", "SET_B"):
        return "reset"
    if "lgcp" in master and pin == "GATE":
        return "enables"
    if pin == "SCE":
        return "scan"
    if pin == "SCD":
        return "other:scan chains"
    if name.startswith(("u_seg_store.u_xbar", "u_seg_store.g_bank", "u_seg_store.u_dir")):
        return "banks"
    if name.startswith(("u_seg_store.u_fifo", "u_seg_store.u_rd")):
        return "readout"
    if name.startswith("u_adc_input"):
        return "adc"
    if name.startswith("u_reset_control") or "rst_sync" in name:
        return "reset"
    if name.startswith("_") or re.match(r"^[a-z_]+\d+$", name):
        return None
    for pattern, key in MODULES:
        if re.match(pattern, name):
            return f"module:{key}"
    return f"other:{module_of(name)}"


def pick(hints):
    for key in PRIORITY:
        if key in hints:
            return key
    modules = [item for item in hints if item and item.startswith("module:")]
    if modules:
        return collections.Counter(modules).most_common(1)[0][0]
    others = [item for item in hints if item and item.startswith("other:")]
    if not others:
        return None
    chosen = collections.Counter(others).most_common(1)[0][0]
    scan_chain = "other:scan chains"
    if chosen == scan_chain and any(item != scan_chain for item in others):
        chosen = collections.Counter(item for item in others if item != scan_chain).most_common(1)[0][0]
    return chosen


def main():
    parser = argparse.ArgumentParser(description="cause table of the top's own cells, area and power")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--name", default="burgas_ddc")
    parser.add_argument("--long-um", type=float, default=1000.0)
    arguments = parser.parse_args()
    folder = arguments.folder

    cells = read(folder / "cells.csv")
    removed = read(folder / "removed.csv")
    trees = {row["tree"]: row for row in read(folder / "trees.csv")}
    loads = collections.defaultdict(list)
    loads_of_name = collections.defaultdict(set)
    for row in read(folder / "loads.csv"):
        loads[row["tree"]].append(row)
        loads_of_name[row["name"]].add(row["tree"])
    members = {row["name"]: row for row in read(folder / "members.csv")}
    children = collections.defaultdict(list)
    for row in members.values():
        children[row["parent"]].append(row["name"])
    load_children = collections.defaultdict(list)
    for tree_loads in loads.values():
        for row in tree_loads:
            load_children[row["parent"]].append(row)
    tree_of_driver = {row["driver"]: key for key, row in trees.items()}
    power = collections.defaultdict(dict)
    for row in read(folder / "power.csv"):
        power[row["run"]][row["name"]] = float(row["watts"])
    for run in ("workload", "idle"):
        if run not in power:
            sys.exit(f"causes: no power of the {run} run in {folder / 'power.csv'}")
    nets = read(folder / "nets.csv")

    # net class of each tree, from its origin and loads, else from its neighbours
    direct = {}
    for key, tree in trees.items():
        if ("lgcp" in tree["origin_master"] and tree["origin_pin"] == "GCLK") or \
                (tree["origin_master"] == "port" and tree["origin"] in ("smp_clk", "axi_clk", "rd_clk")):
            direct[key] = "clock"
            continue
        hints = [hint(tree["origin"], tree["origin_master"], tree["origin_pin"])]
        hints += [hint(row["name"], row["master"], row["pin"]) for row in loads[key]]
        direct[key] = pick([item for item in hints if item])

    # A tree whose own ends name no class of the list takes the class of the nets that it feeds, two
    # levels of logic on, since a wire is judged by where it goes; else its module's, else other.
    def specific(item):
        return item in PRIORITY

    tree_class = {}
    for key in trees:
        found = direct[key]
        frontier = [key]
        seen = {key}
        for _ in range(2):
            if specific(found):
                break
            following = []
            for item in frontier:
                for row in loads[item]:
                    other = tree_of_driver.get(row["name"])
                    if other and other not in seen:
                        seen.add(other)
                        following.append(other)
            ahead = pick([direct[item] for item in following if specific(direct[item])])
            found = ahead or found
            frontier = following
        if not found:
            for other in sorted(loads_of_name.get(trees[key]["origin"], ()), key=int):
                if direct[other]:
                    found = direct[other]
                    break
        tree_class[key] = (found or "other:logic with no named end").replace("module:", "")

    # loads below one buffer of a tree
    def loads_below(name):
        found = list(load_children.get(name, []))
        for child in children.get(name, []):
            found += loads_below(child)
        return found

    def launch_clock(key, depth=0):
        tree = trees[key]
        if tree["origin_clock"] in ("smp_clk", "axi_clk", "rd_clk") and tree["origin_pin"] in ("Q", "Q_N"):
            return {tree["origin_clock"]}
        if tree["origin_master"] == "ddc_channel":
            return {"smp_clk"}
        if depth >= 3:
            return set()
        clocks = set()
        for other in loads_of_name.get(tree["origin"], ()):
            clocks |= launch_clock(other, depth + 1)
        return clocks

    def hold_class(name):
        key = members[name]["tree"]
        below = loads_below(name)
        if any(row["master"].startswith("RM_") for row in below):
            return "memories"
        if any(row["master"] == "ddc_channel" for row in below):
            return "partition pins"
        if name.startswith("launch_hold"):
            return "axi_clk to smp_clk"
        if below and all(row["pin"] == "SCD" for row in below):
            return "scan chains (scan data pins)"
        capture = {row["clock"] for row in below if row["pin"] in ("D", "SCD") and row["clock"]}
        launch = launch_clock(key)
        if "axi_clk" in launch and "smp_clk" in capture:
            return "axi_clk to smp_clk"
        if "smp_clk" in launch and "axi_clk" in capture:
            return "smp_clk to axi_clk"
        return "the rest"

    def clock_class(name):
        tree = trees[members[name]["tree"]]
        if tree["origin_master"] == "port":
            return f"{tree['origin']}, ungated"
        if "lgcp" in tree["origin_master"]:
            for pattern, label in GATES:
                if re.match(pattern, tree["origin"]):
                    return f"{tree['origin_clock']}, {label}"
            return f"{tree['origin_clock']}, gate {tree['origin']}"
        sys.exit(f"causes: clock buffer {name} has no clock port or gate above it ({tree['origin']})")

    def class_label(key):
        item = tree_class[key]
        return CLASSES.get(item, item.replace("other:", "other: "))

    # stage boundaries: a rebuffer numbered below the stage's first electrical repair cell comes
    # from timing-driven global placement
    numbers = collections.defaultdict(list)
    for row in cells:
        match = re.match(r"^([a-z_]+?)_?(\d+)$", row["name"])
        if row["stage"] != "synthesis" and match and match.group(1) in ELECTRICAL:
            numbers[row["stage"]].append(int(match.group(2)))
    tie_numbers = collections.defaultdict(list)
    for row in cells:
        match = re.search(r"_(\d+)$", row["name"])
        if row["stage"] != "synthesis" and row["master"].startswith("sg13g2_tie") and match \
                and not row["name"].startswith("shared_tie"):
            tie_numbers[row["stage"]].append(int(match.group(1)))
    first_repair = {stage: min(values + tie_numbers.get(stage, [])) for stage, values in numbers.items()}

    def cause_of(row):
        name, master = row["name"], row["master"]
        prefix = re.sub(r"_?\d+$", "", name)
        if master.startswith("sg13g2_antenna"):
            return ("antenna diodes", "beside the partitions' inputs" if name.startswith("partition_diode") else "router's repair")
        if master.startswith("sg13g2_tie"):
            loaded = [item for tree in (tree_of_driver.get(name),) if tree for item in loads[tree]]
            if any(item["master"].startswith("RM_") for item in loaded):
                target = "memories' BIST and delay pins"
            elif any(item["master"] == "ddc_channel" for item in loaded):
                target = "partitions' pins"
            else:
                target = "logic and flops"
            return ("port buffers and tie cells", f"tie cells at {target}")
        if re.match(r"^(input|output)\d+$", name) or name.startswith("scan_out_buffer"):
            return ("port buffers and tie cells", "port buffers")
        if name.startswith(("clkbuf", "clkload", "axi_balance")):
            return ("clock trees", clock_class(name) + (", balance at the pin" if name.startswith("axi_balance") else ""))
        if prefix in HOLD:
            return ("hold repair", hold_class(name))
        if name.startswith("axi_reset_delay"):
            return ("hold repair", "axi_clk reset tree, for the reset-clear race at an apply")
        if name not in members and not tree_of_driver.get(name):
            sys.exit(f"causes: {name} ({master}) is in no tree")
        key = members[name]["tree"] if name in members else tree_of_driver[name]
        if re.match(r"^.+_tree_\d+_\d+$", name):
            return ("reset and scan_en trees", class_label(key))
        if prefix in ELECTRICAL:
            return ("electrical repair", class_label(key))
        if prefix == "rebuffer":
            number = int(re.search(r"(\d+)$", name).group(1))
            if row["stage"] in first_repair and number < first_repair[row["stage"]]:
                return ("electrical repair", class_label(key))
            return ("setup repair", class_label(key))
        if prefix in SETUP:
            return ("setup repair", class_label(key))
        sys.exit(f"causes: no cause for {name} ({master}, added in {row['stage']})")

    # the table
    rows = collections.OrderedDict()

    def add(cause, label, count, area, names=()):
        entry = rows.setdefault((cause, label), [0, 0.0, 0.0, 0.0])
        entry[0] += count
        entry[1] += area
        for name in names:
            entry[2] += 1e3 * power["workload"].get(name, 0.0)
            entry[3] += 1e3 * power["idle"].get(name, 0.0)

    area_by_master = {row["master"]: float(row["area"]) for row in read(folder / "masters.csv")}
    synthesis_cells = [row for row in cells if row["stage"] == "synthesis"]
    missing = [row["name"] for row in synthesis_cells + removed if not row["baseline_master"]]
    if missing:
        sys.exit(f"causes: {len(missing)} synthesized cells are not in the first stage, such as {missing[0]}")
    unknown = {row["synthesized_master"] for row in synthesis_cells} - set(area_by_master)
    if unknown:
        sys.exit(f"causes: no area known for {sorted(unknown)}")
    synthesized = sum(area_by_master[row["synthesized_master"]] for row in synthesis_cells)
    synthesized += sum(area_by_master[row["synthesized_master"]] for row in removed)
    baseline = sum(float(row["baseline_area"]) for row in synthesis_cells + removed)
    add("synthesis", "synthesized cells", len(synthesis_cells) + len(removed), synthesized,
        [row["name"] for row in synthesis_cells])
    add("synthesis", "scan flops in place of plain flops", 0, baseline - synthesized)
    for row in removed:
        kind = "buffers removed" if re.match(r"^sg13g2_(buf|dlygate)", row["synthesized_master"]) else "logic rebuilt by setup repair"
        add("synthesized cells removed", f"{kind} (last seen in {row['last_stage']})", -1, -float(row["baseline_area"]))
    for row in synthesis_cells:
        add("synthesized cells resized", "area change by sizing", 0, float(row["area"]) - float(row["baseline_area"]))
    added = [row for row in cells if row["stage"] != "synthesis"]
    by_stage = collections.defaultdict(lambda: [0, 0.0])
    for row in added:
        cause, label = cause_of(row)
        add(cause, label, 1, float(row["area"]), [row["name"]])
        stage = row["stage"]
        if cause == "electrical repair" and row["name"].startswith("rebuffer"):
            stage += ", global placement"
        by_stage[(cause, stage)][0] += 1
        by_stage[(cause, stage)][1] += float(row["area"])

    routed_cells = len(cells)
    routed_area = sum(float(row["area"]) for row in cells)
    counted_cells = sum(entry[0] for entry in rows.values())
    counted_area = sum(entry[1] for entry in rows.values())
    add("unexplained", "routed less the rows above", routed_cells - counted_cells, routed_area - counted_area)
    if routed_cells != counted_cells or abs(routed_area - counted_area) > 0.01:
        print(f"causes: the rows leave {routed_cells - counted_cells} cells and {routed_area - counted_area:.3f} um2 unexplained")
    capture_total = 1e3 * sum(power["workload"].values())
    idle_total = 1e3 * sum(power["idle"].values())
    listed = set(row["name"] for row in cells)
    unlisted = [name for name in power["workload"] if name not in listed and not name.startswith(("FILLER", "TAP"))]
    if unlisted:
        sys.exit(f"causes: {len(unlisted)} cells have power but are not in the database, such as {unlisted[0]}")

    order = ["synthesis", "synthesized cells removed", "synthesized cells resized", "port buffers and tie cells",
             "reset and scan_en trees", "electrical repair", "setup repair", "clock trees", "hold repair", "antenna diodes",
             "unexplained"]
    ordered = sorted(rows.items(), key=lambda item: (order.index(item[0][0]), -item[1][1]))
    with open(folder / "causes.csv", "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["cause", "class", "cells", "area_um2", "capture_mw", "idle_mw"])
        for (cause, label), (count, area, capture, idle) in ordered:
            writer.writerow([cause, label, count, f"{area:.1f}", f"{capture:.3f}", f"{idle:.3f}"])
        writer.writerow(["routed top", "own cells", routed_cells, f"{routed_area:.1f}", f"{capture_total:.3f}", f"{idle_total:.3f}"])

    # long nets and wire length by layer
    by_net = collections.defaultdict(lambda: collections.defaultdict(float))
    kinds = {}
    for row in nets:
        by_net[row["name"]][row["layer"]] += float(row["length_um"])
        kinds[row["name"]] = row["type"]
    signal = sum(sum(layers.values()) for name, layers in by_net.items() if kinds[name] != "CLOCK")
    clock = sum(sum(layers.values()) for name, layers in by_net.items() if kinds[name] == "CLOCK")
    long_nets = {name: layers for name, layers in by_net.items() if sum(layers.values()) > arguments.long_um}
    long_layers = collections.defaultdict(float)
    for layers in long_nets.values():
        for layer, length in layers.items():
            long_layers[layer] += length
    all_layers = collections.defaultdict(float)
    for layers in by_net.values():
        for layer, length in layers.items():
            all_layers[layer] += length

    # trees: buffers, loads and wire by class
    tree_stats = collections.defaultdict(lambda: [0, 0, 0, 0.0, 0, 0])
    for key, tree in trees.items():
        buffers = int(tree["buffers"])
        if buffers == 0:
            continue
        stats = tree_stats[class_label(key)]
        stats[0] += 1
        stats[1] += buffers
        stats[2] += len(loads[key])
        stats[3] += float(tree["wire_um"])
        if buffers < 10:
            stats[4] += 1
            stats[5] += buffers
    biggest = sorted(trees.items(), key=lambda item: -int(item[1]["buffers"]))[:12]

    with open(folder / "summary.txt", "w") as file:
        def line(text=""):
            print(text, file=file)
        line(f"Cells, area and power of the top's own cells of {arguments.name} by cause")
        line(f"power: typical corner, own cells only, bench's sustained workload (capture) and idle runs")
        line()
        line(f"{'cause':28} {'class':52} {'cells':>7} {'area um2':>11} {'capture mW':>11} {'idle mW':>8}")
        for (cause, label), (count, area, capture, idle) in ordered:
            line(f"{cause:28} {label[:52]:52} {count:7d} {area:11.1f} {capture:11.3f} {idle:8.3f}")
        line(f"{'routed top':28} {'own cells':52} {routed_cells:7d} {routed_area:11.1f} {capture_total:11.3f} {idle_total:8.3f}")
        line()
        line(f"synthesized {synthesized:.1f} um2, {baseline:.1f} um2 with scan flops; routed {routed_area:.1f} um2")
        line()
        line(f"{'added cells by cause and stage':60} {'cells':>7} {'area um2':>11}")
        for (cause, stage), (count, area) in sorted(by_stage.items(), key=lambda item: (order.index(item[0][0]), item[0][1])):
            line(f"{cause + ', ' + stage:60} {count:7d} {area:11.1f}")
        line()
        line(f"{'buffer trees by class':52} {'trees':>6} {'buffers':>8} {'loads':>7} {'wire um':>10} {'<10 buf':>8} {'in them':>8}")
        for label, stats in sorted(tree_stats.items(), key=lambda item: -item[1][1]):
            line(f"{label[:52]:52} {stats[0]:6d} {stats[1]:8d} {stats[2]:7d} {stats[3]:10.0f} {stats[4]:8d} {stats[5]:8d}")
        line()
        line("largest buffer trees (origin, class, buffers, loads, lower bound at fanout 8, wire um)")
        for key, tree in biggest:
            count = len(loads[key])
            bound = math.ceil((count - 1) / 7) if count > 8 else 0
            line(f"  {tree['origin']} ({tree['origin_pin']}), {class_label(key)}, {tree['buffers']}, {count}, {bound}, {float(tree['wire_um']):.0f}")
        line()
        line(f"routed wire: signal nets {signal:.0f} um, clock nets {clock:.0f} um, together {signal + clock:.0f} um")
        line("  by layer: " + ", ".join(f"{layer} {length:.0f}" for layer, length in sorted(all_layers.items())))
        line(f"nets over {arguments.long_um:.0f} um: {len(long_nets)}, {sum(long_layers.values()):.0f} um")
        line("  by layer: " + ", ".join(f"{layer} {length:.0f} ({100 * length / sum(long_layers.values()):.1f}%)"
                                        for layer, length in sorted(long_layers.items())))
        longest = sorted(long_nets.items(), key=lambda item: -sum(item[1].values()))[:10]
        line("  longest: " + "; ".join(f"{name} {sum(layers.values()):.0f}" for name, layers in longest))
    print((folder / "summary.txt").read_text(), end="")
    if routed_cells != counted_cells or abs(routed_area - counted_area) > 0.01:
        sys.exit(1)


if __name__ == "__main__":
    main()
