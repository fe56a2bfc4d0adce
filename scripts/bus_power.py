#!/usr/bin/env python3
# ============================================================================
# bus_power.py  repeater power behind each register bus of a level
# ============================================================================
"""usage: bus_power.py NETLIST POWER_TABLE [TOP_MODULE]

Follows every flop output of the final netlist through the buffers and
inverters behind it, and sums the power of those repeaters in the sign-off
power table (instance, cell, internal_w, switching_w, leakage_w, total_w) for
each register bus (the flop name without its bit index). Repeaters behind no
flop (ports, slice outputs) are summed apart. A netlist without the module
or a table without the columns fails."""

import collections
import csv
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "SN", "CON"}
KEYWORDS = {"module", "input", "output", "wire", "assign", "inout"}


def repeater(cell):
    return cell.startswith(("BUF", "INV", "HB"))


def main(argv):
    if len(argv) < 3:
        print(__doc__)
        return 2
    top = argv[3] if len(argv) > 3 else "longan_rru"
    text = open(argv[1]).read()
    start = text.find(f"module {top}")
    if start < 0:
        print(f"bus_power: FAIL no module {top} in {argv[1]}")
        return 1
    rows = list(csv.DictReader(open(argv[2]), delimiter="\t"))
    if not rows or not {"instance", "internal_w", "switching_w", "leakage_w"} <= set(rows[0]):
        print(f"bus_power: FAIL {argv[2]} lacks the power columns")
        return 1
    power = {row["instance"]: (float(row["internal_w"]), float(row["switching_w"]), float(row["leakage_w"]))
             for row in rows}

    cell_of, pins_of, loads = {}, {}, collections.defaultdict(list)
    for match in INSTANCE.finditer(text[start:]):
        cell, name = match.group(1), match.group(2).strip()
        if cell in KEYWORDS:
            continue
        pins = [(pin, net.strip()) for pin, net in CONNECTION.findall(match.group(3))]
        cell_of[name], pins_of[name] = cell, pins
        for pin, net in pins:
            if net and pin not in OUTPUTS:
                loads[net].append(name)

    def output(name):
        return next((net for pin, net in pins_of[name] if pin == "Y"), "")

    owner = {}
    for name, cell in sorted(cell_of.items()):
        if not cell.startswith(("SDF", "DFF")):
            continue
        bus = re.sub(r"\\|\[\d+\]|\$.*", "", name).strip()
        todo = [net for pin, net in pins_of[name] if pin in ("QN", "Q")]
        while todo:
            net = todo.pop()
            for load in loads.get(net, []):
                if repeater(cell_of[load]) and load not in owner:
                    owner[load] = bus
                    todo.append(output(load))

    totals = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, cell in cell_of.items():
        if not repeater(cell) or name not in power:
            continue
        internal, switching, leakage = power[name]
        entry = totals[owner.get(name, "(behind no flop)")]
        entry[0] += 1
        entry[1] += 1000 * (internal + switching + leakage)
        entry[2] += 1000 * switching
    every = sum(entry[1] for entry in totals.values())
    print(f"bus_power: {sum(entry[0] for entry in totals.values())} repeaters, {every:.2f} mW")
    for bus, (count, total, switching) in sorted(totals.items(), key=lambda item: -item[1][1])[:10]:
        print(f"bus_power: {bus:40s} {count:6d} repeaters {total:7.2f} mW, {switching:6.2f} mW switching")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
