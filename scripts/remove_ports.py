#!/usr/bin/env python3
# ============================================================================
# remove_ports.py  netlist copy with output ports made wires
# ============================================================================
"""usage: remove_ports.py NETLIST OUT PORT...

Each named output port of the netlist's module leaves the port list and
stays as a wire of the same range, so that whatever drives it still has a
net. A port that is not found fails."""

import re
import sys


def main(argv):
    if len(argv) < 4:
        print(__doc__)
        return 2
    text = open(argv[1]).read()
    for port in argv[3:]:
        header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            print(f"remove_ports: {port} is not a port of {argv[1]}")
            return 1
        kept = ",\n    ".join(name for name in names if name != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", r"\1wire\2",
                              text, count=1, flags=re.M)
        if count != 1:
            print(f"remove_ports: no output declaration of {port}")
            return 1
    with open(argv[2], "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
