"""Hand-off views check."""

import argparse
import math
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

TOP = "redshank_utc"
RTL_TOP = Path("rtl/redshank_utc.sv")
FUNCTIONAL_SDC = Path("constraints/func.sdc")
SESSION_SCRIPT = Path("scripts/port_timing.tcl")
SESSION_TIMEOUT_S = 1800
EDGES = ("west", "north", "east", "south")
PROCESS = {"slow": "SS", "typical": "TT", "fast": "FF"}

# Edge of each interface
INTERFACES = [
    ("ingress", "west", r"ing_"),
    ("status", "west", r"sts_"),
    ("scan and main reset", "west", r"(scan_|rst_main_n$)"),
    ("grants", "north", r"(gnt_|rst_ds_n$|clk_ds$)"),
    ("PHY", "east", r"(phy_|clk_main$)"),
]

# The reserved bands together take a third of the M7 tracks, each band a whole number of 0.064 um tracks
BAND_SHARE = 1.0 / 3.0
M7_TRACK_UM = 0.064

# Largest difference between a port slack of the model and of the layout without derates, derived in the
# integration notes
TOLERANCE_PS = 6.0

# Margins that the chip adds to the model's port slacks at each corner, for the derates and the earliest
# clock-to-output, which the model leaves out
MARGIN_PS = {
    "slow": {"setup": 40.0, "hold": 65.0},
    "typical": {"setup": 30.0, "hold": 50.0},
    "fast": {"setup": 25.0, "hold": 40.0},
}

# Ports whose slacks the model can't reproduce, with the reason
NOT_COMPARED = {
    "clk_main": "the clock of the arcs, whose slack in the layout is that of the paths inside the block",
    "clk_ds": "the clock of the arcs, whose slack in the layout is that of the paths inside the block",
    "rst_main_n": "timed only by set_max_delay -ignore_clock_latency, which no Liberty arc carries",
    "rst_ds_n": "timed only by set_max_delay -ignore_clock_latency, which no Liberty arc carries",
    "scan_en": "held at 0 by case analysis in func, the only mode of the model",
    "scan_mode": "held at 0 by case analysis in func, the only mode of the model",
}

SLACK_NAMES = ("setup rise", "setup fall", "hold rise", "hold fall")

misses = []


def report(name, value, ok):
    print(f"{'ok  ' if ok else 'MISS'} {name}: {value}", flush=True)
    if not ok:
        misses.append(name)


def stop(message):
    print(f"MISS {message}")
    print("check_views: FAIL, the check could not finish")
    sys.exit(1)


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def read_rtl_ports(path):
    # Read the ANSI port list of the top module, one port a line
    lines = path.read_text().splitlines()
    start = next((index for index, line in enumerate(lines) if re.match(rf"\s*module\s+{TOP}\b", line)), None)
    if start is None:
        stop(f"{path}: no module {TOP}")
    ports = {}
    for number in range(start + 1, len(lines)):
        line = lines[number].split("//")[0].strip()
        if line in ("", "(", f"import {TOP}_pkg::*;", "import redshank_pkg::*;"):
            continue
        if line == ");":
            return ports
        match = re.fullmatch(r"(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?", line)
        if not match:
            stop(f"{path} line {number + 1}: unparsed port line '{line}'")
        direction, msb, lsb, name = match.groups()
        for bit in expand(name, None if msb is None else int(msb), None if lsb is None else int(lsb)):
            ports[bit] = direction
    stop(f"{path}: the port list of {TOP} does not end")


def read_netlist_ports(path):
    # Read the module header and port declarations of the netlist's top module
    ports = {}
    header = []
    modules = 0
    state = "before"
    with path.open() as netlist:
        for number, line in enumerate(netlist, 1):
            text = line.strip()
            if text.startswith("module "):
                modules += 1
            if state == "before":
                match = re.match(rf"module\s+{TOP}\s*\((.*)$", text)
                if match:
                    header_text = match.group(1)
                    state = "header"
                    if header_text.endswith(");"):
                        header.append(header_text[:-2])
                        state = "declarations"
                    else:
                        header.append(header_text)
                continue
            if state == "header":
                if text.endswith(");"):
                    header.append(text[:-2])
                    state = "declarations"
                else:
                    header.append(text)
                continue
            if state == "declarations":
                if text == "":
                    continue
                match = re.fullmatch(r"(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\S+);", text)
                if match:
                    direction, msb, lsb, name = match.groups()
                    for bit in expand(name, None if msb is None else int(msb), None if lsb is None else int(lsb)):
                        ports[bit] = direction
                    continue
                if re.match(r"(wire|assign|[A-Za-z_\\]\S*\s+\S+\s*\()", text) or text.startswith("inout"):
                    if text.startswith("inout"):
                        stop(f"{path} line {number}: inout port '{text}'")
                    state = "body"
                    continue
                stop(f"{path} line {number}: unparsed declaration '{text}'")
    if state != "body":
        stop(f"{path}: no complete module {TOP}")
    if modules != 1:
        stop(f"{path}: {modules} modules, expected only {TOP}")
    names = [name.strip() for name in " ".join(header).split(",") if name.strip()]
    declared = {re.sub(r"\[\d+\]$", "", name) for name in ports}
    if set(names) != declared:
        stop(f"{path}: header and declarations differ in {sorted(set(names) ^ declared)}")
    return ports


def read_lef(path):
    # Read the macro's size, pins and blockages, and stop at any unknown statement
    macro = {"size": None, "pins": {}, "obstructions": []}
    pin = None
    layer = None
    section = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if text == "" or text.startswith("#"):
            continue
        fields = text.rstrip(";").split()
        keyword = fields[0]
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN", "CLASS", "SYMMETRY",
                       "ORIGIN"):
            continue
        if keyword == "MACRO":
            if fields[1] != TOP:
                stop(f"{path} line {number}: macro {fields[1]}, expected {TOP}")
            section = "macro"
        elif keyword == "SIZE":
            macro["size"] = (float(fields[1]), float(fields[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][fields[1]] = pin
            section = "pin"
        elif keyword == "DIRECTION" and section == "pin":
            pin["direction"] = fields[1].lower()
        elif keyword == "USE" and section == "pin":
            pin["use"] = fields[1]
        elif keyword == "PORT":
            section = "port"
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "LAYER" and section in ("port", "obs"):
            layer = fields[1]
        elif keyword == "RECT" and section in ("port", "obs") and len(fields) == 5:
            box = tuple(float(value) for value in fields[1:5])
            if section == "port":
                pin["shapes"].append((layer, box))
            else:
                macro["obstructions"].append((layer, box))
        elif keyword == "END":
            if section == "port" and len(fields) == 1:
                section = "pin"
            elif section == "pin" and len(fields) == 2:
                section = "macro"
            elif section == "obs" and len(fields) == 1:
                section = "macro"
            elif len(fields) == 2 and fields[1] in ("UNITS", TOP, "LIBRARY"):
                section = None if fields[1] != "UNITS" else section
            else:
                stop(f"{path} line {number}: unexpected '{text}'")
        else:
            stop(f"{path} line {number}: unparsed line '{text}'")
    if macro["size"] is None or not macro["pins"]:
        stop(f"{path}: no macro size or pins")
    return macro


def liberty_groups(path):
    # Parse a Liberty file as written by write_timing_model into nested groups
    root = {"type": "root", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if text == "":
            continue
        match = re.fullmatch(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text)
        if match:
            group = {"type": match.group(1), "name": match.group(2), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            continue
        if text == "}":
            if len(stack) == 1:
                stop(f"{path} line {number}: unbalanced brace")
            stack.pop()
            continue
        match = re.fullmatch(r"(\w+)\s*:\s*(.*?)\s*;?", text)
        if match:
            stack[-1]["attributes"][match.group(1)] = match.group(2).strip('"')
            continue
        match = re.fullmatch(r"(\w+)\s*\((.*)\)\s*;", text)
        if match:
            stack[-1]["attributes"][match.group(1)] = match.group(2)
            continue
        stop(f"{path} line {number}: unparsed line '{text}'")
    if len(stack) != 1:
        stop(f"{path}: {len(stack) - 1} groups not closed")
    return root


def read_liberty(path):
    root = liberty_groups(path)
    libraries = [group for group in root["groups"] if group["type"] == "library"]
    if len(libraries) != 1:
        stop(f"{path}: {len(libraries)} libraries")
    library = libraries[0]
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if len(cells) != 1 or cells[0]["name"] != TOP:
        stop(f"{path}: expected exactly the cell {TOP}")
    pins = {}

    def collect(group):
        for child in group["groups"]:
            if child["type"] == "bus":
                collect(child)
            elif child["type"] == "pin":
                arcs = []
                for timing in child["groups"]:
                    if timing["type"] != "timing":
                        continue
                    arc = dict(timing["attributes"])
                    for table in timing["groups"]:
                        arc[table["type"]] = [float(value) for value in
                                              re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?",
                                                         table["attributes"].get("values", ""))]
                        if not arc[table["type"]]:
                            stop(f"{path}: no values in {table['type']} of pin {child['name']}")
                    arcs.append(arc)
                pins[child["name"]] = {"direction": child["attributes"].get("direction"), "arcs": arcs}

    collect(cells[0])
    return library, pins


def read_pin_order(path):
    # Read the pin order file: name, edge, layer and the pin's centre in um
    pins = {}
    order = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if number == 1 and line.startswith("#"):
            continue
        match = re.fullmatch(r"(\S+) (west|north|east|south) (M\d) (-?\d+\.\d+) (-?\d+\.\d+)", line.strip())
        if not match:
            stop(f"{path} line {number}: unparsed line '{line}'")
        name, edge, layer, x, y = match.groups()
        if name in pins:
            stop(f"{path} line {number}: {name} listed twice")
        pins[name] = (edge, layer, float(x), float(y))
        order.append(name)
    return pins, order


def lef_edge(box, size):
    xmin, ymin, xmax, ymax = box
    width, height = size
    sides = []
    if xmin <= 0.0:
        sides.append("west")
    if xmax >= width:
        sides.append("east")
    if ymax >= height:
        sides.append("north")
    if ymin <= 0.0:
        sides.append("south")
    return sides


def expected_edge(name):
    found = [(interface, edge) for interface, edge, pattern in INTERFACES if re.match(pattern, name)]
    return found[0] if len(found) == 1 else (None, None)


def run_session(source, corner, arguments, work):
    # Run one timing session of its own and keep its log
    environment = dict(os.environ, PORT_TIMING_SOURCE=source, PORT_TIMING_CORNER=corner,
                       PORT_TIMING_VIEWS=str(arguments.views), PORT_TIMING_WORK=str(work),
                       PORT_TIMING_DATABASE=str(arguments.database))
    if source == "layout":
        command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(arguments.threads),
                   str(SESSION_SCRIPT)]
    else:
        command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", str(arguments.threads), str(SESSION_SCRIPT)]
    log = work / f"{source}_{corner}.log"
    start = time.time()
    try:
        with log.open("w") as output:
            result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        stop(f"{source} timing at {corner}: {error}")
    text = log.read_text()
    errors = [line for line in text.splitlines() if re.match(r"(\[ERROR|Error)", line)]
    if result.returncode != 0 or errors:
        print("\n".join(text.splitlines()[-20:]))
        stop(f"{source} timing at {corner}: exit status {result.returncode}, see {log}")
    print(f"     {source} timing at {corner}: {time.time() - start:.0f} s", flush=True)
    return read_slacks(work / f"{source}_{corner}.txt")


def slack_value(text):
    if text == "INF":
        return math.inf
    if text == "-INF":
        return -math.inf
    return float(text)


def read_slacks(path):
    tables = {}
    die = None
    bands = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) == 7 and fields[0] in ("derated", "nominal"):
            try:
                tables.setdefault(fields[0], {})[fields[1]] = (fields[2], [slack_value(text) for text in fields[3:7]])
            except ValueError:
                stop(f"{path} line {number}: unparsed slack '{line}'")
        elif len(fields) == 5 and fields[0] in ("die", "band"):
            box = tuple(float(value) for value in fields[1:5])
            if fields[0] == "die":
                die = box
            else:
                bands.append(box)
        else:
            stop(f"{path} line {number}: unparsed line '{line}'")
    return tables, die, sorted(bands)


def write_contexts(netlist_ports, work):
    # Write a top level holding one instance of the model, with the block's own port names
    buses = {}
    for name, direction in netlist_ports.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, [direction, []])
        if bit is not None:
            entry[1].append(bit)
    lines = [f"module {TOP}_context ({', '.join(buses)});"]
    for base, (direction, bits) in buses.items():
        width = f" [{max(bits)}:{min(bits)}]" if bits else ""
        lines.append(f"  {direction}{width} {base};")
    connections = ", ".join(f".{base}({base})" for base in buses)
    lines.append(f"  {TOP} u_block ({connections});")
    lines.append("endmodule")
    (work / "model_context.v").write_text("\n".join(lines) + "\n")

    # Drive the data inputs as the block's constraints do, but not the clock ports, which take the chip's tree
    text = FUNCTIONAL_SDC.read_text()
    text, count = re.subn(r"(?m)^(set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y \[all_inputs)\]$",
                          r"\1 -no_clocks]", text)
    if count != 1:
        stop(f"{FUNCTIONAL_SDC}: no single driving cell line")
    (work / "layout_context.sdc").write_text(text)

    # Leave out the crossings around the model, because they name registers inside the block
    text, count = re.subn(r"(?m)^source constraints/crossings\.sdc\n", "", text)
    if count != 1:
        stop(f"{FUNCTIONAL_SDC} does not source the crossings exactly once")
    (work / "model_context.sdc").write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, default=Path("build/redshank_utc/views"))
    parser.add_argument("--database", type=Path, default=Path("build/redshank_utc/final.odb"))
    parser.add_argument("--corners", default="slow typical fast")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    corners = arguments.corners.split()
    views = arguments.views
    started = time.time()

    # Check every view is there
    print(f"check_views: views in {views}", flush=True)
    files = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", f"{TOP}.pins", f"{TOP}_func.sdc", f"{TOP}_shift.sdc"]
    for corner in corners:
        files += [f"{TOP}_{corner}.lib", f"{TOP}_{corner}.spef", f"view_{corner}.sdc"]
    for name in files:
        path = views / name
        size = path.stat().st_size if path.exists() else 0
        report(f"view {name}", f"{size} bytes" if size else "missing or empty", size > 0)
    report("database", str(arguments.database), arguments.database.is_file())
    if misses:
        stop("views are missing")

    # Check the layout is a GDSII stream and each mode's constraints stand alone
    with (views / f"{TOP}.gds").open("rb") as stream:
        header = stream.read(4)
    report("GDS stream header", header.hex(), header == bytes((0, 6, 0, 2)))
    for mode in ("func", "shift"):
        sources = re.findall(r"(?m)^\s*source\s+(\S+)", (views / f"{TOP}_{mode}.sdc").read_text())
        inside = [name for name in sources if not name.startswith("/")]
        report(f"{mode} constraints stand alone", "sources " + (" ".join(sources) or "nothing"), not inside)

    # Read the port lists
    rtl = read_rtl_ports(RTL_TOP)
    netlist = read_netlist_ports(views / f"{TOP}.v")
    lef = read_lef(views / f"{TOP}.lef")
    pin_order, order = read_pin_order(views / f"{TOP}.pins")
    models = {corner: read_liberty(views / f"{TOP}_{corner}.lib") for corner in corners}
    print(f"     RTL top: {len(rtl)} port bits", flush=True)
    supplies = {name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    lef_signals = {name: pin["direction"] for name, pin in lef["pins"].items() if name not in supplies}

    # Compare the port lists with the RTL top
    def compare(label, ports):
        missing = sorted(set(rtl) - set(ports))
        extra = sorted(set(ports) - set(rtl))
        wrong = sorted(name for name in set(rtl) & set(ports) if ports[name] is not None and ports[name] != rtl[name])
        detail = f"{len(ports)} ports"
        for words, names in (("missing", missing), ("extra", extra), ("wrong direction", wrong)):
            if names:
                detail += f", {words} {' '.join(names[:8])}{' ...' if len(names) > 8 else ''}"
        report(f"ports of {label}", detail, not (missing or extra or wrong))

    compare("netlist", netlist)
    compare("LEF", lef_signals)
    compare("pin order", {name: None for name in pin_order})
    for corner, (library, pins) in models.items():
        compare(f"{corner} model", {name: pins[name]["direction"] for name in pins if name not in supplies})
        report(f"{corner} model supply pins", " ".join(sorted(supplies & set(pins))) or "none", supplies <= set(pins))
    report("LEF supply pins", " ".join(sorted(supplies)) or "none", supplies == {"VDD", "VSS"})

    # Check each model was written at its own corner
    for corner, (library, pins) in models.items():
        cell_library = next(Path(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM").glob(
            f"asap7sc7p5t_SEQ_LVT_{PROCESS[corner]}_nldm_*.lib"), None)
        if cell_library is None:
            stop(f"no {PROCESS[corner]} cell library")
        nominal = {}
        for line in cell_library.read_text().splitlines()[:200]:
            match = re.match(r"\s*(nom_voltage|nom_temperature)\s*:\s*([-\d.]+)", line)
            if match:
                nominal[match.group(1)] = float(match.group(2))
        found = {key: float(library["attributes"].get(key, "nan")) for key in ("nom_voltage", "nom_temperature")}
        report(f"{corner} model conditions", f"{found['nom_voltage']} V, {found['nom_temperature']} C",
               len(nominal) == 2 and all(math.isclose(found[key], nominal[key]) for key in nominal))

    # Check every pin is on its interface's edge, in order along it and in bit order
    size = lef["size"]
    wrong_edge = []
    for name in sorted(set(rtl)):
        interface, edge = expected_edge(name)
        if interface is None:
            wrong_edge.append(f"{name} (no interface)")
            continue
        if name not in pin_order or name not in lef_signals:
            continue
        listed_edge, layer, x, y = pin_order[name]
        shapes = lef["pins"][name]["shapes"]
        lef_edges = {side for _, box in shapes for side in lef_edge(box, size)}
        centres = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, shape_layer) for shape_layer, box in shapes]
        at_pin = any(abs(cx - x) < 0.0015 and abs(cy - y) < 0.0015 and shape_layer == layer
                     for cx, cy, shape_layer in centres)
        if listed_edge != edge or lef_edges != {edge} or not at_pin:
            wrong_edge.append(f"{name} ({interface} on {edge}: pin order {listed_edge} {layer} {x} {y}, "
                              f"LEF {'/'.join(sorted(lef_edges)) or 'no edge'})")
    report("pins on their interface's edge", f"{len(rtl) - len(wrong_edge)} of {len(rtl)}" +
           ("" if not wrong_edge else ", " + "; ".join(wrong_edge[:6])), not wrong_edge)

    out_of_order = []
    for edge in EDGES:
        names = [name for name in order if pin_order[name][0] == edge]
        positions = [pin_order[name][3] if edge in ("west", "east") else pin_order[name][2] for name in names]
        if any(later < earlier for earlier, later in zip(positions, positions[1:])):
            out_of_order.append(f"{edge} edge")
        buses = {}
        for name, position in zip(names, positions):
            match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
            if match:
                buses.setdefault(match.group(1), []).append((int(match.group(2)), position))
        for bus, bits in buses.items():
            bits.sort()
            if any(later[1] <= earlier[1] for earlier, later in zip(bits, bits[1:])):
                out_of_order.append(bus)
    report("pin order along each edge and bit order", "in order" if not out_of_order else
           "out of order: " + " ".join(out_of_order), not out_of_order)

    # Time the layout and the model at each corner, each in a session of its own
    work = views.parent / "check_views"
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    write_contexts(netlist, work)
    results = {}
    for corner in corners:
        layout_tables, die, bands = run_session("layout", corner, arguments, work)
        model_tables, _, _ = run_session("model", corner, arguments, work)
        results[corner] = (layout_tables, model_tables)

    # Check the LEF keeps the reserved M7 bands free
    die_width = die[2] - die[0]
    band_width = sum(band[2] - band[0] for band in bands)
    report("LEF size", f"{size[0]} x {size[1]} um",
           math.isclose(size[0], die_width, abs_tol=0.001) and math.isclose(size[1], die[3] - die[1], abs_tol=0.001))
    report("M7 bands of the layout", f"{len(bands)} bands, {band_width:.3f} um of {die_width:.3f} um",
           bool(bands) and band_width >= BAND_SHARE * die_width - M7_TRACK_UM)
    m7_shapes = [("OBS", box) for layer, box in lef["obstructions"] if layer == "M7"]
    m7_shapes += [(name, box) for name, pin in lef["pins"].items() for layer, box in pin["shapes"] if layer == "M7"]
    inside = []
    for owner, box in m7_shapes:
        crossed = [str(number + 1) for number, band in enumerate(bands)
                   if box[0] < band[2] and box[2] > band[0] and box[1] < band[3] and box[3] > band[1]]
        if crossed:
            inside.append(f"{owner} {box[0]:.3f} to {box[2]:.3f} um across band {' '.join(crossed)}")
    report("LEF M7 shapes inside a band", f"{len(inside)} of {len(m7_shapes)}" +
           ("" if not inside else ": " + ", ".join(inside[:6])), not inside and bool(m7_shapes))

    # Compare each port's slacks between the model and the layout without derates
    for name, reason in NOT_COMPARED.items():
        print(f"     not compared: {name}, {reason}", flush=True)
    for corner, (layout_tables, model_tables) in results.items():
        nominal = layout_tables.get("nominal", {})
        derated = layout_tables.get("derated", {})
        model = model_tables.get("nominal", {})
        accuracy = []
        margins = {"setup": [], "hold": []}
        unmatched = []
        unconstrained = 0
        for name in sorted(rtl):
            if name in NOT_COMPARED:
                continue
            if name not in nominal or name not in derated or name not in model:
                unmatched.append(f"{name} not timed")
                continue
            for index, label in enumerate(SLACK_NAMES):
                kind = label.split()[0]
                layout_slack = nominal[name][1][index]
                derated_slack = derated[name][1][index]
                model_slack = model[name][1][index]
                if math.isinf(layout_slack) or math.isinf(model_slack) or math.isinf(derated_slack):
                    if not layout_slack == model_slack == derated_slack:
                        unmatched.append(f"{name} {label} {layout_slack} against {model_slack}")
                    else:
                        unconstrained += 1
                    continue
                margins[kind].append((model_slack - derated_slack, f"{name} {label}"))

                # The model holds only the latest clock-to-output, so output hold is judged by its margin alone
                if kind == "hold" and rtl[name] == "output":
                    continue
                accuracy.append((abs(model_slack - layout_slack), model_slack - layout_slack, f"{name} {label}"))
                if abs(model_slack - layout_slack) > TOLERANCE_PS:
                    unmatched.append(f"{name} {label} {layout_slack:.2f} against {model_slack:.2f} ps")
        worst = max(accuracy, default=(0.0, 0.0, "no port"))
        report(f"{corner} model against the layout without derates",
               f"{len(accuracy)} slacks, worst {worst[1]:+.2f} ps at {worst[2]}, {unconstrained} unconstrained in "
               f"both, {len(unmatched)} beyond {TOLERANCE_PS} ps" + ("" if not unmatched else ": " +
               "; ".join(unmatched[:6])), bool(accuracy) and not unmatched)

        # Check the margins of the integration notes cover what the model leaves out
        for kind, differences in margins.items():
            largest = max(differences, default=(math.inf, "no port"))
            limit = MARGIN_PS[corner][kind]
            report(f"{corner} {kind} margin", f"the model is {largest[0]:.2f} ps more optimistic than the layout with "
                   f"its derates, at {largest[1]} (at most {limit} ps)", largest[0] <= limit)

    print(f"check_views: {len(misses)} misses in {time.time() - started:.0f} s")
    print("check_views: PASS" if not misses else "check_views: FAIL")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
