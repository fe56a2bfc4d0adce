#!/usr/bin/env python3
# ============================================================================
# bumps.py  supply bump feed points of the block
# ============================================================================

import argparse
import re
import sys

# Bump array, in um. Each rail's lattice starts 10 um (VSS) or 30 um (VDD)
# from the west edge. In y a VDD row runs along the middle of the strip and
# VSS rows along its two edges, half a pitch off, so that the flit datapath
# and the first column tap's clock leaf buffers at the west end of the strip
# keep a bump of each rail within about 13 um whatever the slices' height.
PITCH = 40.0
FIRST_X = {"VDD": 30.0, "VSS": 10.0}
ROW_OFFSET = {"VDD": 0.0, "VSS": 20.0}
PAD = 16.0
POINT_STEP = 4.0
LAYER = "M9"

BEGIN = "# bumps begin"
END = "# bumps end"


def read_def(path, layer):
    """Die box and the vertical straps of each supply net on one layer, in DEF units."""
    units = None
    die = None
    straps = {}
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "SPECIALNETS":
                break
            elif in_special:
                if words[0] == "-":
                    net = words[1]
                    continue
                if layer not in words or "STRIPE" not in words:
                    continue
                points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", line)
                if len(points) != 2:
                    continue
                (x1, y1), (x2, y2) = points
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
                if x1 == x2:
                    straps.setdefault(net, []).append((x1, min(y1, y2), max(y1, y2)))
    if units is None or die is None:
        sys.exit(f"bumps: no UNITS or DIEAREA in {path}")
    return units, die, straps


def bump_points(units, die, straps, net):
    """Feed points of each bump of one net, a group for each strap under its pad."""
    def dbu(value):
        return round(value * units)

    pitch, half, step = dbu(PITCH), dbu(PAD / 2), dbu(POINT_STEP)
    count = int(PAD // POINT_STEP)
    offsets = [round((index - (count - 1) / 2) * step) for index in range(count)]
    x_min, y_min, x_max, y_max = die

    # Only bumps whose whole pad lies on the die
    def centres(first, low, high):
        centre = dbu(first)
        while centre - pitch - half >= low:
            centre -= pitch
        while centre - half < low:
            centre += pitch
        while centre + half <= high:
            yield centre
            centre += pitch

    bumps = []
    middle = (y_min + y_max) / 2 / units
    for y in centres(middle + ROW_OFFSET[net], y_min, y_max):
        for x in centres(FIRST_X[net], x_min, x_max):
            under = sorted({strap[0] for strap in straps.get(net, [])
                            if x - half <= strap[0] <= x + half
                            and strap[1] <= y + offsets[0] and y + offsets[-1] <= strap[2]})
            if not under:
                sys.exit(f"bumps: no {LAYER} strap of {net} under the pad at ({x / units}, {y / units})")
            bumps.append([[(strap_x, y + offset) for offset in offsets] for strap_x in under])
    return bumps


def microns(value, units):
    text = f"{value / units:.3f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def write_block(units, die, straps):
    lines = []
    counts = []
    for net in ("VDD", "VSS"):
        bumps = bump_points(units, die, straps, net)
        counts.append(f"{len(bumps)} {net} bumps")
        lines.append(f"sources.{net} = [")
        for group in (group for bump in bumps for group in bump):
            cells = [f'["{LAYER}", {microns(x, units)}, {microns(y, units)}]' for x, y in group]
            lines.append("  " + ", ".join(cells) + ",")
        lines.append("]")
    return lines, ", ".join(counts)


def main():
    parser = argparse.ArgumentParser(description="Write the bump feed points of the block's sign-off configuration.")
    parser.add_argument("config", help="sign-off configuration with the marker lines")
    parser.add_argument("--def", dest="def_file", required=True, help="the block's final DEF")
    parser.add_argument("--check", action="store_true", help="only compare, and fail on a difference")
    options = parser.parse_args()

    units, die, straps = read_def(options.def_file, LAYER)
    block, counts = write_block(units, die, straps)

    with open(options.config) as handle:
        text = handle.read().split("\n")
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        sys.exit(f"bumps: {options.config} needs one '{BEGIN}' and one '{END}' line")
    begin, end = text.index(BEGIN), text.index(END)
    if end < begin:
        sys.exit(f"bumps: '{END}' comes before '{BEGIN}' in {options.config}")

    summary = f"die {microns(die[2] - die[0], units)} x {microns(die[3] - die[1], units)} um, {counts}"

    if options.check:
        committed = text[begin + 1:end]
        if committed == block:
            print(f"bumps: {options.config} matches {options.def_file} ({summary})")
            return 0
        missing = [line for line in block if line not in committed]
        extra = [line for line in committed if line not in block]
        print(f"bumps: {options.config} differs from {options.def_file} ({summary}): "
              f"{len(missing)} missing and {len(extra)} other strap groups")
        for line in (missing[:3] + extra[:3]):
            print(f"  {'missing' if line in missing else 'extra  '} {line.strip()}")
        print("bumps: run make bumps-top to rewrite the list")
        return 1

    text[begin + 1:end] = block
    with open(options.config, "w") as handle:
        handle.write("\n".join(text))
    print(f"bumps: wrote {options.config} from {options.def_file} ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
