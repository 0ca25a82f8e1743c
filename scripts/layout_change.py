#!/usr/bin/env python3
# Layout change between two DEF files

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Count cells added, removed, resized and moved, and nets rerouted, "
                                             "between a start DEF and a final DEF. Fill, taps and decaps are left out.")
parser.add_argument("start", help="DEF of the earlier layout")
parser.add_argument("final", help="DEF of the new layout")
arguments = parser.parse_args()

component = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
skipped = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def read(path):
    cells = {}
    routes = {}
    section = None
    net = None
    wires = []
    try:
        handle = open(path)
    except OSError as error:
        sys.exit("layout change: cannot read %s: %s" % (path, error))
    with handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                section = None
                continue

            # Keep each cell's master and place
            if section == "components" and line.lstrip().startswith("- "):
                match = component.match(line)
                if match is None:
                    sys.exit("layout change: unparsed component in %s: %s" % (path, line.strip()))
                name, master, x, y, orientation = match.groups()
                if not skipped.match(master):
                    cells[name] = (master, int(x), int(y), orientation)

            # Keep each net's routing text
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    wires = []
                elif net is not None and ("ROUTED" in stripped or stripped.startswith("NEW")):
                    wires.append(" ".join(stripped.replace("+ ROUTED", "").split()))
                if net is not None and stripped.endswith(";"):
                    routes[net] = "\n".join(wires)
                    net = None
    if not cells or not routes:
        sys.exit("layout change: no components or no nets read from %s" % path)
    return cells, routes


start_cells, start_routes = read(arguments.start)
final_cells, final_routes = read(arguments.final)

# Compare the cells by name
added = [name for name in final_cells if name not in start_cells]
removed = [name for name in start_cells if name not in final_cells]
kept = [name for name in final_cells if name in start_cells]
resized = [name for name in kept if final_cells[name][0] != start_cells[name][0]]
moved = [name for name in kept if final_cells[name][1:] != start_cells[name][1:]]

# Compare the nets by name and routing
nets_kept = [name for name in final_routes if name in start_routes]
rerouted = [name for name in nets_kept if final_routes[name] != start_routes[name]]

print("layout change: %d cells in the start layout, %d in the final layout (fill, taps and decaps left out)"
      % (len(start_cells), len(final_cells)))
print("layout change: cells_added %d cells_removed %d cells_resized %d cells_moved %d"
      % (len(added), len(removed), len(resized), len(moved)))
print("layout change: %d nets in both, nets_rerouted %d, %d nets only in the final layout, %d only in the start"
      % (len(nets_kept), len(rerouted), len(final_routes) - len(nets_kept), len(start_routes) - len(nets_kept)))
