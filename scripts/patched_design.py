#!/usr/bin/env python3
"""Writes a design file whose patched RTL sources are read from a copy."""
import json
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: patched_design.py DESIGN.json COPY_DIR PATCHED_FILE...")
    design_path, copy_dir, patched = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(design_path) as handle:
        design = json.load(handle)

    for name in patched:
        if name.startswith("rtl/") and name not in design["files"]:
            sys.exit(f"{name} is patched but is no source of {design_path}")
    design["files"] = [f"{copy_dir}/{name}" if name in patched else name for name in design["files"]]

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


main()
