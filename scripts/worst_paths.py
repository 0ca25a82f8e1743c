"""Excerpt of the worst setup and hold path of each clock from a stage log.

Reads the path reports that flow/stage_report.tcl prints into a stage log (for example build/redshank_utc/logs/
final.log) and prints the first max path (setup, SS) and the first min path (hold, FF) of clk_main and clk_ds.
Exits with status 1 if any of the four is missing.

    python3 scripts/worst_paths.py build/redshank_utc/logs/final.log > runs/release-1.0-paths.txt
"""

import re
import sys

ORDER = [("clk_main", "max"), ("clk_ds", "max"), ("clk_main", "min"), ("clk_ds", "min")]

text = open(sys.argv[1]).read()
found = {}
for block in re.findall(r"(Startpoint:.*?slack \((?:MET|VIOLATED)\))", text, re.S):
    group = re.search(r"Path Group: (.*)", block).group(1).strip()
    kind = re.search(r"Path Type: (\w+)", block).group(1)
    if (group, kind) in ORDER and (group, kind) not in found:
        found[(group, kind)] = block
missing = [f"{group} {kind}" for group, kind in ORDER if (group, kind) not in found]
if missing:
    print(f"worst_paths: no path for {', '.join(missing)} in {sys.argv[1]}")
    sys.exit(1)
print(f"# Worst setup (max, SS) and hold (min, FF) path of each clock, from {sys.argv[1]} (scripts/worst_paths.py)")
print("\n\n".join(found[key] for key in ORDER))
