#!/usr/bin/env python3
# ============================================================================
# record.py  spare cells, nets and layers of the metal ECO
# ============================================================================
"""Print the spare cells that the metal ECO used and the nets that it
rewired, with the routing layers of each net before and after, from the
stage's record and the DEFs of the start and of the result.

usage: record.py RECORD START.def RESULT.def
"""

import re
import sys


def net_layers(path, names):
    layers = {name: set() for name in names}
    inside = False
    current = None
    for line in open(path):
        if line.startswith("NETS"):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*-\s+(\S+)", line)
        if match:
            current = match.group(1) if match.group(1) in layers else None
        if current is not None:
            layers[current].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", line))
    return layers


def main(argv):
    if len(argv) != 4:
        print(__doc__)
        return 2
    cells, nets = [], []
    for line in open(argv[1]):
        fields = line.split()
        if fields and fields[0] == "cell":
            cells.append(fields[1:])
        elif fields and fields[0] == "net":
            nets.append(fields[1].replace("\\", ""))
    before = net_layers(argv[2], nets)
    after = net_layers(argv[3], nets)
    print("spare cell                 master                 takes                              x um       y um")
    for name, master, role, x, y in sorted(cells, key=lambda cell: cell[0]):
        print(f"{name:26s} {master:22s} {role:30s} {float(x):9.3f} {float(y):9.3f}")
    print()
    print("net                             layers before           layers after")
    touched = set()
    for net in sorted(nets):
        old = " ".join(sorted(before[net], key=lambda layer: int(layer[1:]))) or "(new)"
        new = " ".join(sorted(after[net], key=lambda layer: int(layer[1:]))) or "(none)"
        touched |= after[net]
        print(f"{net:31s} {old:23s} {new}")
    print()
    print(f"{len(cells)} spare cells, {len(nets)} nets, layers of the new wiring: "
          + " ".join(sorted(touched, key=lambda layer: int(layer[1:]))))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
