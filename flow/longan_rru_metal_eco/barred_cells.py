#!/usr/bin/env python3
# ============================================================================
# barred_cells.py  combinational cells outside the spare masters
# ============================================================================
"""Print every combinational cell of the given Liberty files whose name is
not among the kept masters, for synthesis to leave unused. Registers, clock
gates and tie cells stay allowed.

usage: barred_cells.py LIBERTY... --keep MASTER...
"""

import gzip
import re
import sys

KEPT_ALWAYS = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC|TIE)")


def cell_names(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)", handle.read(), re.M)


def main(argv):
    if "--keep" not in argv:
        print(__doc__)
        return 2
    split = argv.index("--keep")
    libraries, kept = argv[1:split], set(argv[split + 1:])
    barred = set()
    for library in libraries:
        for name in cell_names(library):
            if name not in kept and not KEPT_ALWAYS.match(name):
                barred.add(name)
    print(" ".join(sorted(barred)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
