#!/usr/bin/env python3
# ============================================================================
# power_split.py  power of a level by class, and its hold buffers by path
# ============================================================================
"""usage: power_split.py LEVEL NETLIST POWER_TABLE OUT_DIR LIBERTY... [--report REPORT_JSON]

LEVEL is rru_slice or longan_rru. NETLIST is the final netlist that the
sign-off run read (its layout folder's final.v), POWER_TABLE the instance
table of its power check at the workload (instance, cell, internal_w,
switching_w, leakage_w, total_w) and the Liberty files give each cell's
area. With --report, the sign-off report of the same run, the part of its
power_mw that the table does not hold (the macros' budgets of a slice, the
eight slice figures at the top) is given as fixed.

Each instance falls in one class:

  register_gated   flop or latch whose clock comes through a register clock gate
  register_free    flop or latch clocked straight from the tree
  clock_gate       integrated clock gate
  clock_tree       buffer or inverter on a clock net
  hold             hold repair buffer (hold*)
  timing           setup repair buffers and remapped gates (rebuffer*, remap*, split*, clone*)
  slew_wire        slew, capacitance and wire-length repair (load_slew*, max_length*, max_cap*, wire*)
  port             port buffers (input*, output*, port_buffer*, scan_out_buffer*)
  spare            spare cells (spare_*)
  macro            SRAMs and, at the top, the hardened slices
  logic            everything else that the table holds power for

and every hold buffer in one path class, read from the netlist: shift (it
feeds a scan input), spare (it feeds or starts at a spare flop), port_out
(it feeds an output port), slice (it feeds or starts at a hardened slice,
at the top), macro (the same for an SRAM), enable (it feeds a clock gate's
enable), and for a register's data pin port_in (it starts at an input port),
cross_branch (launch and capture clocked through different gates, or one
gated and one free) or same_branch. Startpoints are found backward through repeaters and
logic, up to 12 cell levels.

Writes OUT_DIR/LEVEL_classes.tsv, LEVEL_hold.tsv (one row a hold buffer),
LEVEL_hold_classes.tsv and LEVEL_endpoints.tsv (the class of every timing
endpoint, for hold_gap.py), and prints the tables. Fails on a table without
its columns, an instance that the netlist lacks, or a cell without area."""

import collections
import csv
import gzip
import json
import os
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
PORT_DECL = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
KEYWORDS = {"module", "input", "output", "wire", "assign", "inout", "endmodule"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "SN", "CON", "H", "L"}
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk", "core_clk", "fab_clk"}

CLASSES = ["register_gated", "register_free", "clock_gate", "clock_tree", "hold", "timing",
           "slew_wire", "port", "spare", "logic", "macro"]
HOLD_CLASSES = ["shift", "cross_branch", "same_branch", "port_in", "port_out", "slice", "macro", "enable",
                "spare", "other"]


def fail(message):
    print(f"power_split: FAIL {message}")
    sys.exit(1)


def is_sequential(cell):
    return cell.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC"))


def is_gate(cell):
    return cell.startswith("ICG")


def is_repeater(cell):
    return cell.startswith(("BUF", "INV", "HB"))


def is_macro(cell):
    return cell.startswith(("fakeram", "fakeregfile", "rru_slice"))


def read_areas(paths):
    areas = {}
    cell_re = re.compile(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{\s*area\s*:\s*([0-9.eE+-]+)")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for name, area in cell_re.findall(text):
            areas[name] = float(area)
    return areas


class Netlist:
    def __init__(self, path, top):
        text = open(path).read()
        start = text.find(f"module {top} ")
        if start < 0:
            start = text.find(f"module {top}(")
        if start < 0:
            fail(f"no module {top} in {path}")
        end = text.find("endmodule", start)
        body = text[start:end]
        self.inputs, self.outputs = set(), set()
        for kind, high, low, names in PORT_DECL.findall(body):
            for name in names.split(","):
                name = name.strip()
                if high:
                    first, last = sorted((int(high), int(low)))
                    bits = [f"{name}[{bit}]" for bit in range(first, last + 1)]
                else:
                    bits = [name]
                if kind == "input":
                    self.inputs.update(bits)
                elif kind == "output":
                    self.outputs.update(bits)
        self.cell, self.pins = {}, {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for match in INSTANCE.finditer(body):
            cell, name = match.group(1), match.group(2).strip()
            if cell in KEYWORDS or cell.startswith("//"):
                continue
            name = name.lstrip("\\")
            pins = {}
            for pin, net in CONNECTION.findall(match.group(3)):
                net = net.strip()
                if net.startswith("{"):
                    bits = [bit.strip().lstrip("\\").strip() for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = net.lstrip("\\").strip()
            self.cell[name], self.pins[name] = cell, pins
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in OUTPUT_PINS and not is_macro(cell):
                    self.driver[net] = (name, pin)
                elif is_macro(cell) and (re.sub(r"\[\d+\]$", "", pin).endswith("_out")
                                         or pin.startswith(("rd_", "ret_", "err_", "in_credit", "scan_out"))):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def input_net(self, name):
        pins = self.pins[name]
        for pin in ("A", "CLK"):
            if pin in pins:
                return pins[pin]
        return None

    def output_net(self, name):
        pins = self.pins[name]
        for pin in ("Y", "GCLK", "QN", "Q"):
            if pin in pins:
                return pins[pin]
        return None


def clock_trace(net_list):
    """Root of each register's clock: the gate it comes through, or 'free'.
    Buffers and inverters met on the way are the clock tree."""
    gate_of, tree = {}, set()
    memo = {}

    def root(net, depth=0):
        if net in memo:
            return memo[net]
        found = "free"
        if depth < 64 and net in net_list.driver:
            name, pin = net_list.driver[net]
            cell = net_list.cell[name]
            if is_gate(cell):
                found = name
                root(net_list.pins[name].get("CLK", ""), depth + 1)
            elif is_repeater(cell):
                tree.add(name)
                found = root(net_list.input_net(name), depth + 1)
            else:
                found = "free"
        memo[net] = found
        return found

    for name, cell in net_list.cell.items():
        pins = net_list.pins[name]
        if is_sequential(cell) or is_gate(cell) or is_macro(cell):
            for pin in CLOCK_PINS:
                if pin in pins:
                    gate_of[name] = root(pins[pin])
    return gate_of, tree


def classify(name, cell, gate_of, tree):
    if is_macro(cell):
        return "macro"
    if name.startswith("spare_"):
        return "spare"
    if is_gate(cell):
        return "clock_gate"
    if is_sequential(cell):
        return "register_gated" if gate_of.get(name, "free") != "free" else "register_free"
    if name in tree:
        return "clock_tree"
    if re.match(r"hold\d", name):
        return "hold"
    if re.match(r"(rebuffer|remap|split|clone|gate_clone)\d", name):
        return "timing"
    if re.match(r"(load_slew|max_length|max_cap|wire|slew)\d", name):
        return "slew_wire"
    if re.match(r"(input|output|port_buffer|scan_out_buffer)\d", name):
        return "port"
    return "logic"


def startpoints(net_list, net, limit=12):
    """Startpoints (instance, pin) behind a net, through repeaters and logic."""
    found, seen = set(), set()
    frontier = [(net, 0)]
    while frontier:
        net, depth = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in net_list.inputs:
            found.add(("port", net))
            continue
        if net not in net_list.driver:
            continue
        name, pin = net_list.driver[net]
        cell = net_list.cell[name]
        if is_sequential(cell) or is_macro(cell) or is_gate(cell):
            found.add((name, pin))
            continue
        if depth >= limit:
            continue
        for in_pin, in_net in net_list.pins[name].items():
            if in_pin not in OUTPUT_PINS and in_net:
                frontier.append((in_net, depth + 1))
    return found


def endpoints(net_list, net, limit=64):
    """Sinks (instance, pin) ahead of a net, through repeaters only."""
    found, frontier, seen = set(), [net], set()
    while frontier:
        net = frontier.pop()
        if net in seen or len(seen) > limit:
            continue
        seen.add(net)
        if net in net_list.outputs:
            found.add(("port", net))
        for name, pin in net_list.loads.get(net, []):
            cell = net_list.cell[name]
            if is_repeater(cell) and not is_macro(cell):
                out = net_list.output_net(name)
                if out:
                    frontier.append(out)
            else:
                found.add((name, pin))
    return found


def endpoint_class(net_list, gate_of, sink, starts):
    name, pin = sink
    if name == "port":
        return "port_out"
    cell = net_list.cell[name]
    if name.startswith("spare_") or any(s[0].startswith("spare_") for s in starts):
        return "spare"
    if cell.startswith("rru_slice"):
        return "slice"
    if is_macro(cell):
        return "macro"
    if is_gate(cell):
        return "enable"
    if is_sequential(cell) and pin == "SI":
        return "shift"
    if not is_sequential(cell):
        return "other"
    if any(s[0] == "port" for s in starts):
        return "port_in"
    launch_cells = [net_list.cell[s[0]] for s in starts if s[0] != "port"]
    if any(c.startswith("rru_slice") for c in launch_cells):
        return "slice"
    if any(is_macro(c) for c in launch_cells):
        return "macro"
    capture = gate_of.get(name, "free")
    launches = {gate_of.get(s[0], "free") for s in starts if s[0] != "port"}
    if not launches:
        return "other"
    return "same_branch" if launches == {capture} else "cross_branch"


def table(title, header, rows):
    widths = [max(len(str(x)) for x in column) for column in zip(header, *rows)]
    line = "  ".join("=" * w for w in widths)
    print(title)
    print(line)
    print("  ".join(str(h).ljust(w) for h, w in zip(header, widths)))
    print(line)
    for row in rows:
        print("  ".join(str(x).ljust(w) for x, w in zip(row, widths)))
    print(line)
    print()


def main(argv):
    report = None
    if "--report" in argv:
        index = argv.index("--report")
        report = argv[index + 1]
        del argv[index:index + 2]
    if len(argv) < 6:
        print(__doc__)
        return 2
    level, netlist_path, power_path, out_dir = argv[1:5]
    areas = read_areas(argv[5:])
    if not areas:
        fail("no cell areas in the Liberty files")
    net_list = Netlist(netlist_path, level)
    if not net_list.cell:
        fail(f"no instances in {netlist_path}")
    rows = list(csv.DictReader(open(power_path), delimiter="\t"))
    if not rows or not {"instance", "cell", "internal_w", "switching_w", "leakage_w"} <= set(rows[0]):
        fail(f"{power_path} lacks the power columns")

    gate_of, tree = clock_trace(net_list)
    totals = {c: [0, 0.0, 0.0, 0.0, 0.0] for c in CLASSES}  # count, area, dynamic, leakage, total
    class_of = {}
    missing = 0
    for row in rows:
        name, cell = row["instance"], row["cell"]
        if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        if name not in net_list.cell:
            missing += 1
            continue
        kind = classify(name, cell, gate_of, tree)
        class_of[name] = kind
        if kind != "macro" and cell not in areas:
            fail(f"no area for {cell}")
        dynamic = float(row["internal_w"]) + float(row["switching_w"])
        leakage = float(row["leakage_w"])
        entry = totals[kind]
        entry[0] += 1
        entry[1] += areas.get(cell, 0.0) if kind != "macro" else 0.0
        entry[2] += dynamic
        entry[3] += leakage
        entry[4] += dynamic + leakage
    if missing:
        fail(f"{missing} instances of the power table are not in {netlist_path}")

    os.makedirs(out_dir, exist_ok=True)
    grand = sum(entry[4] for entry in totals.values())
    with open(os.path.join(out_dir, f"{level}_classes.tsv"), "w") as handle:
        handle.write("class\tcells\tarea_um2\tdynamic_mw\tleakage_mw\ttotal_mw\n")
        for kind in CLASSES:
            count, area, dynamic, leakage, total = totals[kind]
            handle.write(f"{kind}\t{count}\t{area:.2f}\t{dynamic*1e3:.4f}\t{leakage*1e3:.4f}\t{total*1e3:.4f}\n")
    rows_out = []
    for kind in CLASSES:
        count, area, dynamic, leakage, total = totals[kind]
        rows_out.append([kind, count, f"{area:.1f}", f"{dynamic*1e3:.3f}", f"{leakage*1e3:.3f}",
                         f"{total*1e3:.3f}", f"{100*total/grand:.1f}%" if grand else "n/a"])
    leak = sum(entry[3] for entry in totals.values())
    rows_out.append(["table total", sum(e[0] for e in totals.values()), f"{sum(e[1] for e in totals.values()):.1f}",
                     f"{(grand-leak)*1e3:.3f}", f"{leak*1e3:.3f}", f"{grand*1e3:.3f}", "100%"])
    table(f"{level}: power at the workload (TT) by class, from {power_path}",
          ["class", "cells", "area um2", "dynamic mW", "leakage mW", "total mW", "share"], rows_out)
    if report is not None:
        figures = json.load(open(report)).get("figures", {})
        if "power_mw" not in figures:
            fail(f"{report} has no power_mw")
        fixed = figures["power_mw"] - grand * 1e3
        print(f"{level}: power_mw {figures['power_mw']:.3f} mW = table {grand*1e3:.3f} mW + fixed {fixed:.3f} mW; "
              f"the fixed part and the macros' own {totals['macro'][4]*1e3:.3f} mW do not change with this level's layout, "
              f"which leaves {(grand - totals['macro'][4])*1e3:.3f} mW that can")
        print()

    # Hold buffers by path: a buffer's class is that of the endpoints it feeds.
    power_of = {row["instance"]: float(row["internal_w"]) + float(row["switching_w"]) + float(row["leakage_w"])
                for row in rows}
    hold_rows = []
    hold_totals = {c: [0, 0.0, 0.0] for c in HOLD_CLASSES}
    for name, kind in class_of.items():
        if kind != "hold":
            continue
        out = net_list.output_net(name)
        sinks = endpoints(net_list, out) if out else set()
        starts = startpoints(net_list, net_list.input_net(name))
        kinds = sorted({endpoint_class(net_list, gate_of, sink, starts) for sink in sinks}) or ["other"]
        # One class a buffer, in the order of HOLD_CLASSES
        chosen = next(k for k in HOLD_CLASSES if k in kinds)
        cell = net_list.cell[name]
        hold_rows.append((name, cell, chosen, areas[cell], power_of[name]))
        entry = hold_totals[chosen]
        entry[0] += 1
        entry[1] += areas[cell]
        entry[2] += power_of[name]
    with open(os.path.join(out_dir, f"{level}_hold.tsv"), "w") as handle:
        handle.write("instance\tcell\tpath_class\tarea_um2\tpower_uw\n")
        for name, cell, chosen, area, power in sorted(hold_rows):
            handle.write(f"{name}\t{cell}\t{chosen}\t{area:.5f}\t{power*1e6:.4f}\n")
    with open(os.path.join(out_dir, f"{level}_hold_classes.tsv"), "w") as handle:
        handle.write("path_class\tbuffers\tarea_um2\tpower_uw\n")
        for kind in HOLD_CLASSES:
            count, area, power = hold_totals[kind]
            handle.write(f"{kind}\t{count}\t{area:.2f}\t{power*1e6:.2f}\n")
    rows_out = [[k, hold_totals[k][0], f"{hold_totals[k][1]:.1f}", f"{hold_totals[k][2]*1e6:.1f}"]
                for k in HOLD_CLASSES]
    rows_out.append(["all", sum(v[0] for v in hold_totals.values()), f"{sum(v[1] for v in hold_totals.values()):.1f}",
                     f"{sum(v[2] for v in hold_totals.values())*1e6:.1f}"])
    table(f"{level}: hold buffers by the path that each sits on",
          ["path class", "buffers", "area um2", "power uW"], rows_out)

    # Class of every register data pin, gate enable, macro input and output
    # port, for the hold gap measurement.
    with open(os.path.join(out_dir, f"{level}_endpoints.tsv"), "w") as handle:
        handle.write("endpoint\tclass\n")
        for name, cell in sorted(net_list.cell.items()):
            pins = net_list.pins[name]
            if is_sequential(cell):
                wanted = [p for p in ("D", "SI", "SE") if p in pins]
            elif is_gate(cell):
                wanted = ["ENA"] if "ENA" in pins else []
            elif is_macro(cell):
                wanted = [p for p, n in pins.items() if p not in CLOCK_PINS and n
                          and (name, p) in set(net_list.loads.get(n, []))]
            else:
                continue
            for pin in wanted:
                net = pins[pin]
                starts = startpoints(net_list, net)
                kind = endpoint_class(net_list, gate_of, (name, pin), starts)
                if cell.startswith("rru_slice"):
                    kind = "shift" if pin.startswith("scan_in") else "slice"
                if pin == "SE":
                    kind = "scan_enable"
                handle.write(f"{name}/{pin}\t{kind}\n")
        for port in sorted(net_list.outputs):
            handle.write(f"{port}\tport\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
