#!/usr/bin/env python3
# ============================================================================
# hold_gap.py  hold slack gaps by endpoint class
# ============================================================================
"""usage: hold_gap.py LEVEL ENDPOINT_CLASSES GAP_TABLE [FLAT_TABLE] [--near PS]

ENDPOINT_CLASSES is power_split.py's LEVEL_endpoints.tsv, GAP_TABLE the
output of hold_gap.tcl (endpoint, estimated_ps, extracted_ps) and FLAT_TABLE
the endpoint table of flat timing at the same corner (endpoint, hold_ps),
whose slice endpoints carry their instance's prefix. For each class the
gap is extracted minus estimated slack, and flat minus alone (the worst of
the eight slice copies), over the endpoints whose extracted slack is under
--near ps (50 unless given), where hold repair acts. A negative gap means
the later view is worse. Fails on an empty or unmatched table."""

import collections
import re
import statistics
import sys


def fail(message):
    print(f"hold_gap: FAIL {message}")
    sys.exit(1)


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return None if abs(value) > 1e6 else value


def read_table(path, columns):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:len(columns)] != columns:
            fail(f"{path} has columns {header}, not {columns}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                fail(f"{path}: unparsed line {line.strip()!r}")
            rows[fields[0].replace("\\", "")] = fields[1:]
    if not rows:
        fail(f"{path} is empty")
    return rows


def summary(gaps):
    if not gaps:
        return ["0", "", "", ""]
    ordered = sorted(gaps)
    low = ordered[max(0, int(0.05 * len(ordered)) - 1)]
    return [str(len(gaps)), f"{statistics.median(gaps):+.1f}", f"{low:+.1f}", f"{ordered[0]:+.1f}"]


def main(argv):
    near = 50.0
    if "--near" in argv:
        index = argv.index("--near")
        near = float(argv[index + 1])
        del argv[index:index + 2]
    if len(argv) < 4:
        print(__doc__)
        return 2
    level, classes_path, gap_path = argv[1:4]
    classes = {name: fields[0] for name, fields in read_table(classes_path, ["endpoint", "class"]).items()}
    gaps = read_table(gap_path, ["endpoint", "estimated_ps", "extracted_ps"])
    flat = {}
    if len(argv) > 4:
        for name, fields in read_table(argv[4], ["endpoint", "hold_ps"]).items():
            value = number(fields[0])
            if value is None:
                continue
            match = re.match(r"(u_slice\d+)/(.*)", name)
            if level == "rru_slice":
                if not match:
                    continue
                key = match.group(2)
            else:
                if match:
                    continue
                key = name
            flat[key] = min(value, flat.get(key, value))

    estimate_gap = collections.defaultdict(list)
    flat_gap = collections.defaultdict(list)
    matched = 0
    for name, (estimated, extracted) in gaps.items():
        kind = classes.get(name)
        if kind is None:
            continue
        matched += 1
        estimated, extracted = number(estimated), number(extracted)
        if estimated is None or extracted is None or extracted >= near:
            continue
        estimate_gap[kind].append(extracted - estimated)
        estimate_gap["all"].append(extracted - estimated)
        if name in flat:
            flat_gap[kind].append(flat[name] - extracted)
            flat_gap["all"].append(flat[name] - extracted)
    if matched == 0:
        fail(f"no endpoint of {gap_path} is in {classes_path}")
    if len(argv) > 4 and not flat_gap:
        fail(f"no endpoint of {argv[4]} matches")

    header = ["class", "endpoints", "median", "5th percentile", "worst"]
    print(f"{level}: extracted minus estimated hold slack, ps, endpoints under {near:.0f} ps ({gap_path})")
    rows = [[kind] + summary(values) for kind, values in sorted(estimate_gap.items())]
    print_table(header, rows)
    if flat_gap:
        print(f"{level}: flat minus alone hold slack, ps, same endpoints ({argv[4]})")
        rows = [[kind] + summary(values) for kind, values in sorted(flat_gap.items())]
        print_table(header, rows)
    return 0


def print_table(header, rows):
    widths = [max(len(str(x)) for x in column) for column in zip(header, *rows)]
    line = "  ".join("=" * w for w in widths)
    print(line)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)))
    print(line)
    for row in rows:
        print("  ".join(str(x).ljust(w) for x, w in zip(row, widths)))
    print(line)
    print()


if __name__ == "__main__":
    sys.exit(main(sys.argv))
