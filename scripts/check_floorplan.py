"""Floorplan and scan check of a placed database."""

import os
import re
import sys
from pathlib import Path

import odb

# Targets
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.6
ASPECT_TOLERANCE = 0.02
MAX_REGION_DENSITY = 0.70
HALO_UM = 2.0
CHANNEL_UM = 14.0
SIGNAL_LAYERS = (2, 7)
CLOCK_LAYERS = (5, 6)
BAND_SHARE = 1.0 / 3.0
M7_TRACK_UM = 0.064
NON_SCAN_FLOPS = {"DFFASRHQNx1_ASAP7_75t_L"}
MAX_SLVT_SHARE = 0.28
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")

# Edge, layers and port pattern of each interface
INTERFACES = [
    ("ingress", "west", {"M4", "M6"}, r"ing_"),
    ("status", "west", {"M4", "M6"}, r"sts_"),
    ("scan and main reset", "west", {"M4", "M6"}, r"(scan_|rst_main_n$)"),
    ("grants", "north", {"M5"}, r"(gnt_|rst_ds_n$)"),
    ("downstream clock", "north", {"M5"}, r"clk_ds$"),
    ("PHY", "east", {"M4", "M6"}, r"(phy_|clk_main$)"),
]

# Buffer macro orientation by address half and lane
BUFFER_ORIENTATION = {
    ("lower", 0): "MY", ("lower", 1): "R0", ("lower", 2): "MY", ("lower", 3): "R0",
    ("upper", 0): "R180", ("upper", 1): "MX", ("upper", 2): "R180", ("upper", 3): "MX",
}

misses = []


def report(name, value, ok):
    print(f"{'ok  ' if ok else 'MISS'} {name}: {value}")
    if not ok:
        misses.append(name)


def wire_shapes(wire):
    # Walk the shapes of a routed wire, path by path
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            yield path_shape.shape


def stop(message):
    # Leave with the status directly, because openroad ignores the exit status of a Python script.
    print(f"check_floorplan: {message}")
    sys.stdout.flush()
    os._exit(2)


def overlap(a, b):
    return max(0, min(a[2], b[2]) - max(a[0], b[0])) * max(0, min(a[3], b[3]) - max(a[1], b[1]))


def main():
    if len(sys.argv) not in (2, 3):
        stop("usage: openroad -python check_floorplan.py PLACED.odb [SYNTH.v]")
    placed = Path(sys.argv[1])
    synth = Path(sys.argv[2]) if len(sys.argv) == 3 else placed.parent / "synth.v"
    for path in (placed, synth):
        if not path.is_file():
            stop(f"cannot read {path}")

    database = odb.dbDatabase.create()
    odb.read_db(database, str(placed))
    block = database.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()

    def um(value):
        return value / unit

    def box_um(box):
        return (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))

    die = box_um(block.getDieArea())
    core = box_um(block.getCoreArea())
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]

    # Outline against the synthesized area
    masters = {}
    for library in database.getLibs():
        for master in library.getMasters():
            masters[master.getName()] = um(master.getWidth()) * um(master.getHeight())
    synth_area = 0.0
    synth_cells = 0
    for line in synth.read_text().splitlines():
        match = re.match(r"\s*(\w+)\s+\S+\s*\($", line)
        if match and match.group(1) in masters:
            synth_area += masters[match.group(1)]
            synth_cells += 1
    if not synth_cells:
        stop(f"no cells read from {synth}")
    utilization = synth_area / (core_width * core_height)
    report("core", f"{core_width:.2f} x {core_height:.2f} um", True)
    report("aspect ratio", f"{core_width / core_height:.3f}",
           abs(core_width / core_height / ASPECT - 1) <= ASPECT_TOLERANCE)
    report("utilization at synthesis", f"{100 * utilization:.1f}% of {synth_cells} cells",
           abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE)

    # Macros by master
    instances = list(block.getInsts())
    macros = [inst for inst in instances if inst.getMaster().isBlock()]
    buffers = [inst for inst in macros if inst.getMaster().getName() == "fakeram_256x64"]
    rings = [inst for inst in macros if inst.getMaster().getName() == "fakeram7_256x34"]
    grants = [inst for inst in macros if inst.getMaster().getName() == "fakeregfile_64x64"]
    report("macros", f"{len(buffers)} buffer, {len(rings)} ring, {len(grants)} grant",
           (len(buffers), len(rings), len(grants), len(macros)) == (8, 1, 1, 10))
    if (len(buffers), len(rings), len(grants)) != (8, 1, 1):
        stop("the macro set is not as planned")

    # Buffer array: orientation, rows flush with the core edges, lane 0 flush west, 14 um channels
    lanes = {}
    for inst in buffers:
        match = re.search(r"(lower|upper)_lane([0-3])\b", inst.getName())
        if not match:
            report(f"buffer macro name {inst.getName()}", "no half and lane", False)
            continue
        half, lane = match.group(1), int(match.group(2))
        lanes[(half, lane)] = box_um(inst.getBBox())
        orient = inst.getOrient()
        report(f"{half} lane {lane} orientation", orient, orient == BUFFER_ORIENTATION[(half, lane)])
        row_edge = lanes[(half, lane)][1] - core[1] if half == "lower" else core[3] - lanes[(half, lane)][3]
        report(f"{half} lane {lane} gap to its core edge", f"{row_edge:.3f} um", abs(row_edge) < 0.001)
    if len(lanes) == 8:
        for half in ("lower", "upper"):
            west = lanes[(half, 0)][0] - core[0]
            channel_a = lanes[(half, 1)][0] - lanes[(half, 0)][2]
            middle = lanes[(half, 2)][0] - lanes[(half, 1)][2]
            channel_b = lanes[(half, 3)][0] - lanes[(half, 2)][2]
            report(f"{half} row gap to the west core edge", f"{west:.3f} um", abs(west) < 0.001)
            report(f"{half} row channel A", f"{channel_a:.3f} um", abs(channel_a - CHANNEL_UM) < 0.05)
            report(f"{half} row lanes 1 and 2 apart", f"{middle:.3f} um", 0 <= middle < 0.05)
            report(f"{half} row channel B", f"{channel_b:.3f} um", abs(channel_b - CHANNEL_UM) < 0.05)
    array_east = max(box[2] for box in lanes.values())

    # Ring and grant macros just east of the array, pins facing east
    ring = box_um(rings[0].getBBox())
    grant = box_um(grants[0].getBBox())
    report("ring macro", f"{rings[0].getOrient()} at x {ring[0]:.2f} um",
           rings[0].getOrient() == "MY" and 0 <= ring[0] - array_east < 2 and abs(ring[1] - core[1]) < 0.001)
    report("grant macro", f"{grants[0].getOrient()} at x {grant[0]:.2f} um",
           grants[0].getOrient() == "R180" and 0 <= grant[0] - array_east < 2 and abs(grant[3] - core[3]) < 0.001)
    for inst in macros:
        report(f"{inst.getName()} fixed", inst.getPlacementStatus(), inst.isFixed())

    # Keep-outs: no cell inside a macro's halo
    cells = [inst for inst in instances if not inst.getMaster().isBlock()]

    # SLVT share of the logic cells, taps and fill aside
    logic_cells = [inst for inst in cells if not inst.getMaster().getName().startswith(PHYSICAL_ONLY)]
    slvt = sum(1 for inst in logic_cells if inst.getMaster().getName().endswith("_SL"))
    share = slvt / max(1, len(logic_cells))
    report("SLVT share", f"{100 * share:.1f}% of {len(logic_cells)} cells", share <= MAX_SLVT_SHARE)
    cell_boxes = [(inst, box_um(inst.getBBox())) for inst in cells]
    intruders = 0
    for inst in macros:
        box = box_um(inst.getBBox())
        halo = (box[0] - HALO_UM + 0.001, box[1] - HALO_UM + 0.001, box[2] + HALO_UM - 0.001, box[3] + HALO_UM - 0.001)
        intruders += sum(1 for _, cell in cell_boxes if overlap(cell, halo) > 0)
    report(f"cells inside the {HALO_UM} um macro halos", intruders, intruders == 0)

    # Density by region: placed cell area over the row area left to cells
    band = (core[0], max(lanes[("lower", lane)][3] for lane in range(4)),
            array_east, min(lanes[("upper", lane)][1] for lane in range(4)))
    regions = {
        "west band": band,
        "channel A": (lanes[("lower", 0)][2], core[1], lanes[("lower", 1)][0], core[3]),
        "channel B": (lanes[("lower", 2)][2], core[1], lanes[("lower", 3)][0], core[3]),
        "east of the array": (array_east, core[1], core[2], core[3]),
        "whole core": core,
    }
    rows = [box_um(row.getBBox()) for row in block.getRows()]
    for name, region in regions.items():
        row_area = sum(overlap(row, region) for row in rows)
        cell_area = sum(overlap(cell, region) for inst, cell in cell_boxes
                        if inst.getMaster().getType() not in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER"))
        if row_area <= 0:
            report(f"density of the {name}", "no rows", False)
            continue
        density = cell_area / row_area
        report(f"density of the {name}", f"{100 * density:.1f}% of {row_area:.0f} um2",
               density <= MAX_REGION_DENSITY)

    # Pins: side, layer and bit order of each interface, each group on its own stretch of the edge
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = [(box.getTechLayer().getName(), box_um(box)) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not shapes:
            report(f"pin of {bterm.getName()}", "none", False)
            continue
        layer, box = shapes[0]
        if box[0] <= die[0]:
            side, position = "west", (box[1] + box[3]) / 2
        elif box[2] >= die[2]:
            side, position = "east", (box[1] + box[3]) / 2
        elif box[3] >= die[3]:
            side, position = "north", (box[0] + box[2]) / 2
        else:
            side, position = "south", (box[0] + box[2]) / 2
        pins[bterm.getName()] = (side, layer, position)
    spans = []
    for name, edge, layers, pattern in INTERFACES:
        members = {port: pin for port, pin in pins.items() if re.match(pattern, port)}
        wrong = [port for port, (side, layer, _) in members.items() if side != edge or layer not in layers]
        report(f"{name} pins on the {edge} edge", f"{len(members)} pins, {len(wrong)} elsewhere",
               bool(members) and not wrong)
        buses = {}
        for port, (_, _, position) in members.items():
            match = re.match(r"(.*)\[(\d+)\]$", port)
            if match:
                buses.setdefault(match.group(1), []).append((int(match.group(2)), position))
        unordered = [bus for bus, bits in buses.items()
                     if [position for _, position in sorted(bits)] != sorted(position for _, position in bits)]
        report(f"{name} buses in bit order", f"{len(buses)} buses, {len(unordered)} out of order", not unordered)
        positions = [pin[2] for pin in members.values()]
        if positions:
            spans.append((name, edge, min(positions), max(positions)))
    for index, (name, edge, low, high) in enumerate(spans):
        for other, other_edge, other_low, other_high in spans[index + 1:]:
            if edge == other_edge and low <= other_high and other_low <= high:
                report(f"{name} and {other} pin groups apart", "interleaved", False)
    grant_pins = [pins[port][2] for port in pins if port.startswith("gnt_")]
    report("grant pins over the grant macro", f"x {min(grant_pins):.2f} to {max(grant_pins):.2f} um",
           grant[0] <= min(grant_pins) and max(grant_pins) <= grant[2])
    covered = [port for port in pins if any(re.match(interface[3], port) for interface in INTERFACES)]
    report("ports in an interface group", f"{len(covered)} of {len(pins)}", len(covered) == len(pins))

    # Routing layers
    tech = database.getTech()
    layer_level = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers()}
    signal = (block.getMinRoutingLayer(), block.getMaxRoutingLayer())
    clock = (block.getMinLayerForClock(), block.getMaxLayerForClock())
    report("signal routing layers", f"M{signal[0]} to M{signal[1]}",
           SIGNAL_LAYERS[0] <= signal[0] <= signal[1] <= SIGNAL_LAYERS[1])
    report("clock routing layers", f"M{clock[0]} to M{clock[1]}", clock == CLOCK_LAYERS)
    high_pins = [port for port, (_, layer, _) in pins.items() if layer_level.get(layer, 99) > SIGNAL_LAYERS[1]]
    report("signal pins above M7", len(high_pins), not high_pins)
    high_wires = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        for shape in wire_shapes(net.getWire()):
            if not shape.isVia() and layer_level.get(shape.getTechLayer().getName(), 0) > SIGNAL_LAYERS[1]:
                high_wires += 1
    report("signal wires above M7", high_wires, high_wires == 0)

    # Reserved M7 bands: equal, evenly spread, a third of the die width, full height, free of block shapes
    bands = sorted(box_um(obstruction.getBBox()) for obstruction in block.getObstructions()
                   if obstruction.getBBox().getTechLayer().getName() == "M7")
    die_width = die[2] - die[0]
    if not bands:
        report("M7 bands", "none", False)
    else:
        widths = [band[2] - band[0] for band in bands]
        share = sum(widths) / die_width
        report("M7 bands", f"{len(bands)} of {widths[0]:.3f} um, {100 * share:.2f}% of the die width",
               max(widths) - min(widths) < 0.001 and BAND_SHARE <= share < BAND_SHARE + len(bands) * M7_TRACK_UM / die_width)
        spread = max(abs((band[0] + band[2]) / 2 - (index + 0.5) * die_width / len(bands))
                     for index, band in enumerate(bands))
        report("M7 band centers off an even spread", f"{spread:.3f} um", spread <= M7_TRACK_UM)
        full = all(band[1] <= die[1] and band[3] >= die[3] for band in bands)
        report("M7 bands full height", full, full)
        shapes_in_bands = 0
        for net in block.getNets():
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if wire.isVia() or wire.getTechLayer().getName() != "M7":
                        continue
                    shapes_in_bands += sum(1 for band in bands if overlap(box_um(wire), band) > 0)
        for net in block.getNets():
            if net.getWire() is None:
                continue
            for shape in wire_shapes(net.getWire()):
                if shape.isVia() or shape.getTechLayer().getName() != "M7":
                    continue
                shapes_in_bands += sum(1 for band in bands if overlap(box_um(shape), band) > 0)
        for inst in macros:
            for shape in inst.getMaster().getObstructions():
                if shape.getTechLayer() is not None and shape.getTechLayer().getName() == "M7":
                    shapes_in_bands += 1
        pins_in_bands = [port for port, (_, layer, _) in pins.items() if layer == "M7"]
        report("block shapes in the M7 bands", shapes_in_bands + len(pins_in_bands),
               shapes_in_bands + len(pins_in_bands) == 0)

    # Scan: every flop but the burst enable is a scan flop with its shift enable driven from scan_en
    flops = [inst for inst in cells if inst.getMaster().isSequential()]
    plain = [inst.getName() for inst in flops
             if not inst.getMaster().getName().startswith(("SDF", "ICG"))
             and inst.getMaster().getName() not in NON_SCAN_FLOPS]
    scan = [inst for inst in flops if inst.getMaster().getName().startswith("SDF")]
    held = [inst for inst in flops if inst.getMaster().getName() in NON_SCAN_FLOPS]
    report("burst enable flop out of scan", ", ".join(inst.getName() for inst in held) or "none", len(held) == 1)
    report("scan flops", f"{len(scan)}, plain flops left {len(plain)}", bool(scan) and not plain)
    for name in plain[:10]:
        print(f"     plain flop {name}")
    scan_en = block.findBTerm("scan_en")

    def source_port(iterm):
        # Walk from an input pin back through buffers and clock gates to a port
        net = iterm.getNet()
        for _ in range(64):
            if net is None:
                return None
            if net.getBTerms():
                return net.getBTerms()[0].getName()
            drivers = [item for item in net.getITerms() if item.isOutputSignal()]
            if len(drivers) != 1:
                return None
            driver = drivers[0].getInst()
            master = driver.getMaster().getName()
            if master.startswith("ICG"):
                net = driver.findITerm("CLK").getNet()
            elif master.startswith(("BUF", "CKINV", "INV")):
                inputs = [item for item in driver.getITerms() if item.isInputSignal()]
                net = inputs[0].getNet()
            else:
                return None
        return None

    wrong_enable = [inst.getName() for inst in scan if source_port(inst.findITerm("SE")) != "scan_en"]
    report("scan enables driven from scan_en", f"{len(scan) - len(wrong_enable)} of {len(scan)}",
           scan_en is not None and not wrong_enable)
    domains = {}
    for inst in scan:
        domains.setdefault(source_port(inst.findITerm("CLK")), []).append(inst)
    report("scan flops by clock", ", ".join(f"{port}: {len(members)}" for port, members in sorted(domains.items(), key=str)),
           set(domains) <= {"clk_main", "clk_ds"})
    if "clk_main" in domains and "clk_ds" in domains:
        print(f"note planned chains: 8 of about {-(-len(domains['clk_main']) // 8)} flops in clk_main, "
              f"1 of {len(domains['clk_ds'])} in clk_ds")
    stitched = sum(1 for inst in scan if inst.findITerm("SI").getNet() is not None)
    print(f"note scan inputs connected: {stitched} of {len(scan)} (chains are stitched after placement)")

    print(f"check_floorplan: {len(misses)} misses")
    sys.stdout.flush()
    if misses:
        os._exit(1)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        stop(f"{type(error).__name__}: {error}")
