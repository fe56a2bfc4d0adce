#!/usr/bin/env python3
# ============================================================================
# gate_spread.py  distance from each clock gate to its registers
# ============================================================================
"""usage: gate_spread.py DEF [DEF ...]

For each register clock gate of a routed DEF, follows its gated clock
through the tree's buffers to the flops and prints how far the farthest one
lies from the gate (Manhattan distance between cell origins). Gates of the
macro clock wrappers (``.u_cg``) are left out. A DEF without any register
clock gate fails."""

import collections
import re
import statistics
import sys

PLACED = re.compile(r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+"
                    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
    place, master = {}, {}
    for match in PLACED.finditer(components):
        name = match.group(1)
        master[name] = match.group(2)
        place[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    nets = re.search(r"\nNETS \d+ ;(.*?)END NETS", text, re.S).group(1)
    output, loads = {}, collections.defaultdict(list)
    for chunk in re.split(r"\n\s*- ", nets)[1:]:
        name, _, rest = chunk.partition(" ")
        pins = rest.split("+ ROUTED")[0].split("+ USE")[0]
        for inst, pin in PIN.findall(pins):
            kind = master.get(inst, "")
            if (kind.startswith("ICG") and pin == "GCLK") or (kind.startswith(("BUF", "INV")) and pin == "Y"):
                output[inst] = name
            elif inst != "PIN":
                loads[name].append(inst)
    return place, master, output, loads


def flops_behind(inst, master, output, loads):
    flops = []
    for load in loads.get(output.get(inst), []):
        kind = master.get(load, "")
        if kind.startswith(("BUF", "INV")):
            flops += flops_behind(load, master, output, loads)
        elif kind.startswith(("SDF", "DFF")):
            flops.append(load)
    return flops


def main(argv):
    if len(argv) < 2:
        print(__doc__)
        return 2
    status = 0
    for path in argv[1:]:
        place, master, output, loads = read_def(path)
        spreads = []
        for inst, kind in master.items():
            if not kind.startswith("ICG") or ".u_cg" in inst:
                continue
            flops = flops_behind(inst, master, output, loads)
            if not flops:
                continue
            x, y = place[inst]
            spreads.append((max(abs(place[f][0] - x) + abs(place[f][1] - y) for f in flops), len(flops), inst))
        if not spreads:
            print(f"gates: FAIL {path} holds no register clock gate")
            status = 1
            continue
        distances = sorted(spread[0] for spread in spreads)
        worst = max(spreads)
        print(f"gates: {path}: {len(spreads)} gates, {sum(s[1] for s in spreads)} flops; farthest flop from its gate "
              f"median {statistics.median(distances):.1f} um, 90th percentile "
              f"{distances[int(0.9 * (len(distances) - 1))]:.1f} um, largest {worst[0]:.1f} um ({worst[2]}, "
              f"{worst[1]} flops)")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv))
