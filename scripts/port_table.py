#!/usr/bin/env python3
# ============================================================================
# port_table.py  pin positions and port budgets as tables
# ============================================================================
"""Write the pins of a routed level by edge, with the port budgets of each
mode, as a reStructuredText document.

usage: port_table.py --title TITLE --def DEF --sdc SDC --config TOML --out RST
                     [--edges S N ...] [--gap UM] [--command TEXT]
"""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tempfile
import textwrap
import tomllib

BUDGET_SCRIPT = os.path.join(os.path.dirname(__file__), "..", "flow", "handoff", "port_budgets.tcl")
EDGE_NAMES = {"W": "west", "N": "north", "E": "east", "S": "south"}
EDGE_RUNS = {"W": "south to north", "E": "south to north", "N": "west to east", "S": "west to east"}


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def read_pins(path):
    """Signal pins of a DEF with their layer, edge and position in um."""
    scale, die, pins, pin = 1000, None, [], None
    with open(path) as handle:
        in_pins = False
        for line in handle:
            if not in_pins:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", line)]
                elif line.startswith("PINS "):
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            match = re.match(r"\s*- (\S+) .*\+ DIRECTION (\S+)", line)
            if match:
                pin = {"name": match.group(1), "direction": match.group(2).lower(), "shapes": [],
                       "special": "+ SPECIAL" in line}
                pins.append(pin)
                continue
            shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if shape:
                pin["shapes"].append((shape.group(1), *map(int, shape.groups()[1:])))
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if place:
                pin["place"] = (int(place.group(1)), int(place.group(2)), place.group(3))
    if die is None or not pins:
        sys.exit(f"port_table: no outline or no pins in {path}")

    x_low, y_low, x_high, y_high = die[0], die[1], die[2], die[3]
    signal = []
    for pin in pins:
        if pin["special"]:
            continue
        if len(pin["shapes"]) != 1 or "place" not in pin:
            sys.exit(f"port_table: pin {pin['name']} has {len(pin['shapes'])} shapes or no place")
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        x, y, orient = pin["place"]
        dx, dy = orient_offset(orient, (x0 + x1) / 2, (y0 + y1) / 2)
        centre_x, centre_y = x + dx, y + dy
        gaps = {"W": centre_x - x_low, "E": x_high - centre_x, "S": centre_y - y_low, "N": y_high - centre_y}
        edge = min(gaps, key=gaps.get)
        along = centre_x if edge in "NS" else centre_y
        pin.update(layer=layer, edge=edge, position=along / scale)
        signal.append(pin)
    return signal


def orient_offset(orient, x, y):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def split_name(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# ----------------------------------------------------------------------------
# Constraints and limits
# ----------------------------------------------------------------------------

def read_budgets(sdc, mode, pins):
    """Port delays, clocks and bounds of one mode, from the constraints."""
    with tempfile.NamedTemporaryFile("w", suffix=".txt", delete=False) as handle:
        for pin in pins:
            handle.write(f"{pin['name']} {pin['direction']}\n")
        port_file = handle.name
    try:
        run = subprocess.run(["tclsh", BUDGET_SCRIPT, sdc, mode, port_file], capture_output=True, text=True)
    finally:
        os.unlink(port_file)
    if run.returncode != 0:
        sys.exit(f"port_table: {sdc} in mode {mode} could not be read:\n{run.stderr}{run.stdout}")

    periods, clock_ports, delays, bounds = {}, {}, {}, {}
    for line in run.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "clock":
            periods[fields[1]] = float(fields[2])
        elif fields[0] == "clock_port":
            clock_ports[fields[1]] = fields[2]
        elif fields[0] in ("input", "output"):
            direction, port, clock, kind, value = fields
            delays.setdefault(port, {}).setdefault(clock, {})[kind] = float(value)
        elif fields[0] == "max_delay":
            bounds[fields[1]] = float(fields[2])
    return periods, clock_ports, delays, bounds


def read_config(path):
    """Modes and [[timing.port]] entries of a sign-off configuration and its includes."""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    includes = config.get("include", [])
    entries, modes = [], []
    for include in [includes] if isinstance(includes, str) else includes:
        included_entries, included_modes = read_config(include)
        entries += included_entries
        modes += included_modes
    entries += config.get("timing", {}).get("port", [])
    modes += [mode["name"] for mode in config.get("mode", [])]
    return entries, modes


def name_matches(patterns, name):
    patterns = [patterns] if isinstance(patterns, str) else patterns
    literal = [pattern.replace("[", "[[]") for pattern in patterns]
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in literal)


def limit(entries, name, direction, mode, period):
    """The sign-off limit on a port's maximum delay in ps: the first entry that binds."""
    for entry in entries:
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if not name_matches(entry["name"], name):
            continue
        if f"{direction}_ns" in entry:
            return entry[f"{direction}_ns"][1] * 1000
        if f"{direction}_pct" in entry:
            return entry[f"{direction}_pct"][1] / 100 * period
    return None


# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

def number(value):
    return f"{value:.0f}" if abs(value - round(value)) < 1e-6 else f"{value:.1f}"


def budget_cells(pin, mode, budgets, entries):
    periods, clock_ports, delays, bounds = budgets[mode]
    name = pin["name"]
    if name in clock_ports:
        return "clock", "-"
    if name not in delays:
        return (f"max {number(bounds[name])}" if name in bounds else "-"), "-"
    cells, limits = [], []
    for clock, kinds in sorted(delays[name].items()):
        low, high = kinds.get("min", 0.0), kinds.get("max")
        text = number(high) if low == 0 else f"{number(low)}/{number(high)}"
        cells.append(text if len(delays[name]) == 1 else f"{text} {clock}")
        bound = limit(entries, name, pin["direction"], mode, periods[clock])
        limits.append("-" if bound is None else number(bound))
    return ", ".join(cells), ", ".join(limits)


def near(run, pin, gap):
    positions = [member["position"] for member in run]
    return min(positions) - gap <= pin["position"] <= max(positions) + gap


def group_rows(pins, modes, budgets, entries, gap):
    """Runs of a bus's consecutive bits that share edge, layer, direction and
    budgets, split where the next bit lies more than gap um beyond the run."""
    for pin in pins:
        pin["bus"], pin["bit"] = split_name(pin["name"])
        pin["budgets"] = tuple(cell for mode in modes for cell in budget_cells(pin, mode, budgets, entries))
    by_edge = {}
    for pin in pins:
        by_edge.setdefault(pin["edge"], []).append(pin)
    for edge_pins in by_edge.values():
        edge_pins.sort(key=lambda pin: (pin["position"], pin["name"]))
        for order, pin in enumerate(edge_pins, 1):
            pin["order"] = order

    rows = []
    for pin in sorted(pins, key=lambda pin: (pin["bus"], pin["bit"] if pin["bit"] is not None else -1)):
        key = (pin["bus"], pin["edge"], pin["layer"], pin["direction"], pin["budgets"])
        if rows and pin["bit"] is not None and rows[-1]["key"] == key \
                and rows[-1]["pins"][-1]["bit"] == pin["bit"] - 1 and near(rows[-1]["pins"], pin, gap):
            rows[-1]["pins"].append(pin)
        else:
            rows.append({"key": key, "pins": [pin]})

    for row in rows:
        first, last = row["pins"][0], row["pins"][-1]
        if first["bit"] is None:
            row["port"] = first["name"]
        elif first is last:
            row["port"] = f"{first['bus']}[{first['bit']}]"
        else:
            row["port"] = f"{first['bus']}[{last['bit']}:{first['bit']}]"
        row["edge"], row["layer"], row["direction"] = first["edge"], first["layer"], first["direction"]
        row["from"] = min(pin["position"] for pin in row["pins"])
        row["to"] = max(pin["position"] for pin in row["pins"])
        row["orders"] = (min(pin["order"] for pin in row["pins"]), max(pin["order"] for pin in row["pins"]))
    return rows


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    out.append(rule)
    return out


def heading(text, underline):
    return [text, underline * len(text), ""]


def document(args, pins, rows, modes):
    edges = args.edges or [edge for edge in "WNES" if any(pin["edge"] == edge for pin in pins)]
    name = os.path.basename(args.out)
    note = (f"This file is generated by ``{args.command}`` (scripts/port_table.py) from the layout "
            f"{args.def_file}, the constraints {args.sdc} and the limits of {args.config}. "
            "Edit those, not this file.")
    out = ["..", "   " + "=" * 76, f"   {name}  pins and port budgets by edge", "   " + "=" * 76, ""]
    out += textwrap.wrap(note, 76, initial_indent=".. ", subsequent_indent="   ") + [""]
    out += ["=" * len(args.title), args.title, "=" * len(args.title), ""]

    out += heading("1 Edges", "=")
    out += ["Positions are in um along the edge, from its south or west end, in the",
            "level's own frame, and orders count the signal pins of the edge from the",
            "same end. The table below gives the pins of each edge.", ""]
    lines = []
    for edge in edges:
        edge_pins = [pin for pin in pins if pin["edge"] == edge]
        layers = sorted({pin["layer"] for pin in edge_pins})
        counts = ", ".join(f"{layer} {sum(pin['layer'] == layer for pin in edge_pins)}" for layer in layers)
        lines.append([EDGE_NAMES[edge], str(len(edge_pins)), counts,
                      f"{min(pin['position'] for pin in edge_pins):.3f}",
                      f"{max(pin['position'] for pin in edge_pins):.3f}"])
    out += table(["Edge", "Pins", "Pins by layer", "From (um)", "To (um)"], lines) + [""]

    out += ["Each row below holds consecutive bits of one port that share edge, layer",
            f"and budgets, and a row ends where its next bit lies over {number(args.gap)} um away.",
            "From and To bound the stretch of edge that the row's pins occupy, and",
            "pins of other rows can lie between them. The budgets are the maximum port",
            "delays of the constraints in ps, counted from the mean clock arrival at",
            "the registers, every minimum being 0 unless given before a slash. The",
            "limit is the least maximum that the sign-off limits accept, and a port",
            "without a delay (a clock, or a reset under a maximum delay) has none.", ""]

    header = ["Port", "Dir", "Layer", "From (um)", "To (um)", "Orders", "Pins"]
    for mode in modes:
        header += [f"{mode} (ps)", f"{mode} limit"]
    for number_, edge in enumerate(edges, 2):
        edge_rows = sorted((row for row in rows if row["edge"] == edge), key=lambda row: row["orders"])
        out += heading(f"{number_} {EDGE_NAMES[edge].capitalize()} edge", "=")
        out += [f"The table below lists the pins of the {EDGE_NAMES[edge]} edge, from {EDGE_RUNS[edge]}.", ""]
        lines = []
        for row in edge_rows:
            low, high = row["orders"]
            lines.append([row["port"], "in" if row["direction"] == "input" else "out", row["layer"],
                          f"{row['from']:.3f}", f"{row['to']:.3f}",
                          str(low) if low == high else f"{low}-{high}", str(len(row["pins"]))]
                         + list(row["key"][4]))
        out += table(header, lines) + [""]
    return "\n".join(out).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--title", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--edges", nargs="*", choices=list("WNES"))
    parser.add_argument("--gap", type=float, default=50.0)
    parser.add_argument("--command", default="make port-tables")
    args = parser.parse_args()
    for path in (args.def_file, args.sdc, args.config):
        if not os.path.isfile(path):
            sys.exit(f"port_table: {path} is missing")

    pins = read_pins(args.def_file)
    entries, modes = read_config(args.config)
    budgets = {mode: read_budgets(args.sdc, mode, pins) for mode in modes}
    rows = group_rows(pins, modes, budgets, entries, args.gap)
    text = document(args, pins, rows, modes)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"port_table: {len(pins)} pins in {len(rows)} rows -> {args.out}")


if __name__ == "__main__":
    main()
