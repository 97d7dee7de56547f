"""Slack through each partition pin, through the partitions' views against flat, for a run record."""
import sys


def load(path):
    slack = {}
    for line in open(path):
        fields = line.split()
        if len(fields) < 2:
            raise SystemExit(f"unreadable line in {path}: {line!r}")
        if fields[1] != "none":
            slack[fields[0]] = float(fields[1])
    if not slack:
        raise SystemExit(f"no slack in {path}")
    return slack


folder = sys.argv[1]
largest = {}
for kind in ("setup", "hold"):
    view = load(f"{folder}/view_{kind}.txt")
    flat = load(f"{folder}/flat_{kind}.txt")
    if set(view) != set(flat):
        raise SystemExit(f"{kind}: pins timed in only one analysis: {sorted(set(view) ^ set(flat))[:5]}")
    for direction, outward in (("out of", True), ("into", False)):
        pins = sorted((p for p in flat if ("/out_" in p) == outward), key=lambda p: flat[p])[:20]
        print(f"\n{kind}, paths {direction} a partition, the 20 worst by flat slack (ns)")
        print(f"{'pin':28s} {'views':>8s} {'flat':>8s} {'views - flat':>13s}")
        for pin in pins:
            print(f"{pin:28s} {view[pin]:8.3f} {flat[pin]:8.3f} {view[pin] - flat[pin]:+13.3f}")
        worst = max(pins, key=lambda p: abs(view[p] - flat[p]))
        largest[(kind, direction)] = view[worst] - flat[worst]
        print(f"largest difference {view[worst] - flat[worst]:+.3f} ns at {worst}")
print()
for (kind, direction), value in largest.items():
    print(f"boundary: {kind} {direction} partitions, largest difference {value:+.3f} ns")
