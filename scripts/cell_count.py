#!/usr/bin/env python3
# ============================================================================
# cell_count.py  placed cells of a routed level by origin
# ============================================================================
"""Count the placed standard cells of a routed DEF by the names that
synthesis, repair, the clock tree and the spare stage give them. Taps,
fillers and macros are left out.

usage: cell_count.py DEF...
"""

import re
import sys

GROUPS = [
    ("spare cells", re.compile(r"^spare_")),
    ("hold buffers", re.compile(r"^hold\d")),
    ("timing repair buffers", re.compile(r"^(rebuffer|split)\d")),
    ("slew and wire-length repair buffers", re.compile(r"^(load_slew|max_length|wire)\d")),
    ("port buffers", re.compile(r"^(input\d|output\d|port_buffer|scan_out_buffer)")),
    ("clock tree buffers", re.compile(r"^(clkbuf_|clock_\w+_buffer$)")),
]
LEFT_OUT = re.compile(r"^(TAPCELL|FILLER|fakeram|fakeregfile|rru_slice$)")


def count(path):
    counts = {name: 0 for name, _ in GROUPS}
    counts["logic of the netlist"] = 0
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line) if inside else None
        if not match:
            continue
        name, master = match.groups()
        if LEFT_OUT.match(master):
            continue
        for group, pattern in GROUPS:
            if pattern.match(name):
                counts[group] += 1
                break
        else:
            counts["logic of the netlist"] += 1
    return counts


def main(argv):
    if len(argv) < 2:
        print(__doc__)
        return 2
    tables = [count(path) for path in argv[1:]]
    order = ["logic of the netlist"] + [name for name, _ in GROUPS]
    print("%-38s" % "cells" + "".join("%12s" % path.split("/")[-1] for path in argv[1:]))
    for name in order:
        print("%-38s" % name + "".join("%12d" % table[name] for table in tables))
    print("%-38s" % "placed" + "".join("%12d" % sum(table.values()) for table in tables))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
