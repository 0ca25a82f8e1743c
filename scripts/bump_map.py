#!/usr/bin/env python3
"""Bump map of the block: print the [power] sources of signoff/redshank_utc.toml."""

import sys

# M9 strap centres of each rail, in um from the die origin (flow/power.tcl: VSS first, VDD 5.4 um east, 10.8 um pitch)
VSS_FIRST_STRAP = 4.16
RAIL_OFFSET = 5.4
DIE_WIDTH = 238.032
DIE_HEIGHT = 150.12

# Bump lattice: one site every 21.6 um across and 50 um up, rails alternating along a row and between rows
SITE_PITCH_X = 21.6
ROW_PITCH_Y = 50.0
FEED_OFFSETS_Y = (-8.0, 0.0, 8.0)


def bump_sites():
    """Return {rail: [(x, y), ...]} of bump centres."""
    sites = {"VDD": [], "VSS": []}
    rows = int(DIE_HEIGHT // ROW_PITCH_Y)
    for row in range(rows):
        y = ROW_PITCH_Y * (row + 0.5)
        column = 0
        while VSS_FIRST_STRAP + SITE_PITCH_X * column + RAIL_OFFSET < DIE_WIDTH - 8.0:
            x = VSS_FIRST_STRAP + SITE_PITCH_X * column
            rail = "VSS" if (column + row) % 2 == 0 else "VDD"
            if rail == "VDD":
                x += RAIL_OFFSET
            sites[rail].append((round(x, 2), y))
            column += 1
    return sites


def main():
    sites = bump_sites()
    for rail in ("VDD", "VSS"):
        points = [f'["M9", {x:.2f}, {y + offset:.1f}]' for x, y in sites[rail] for offset in FEED_OFFSETS_Y]
        print(f"sources.{rail} = [")
        for start in range(0, len(points), 9):
            print("    " + ", ".join(points[start:start + 9]) + ",")
        print("]")
    counts = ", ".join(f"{rail} {len(sites[rail])}" for rail in ("VDD", "VSS"))
    print(f"# bumps: {counts}", file=sys.stderr)


if __name__ == "__main__":
    main()
