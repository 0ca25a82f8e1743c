"""Summary of the Liberty timing models by port group, for the integration notes.

For each corner's model in the views folder, prints the worst setup and hold value of each group's inputs and the
range of its clock-to-output delays at 5 fF, in ps from the clock pin. The groups follow the pin edges of the pin
order file. Exits with status 1 if a model or a port's arcs cannot be read.

    python3 scripts/model_summary.py build/redshank_utc/views
"""

import re
import sys
from pathlib import Path

LOAD_FF = 5.0
CORNERS = [("slow", "SS"), ("typical", "TT"), ("fast", "FF")]
NOT_TIMED = {"clk_main", "clk_ds", "rst_main_n", "rst_ds_n", "scan_en", "scan_mode"}


def fail(message):
    print(f"model_summary: {message}")
    sys.exit(1)


def interpolate(index, values, x):
    for i in range(len(index) - 1):
        if index[i] <= x <= index[i + 1]:
            t = (x - index[i]) / (index[i + 1] - index[i])
            return values[i] + t * (values[i + 1] - values[i])
    fail(f"load {x} fF outside the table {index}")


def numbers(text):
    return [float(v) for v in re.split(r"[,\s]+", text.strip().strip('"')) if v]


def read_model(path):
    """Return {port: {"setup": [..], "hold": [..], "output": [..]}} from one Liberty file."""
    text = path.read_text()
    ports = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
        name, body = match.group(1), match.group(2)
        arcs = {"setup": [], "hold": [], "output": []}
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            arc = timing.group(1)
            kind = re.search(r"timing_type : (\w+);", arc).group(1)
            if kind in ("setup_rising", "hold_rising"):
                values = [float(v) for v in re.findall(r'values\("([-0-9.]+)"\)', arc)]
                arcs[kind.split("_")[0]].extend(values)
            elif kind == "rising_edge":
                for table in re.finditer(r"cell_(?:rise|fall)\(\w+\)\s*\{\s*index_1\(\"([^\"]+)\"\);\s*"
                                         r"values\(\"([^\"]+)\"\);", arc):
                    arcs["output"].append(interpolate(numbers(table.group(1)), numbers(table.group(2)), LOAD_FF))
        ports[name] = arcs
    if not ports:
        fail(f"no pin read from {path}")
    return ports


def groups(pins_file):
    """Port groups by edge and direction, from the pin order file and the model's directions."""
    edges = {}
    for line in pins_file.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        name, edge = line.split()[:2]
        edges[name] = edge
    return edges


def main():
    views = Path(sys.argv[1])
    edges = groups(views / "redshank_utc.pins")
    order = ["west inputs", "west outputs", "north inputs", "north outputs", "east inputs", "east outputs",
             "scan_in", "scan_out"]
    table = {}
    for corner, label in CORNERS:
        model = read_model(views / f"redshank_utc_{corner}.lib")
        missing = set(edges) - set(model)
        if missing:
            fail(f"{corner} model lacks {sorted(missing)[:5]}")
        for port, arcs in model.items():
            base = port.split("[")[0]
            if port not in edges or base in NOT_TIMED:
                continue
            output = bool(arcs["output"])
            if not output and not (arcs["setup"] and arcs["hold"]):
                fail(f"{corner} model: input {port} without a setup and a hold value")
            group = base if base in ("scan_in", "scan_out") else \
                f"{edges[port]} {'outputs' if output else 'inputs'}"
            entry = table.setdefault(group, {}).setdefault(label, {"setup": [], "hold": [], "output": []})
            for key in entry:
                entry[key].extend(arcs[key])
    print("group | " + " | ".join(label for _, label in CORNERS))
    for group in order:
        if group not in table:
            continue
        cells = []
        for _, label in CORNERS:
            entry = table[group][label]
            if entry["output"]:
                cells.append(f"{min(entry['output']):.1f} to {max(entry['output']):.1f}")
            else:
                cells.append(f"{max(entry['setup']):.1f} / {max(entry['hold']):.1f}")
        print(f"{group} | " + " | ".join(cells))


if __name__ == "__main__":
    main()
