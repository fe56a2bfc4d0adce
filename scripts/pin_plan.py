#!/usr/bin/env python3
# ============================================================================
# pin_plan.py  signal pin places of a routed DEF as a plan
# ============================================================================
"""usage: pin_plan.py DEF OUT.tcl TITLE

Writes one place_pin command for every signal pin of DEF, at the centre of
its shape, with its layer and size, so that a later layout puts each pin
where DEF has it. Fails on a pin with more than one shape, a rotated pin, or
a pin that is not placed."""

import re
import sys

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*?);", re.M | re.S)


def main(argv):
    if len(argv) != 4:
        print(__doc__)
        return 2
    source, target, title = argv[1:]
    text = open(source).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not units or not section:
        print(f"pin_plan: FAIL {source} has no UNITS or PINS")
        return 1
    scale = float(units.group(1))
    lines = []
    for name, body in PIN.findall(section.group(1)):
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", body):
            continue
        shapes = re.findall(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        places = re.findall(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", body)
        if len(shapes) != 1 or len(places) != 1:
            print(f"pin_plan: FAIL {name} has {len(shapes)} shapes and {len(places)} places")
            return 1
        layer, x1, y1, x2, y2 = shapes[0]
        x, y, orient = places[0]
        if orient != "N":
            print(f"pin_plan: FAIL {name} is placed {orient}")
            return 1
        x1, y1, x2, y2, x, y = (int(v) for v in (x1, y1, x2, y2, x, y))
        centre_x = (x + (x1 + x2) / 2) / scale
        centre_y = (y + (y1 + y2) / 2) / scale
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{centre_x:.4f} {centre_y:.4f}}} "
                     f"-pin_size {{{(x2 - x1) / scale:.4f} {(y2 - y1) / scale:.4f}}}")
    if not lines:
        print(f"pin_plan: FAIL no signal pins in {source}")
        return 1
    with open(target, "w") as handle:
        handle.write("# " + "=" * 76 + "\n")
        handle.write(f"# {target.split('/')[-1]}  {title}\n")
        handle.write("# " + "=" * 76 + "\n\n")
        handle.write(f"# Written by scripts/pin_plan.py from {source.split('/')[-1]}; do not edit.\n\n")
        handle.write("\n".join(lines) + "\n")
    print(f"pin_plan: {len(lines)} pins -> {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
