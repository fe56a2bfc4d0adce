#!/usr/bin/env python3
# ============================================================================
# same_def.py  two DEF files of one design hold the same layout
# ============================================================================
"""Compare two DEF files section by section and fail on any difference.

usage: same_def.py START FINAL

The block's ECO takes new slice views and may leave the block's own layout
as it was; this check states that it did. Every statement outside a section
(design name, units, die area, rows, tracks) and every section (vias, rules,
components, pins, blockages, special nets, nets) must hold the same text in
both files; only comment lines (starting with #) are ignored. A difference
is printed with its section and the first line that differs, and for pins
and components the names whose entries differ. The exit status is 0 when the
files agree, 1 when they differ and 2 when a file can't be read or parsed.
"""

import re
import sys

SECTION = re.compile(r"^([A-Z]+)\s+\d+\s*;")


def sections(path):
    """Return {section: [lines]} with the header lines under 'HEADER'."""
    found = {"HEADER": []}
    current = "HEADER"
    ended = False
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            if current == "HEADER":
                match = SECTION.match(line)
                if match:
                    current = match.group(1)
                    if current in found:
                        raise ValueError(f"{path}: section {current} appears twice")
                    found[current] = [line]
                    continue
                if line.startswith("END DESIGN"):
                    ended = True
                    break
                found["HEADER"].append(line)
            else:
                found[current].append(line)
                if line.startswith("END " + current):
                    current = "HEADER"
    if current != "HEADER":
        raise ValueError(f"{path}: section {current} has no END")
    if not ended:
        raise ValueError(f"{path}: no END DESIGN")
    if not any(line.startswith("DIEAREA") for line in found["HEADER"]):
        raise ValueError(f"{path}: no DIEAREA")
    for needed in ("COMPONENTS", "PINS", "NETS"):
        if needed not in found:
            raise ValueError(f"{path}: no {needed} section")
    return found


def entries(lines):
    """Group a section's lines into {name: text} by their '- NAME' heads."""
    named = {}
    name = None
    for line in lines[1:-1]:
        stripped = line.lstrip()
        if stripped.startswith("- "):
            name = stripped.split()[1]
            named[name] = [stripped]
        elif name is not None:
            named[name].append(stripped)
    return {key: " ".join(value) for key, value in named.items()}


def main(argv):
    if len(argv) != 3:
        print(__doc__)
        return 2
    try:
        start, final = sections(argv[1]), sections(argv[2])
    except (OSError, ValueError) as error:
        print(f"same_def: {error}")
        return 2

    differ = 0
    for name in sorted(set(start) | set(final)):
        if name not in start or name not in final:
            print(f"same_def: section {name} only in {argv[1] if name in start else argv[2]}")
            differ += 1
            continue
        a, b = start[name], final[name]
        if a == b:
            print(f"same_def: {name}: same ({len(a)} lines)")
            continue
        differ += 1
        first = next((i for i, (x, y) in enumerate(zip(a, b)) if x != y), min(len(a), len(b)))
        print(f"same_def: {name}: differs ({len(a)} and {len(b)} lines), first at line {first + 1} of the section:")
        print(f"  start: {a[first] if first < len(a) else '(ends)'}")
        print(f"  final: {b[first] if first < len(b) else '(ends)'}")
        if name in ("PINS", "COMPONENTS"):
            ea, eb = entries(a), entries(b)
            changed = sorted(key for key in set(ea) | set(eb) if ea.get(key) != eb.get(key))
            print(f"  {len(changed)} entries differ: {', '.join(changed[:10])}"
                  + (" and more" if len(changed) > 10 else ""))
            if list(ea) != list(eb) and set(ea) == set(eb):
                print("  the order of the entries differs")
    if differ:
        print(f"same_def: FAIL, {differ} sections differ between {argv[1]} and {argv[2]}")
        return 1
    print(f"same_def: PASS, {argv[2]} holds the layout of {argv[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
