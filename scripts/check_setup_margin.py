#!/usr/bin/env python3
# Setup margin of the final layout

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Check the final stage's worst setup slack at SS against the plan's margin.")
parser.add_argument("log", help="the final stage's log (logs/final.log)")
parser.add_argument("--margin", type=float, required=True, help="smallest setup slack in ps")
arguments = parser.parse_args()

# Read the figures lines of the final stage at the slow corner
pattern = re.compile(r"^figures: final slow (\S+)\s+setup wns (-?[0-9.]+) tns (-?[0-9.]+) \((\d+)\)")
found = {}
try:
    lines = open(arguments.log).read().splitlines()
except OSError as error:
    sys.exit("setup margin: cannot read %s: %s" % (arguments.log, error))
for line in lines:
    if not line.startswith("figures: final slow"):
        continue
    match = pattern.match(line)
    if match is None:
        if "setup -" in line:
            continue
        sys.exit("setup margin: unparsed line: %s" % line)
    found[match.group(1)] = float(match.group(2))

# Judge each clock
failed = False
for clock in ("clk_main", "clk_ds"):
    if clock not in found:
        print("setup margin: no setup figure of %s at SS in %s" % (clock, arguments.log))
        failed = True
        continue
    verdict = "meets" if found[clock] >= arguments.margin else "misses"
    print("setup margin: %s at SS %.1f ps %s the margin of %.1f ps" % (clock, found[clock], verdict, arguments.margin))
    failed |= found[clock] < arguments.margin
print("SETUP MARGIN %s" % ("FAIL" if failed else "PASS"))
sys.exit(1 if failed else 0)
