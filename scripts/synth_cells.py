#!/usr/bin/env python3
"""Cell count per unit after synthesis."""

import re
import sys
from collections import defaultdict

CELL_LINE = re.compile(r"^\s+(\d+)\s+(\d[0-9.Ee+-]*)\s+(\S+)$")
MODULE_LINE = re.compile(r"^=== (.+) ===$")


def unit_of(module):
    # Hierarchical synthesis names each module type$top.instance.path
    if "$" not in module:
        return "(top)"
    path = module.split("$", 1)[1].split(".")
    return path[1] if len(path) > 1 else "(top)"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: synth_cells.py synth_stat.txt")
    counts = defaultdict(lambda: defaultdict(float))
    module = None

    # Collect the local leaf cells of each module
    with open(sys.argv[1]) as report:
        for line in report:
            match = MODULE_LINE.match(line.rstrip())
            if match:
                module = None if match.group(1) == "design hierarchy" else match.group(1)
                continue
            match = CELL_LINE.match(line.rstrip())
            if module is None or not match:
                continue
            number, area, cell = int(match.group(1)), float(match.group(2)), match.group(3)
            unit = unit_of(module)
            if cell.startswith("fake"):
                counts[unit]["macros"] += number
            elif "_ASAP7_75t_" in cell:
                counts[unit]["cells"] += number
                counts[unit]["area"] += area
                if cell.startswith(("DFF", "SDF")):
                    counts[unit]["flops"] += number
                if cell.endswith("_SL"):
                    counts[unit]["slvt"] += number
    if not counts:
        sys.exit("synth_cells: no cells found in " + sys.argv[1])

    # Print one row per unit and the total
    total = defaultdict(float)
    print(f"{'unit':<24}{'cells':>9}{'flops':>8}{'area um2':>11}{'macros':>8}")
    for unit in sorted(counts):
        row = counts[unit]
        for key, value in row.items():
            total[key] += value
        print(f"{unit:<24}{int(row['cells']):>9}{int(row['flops']):>8}{row['area']:>11.1f}{int(row['macros']):>8}")
    print(f"{'total':<24}{int(total['cells']):>9}{int(total['flops']):>8}{total['area']:>11.1f}{int(total['macros']):>8}")
    print(f"SLVT share {100.0 * total['slvt'] / total['cells']:.1f}%")


if __name__ == "__main__":
    main()
