#!/usr/bin/env python3
# ============================================================================
# check_targets.py  targets that the sign-off command does not judge
# ============================================================================
"""Hold the final layouts to the targets of the specification that the
sign-off command measures but does not judge, or does not measure at all.

usage: check_targets.py [--only NAME,...] [--INPUT PATH ...]

Each target prints what it measured and passes or fails. A missing input,
section or column fails the target. The exit status is 1 if any fails.
"""

import argparse
import csv
import glob
import json
import os
import re
import sys

UTILIZATION_TARGET = 56.0
UTILIZATION_TOLERANCE = 1.0
CHANNEL_MAX_UM = 10.0
SLVT_MAX_PCT = 28.0
BALANCE_MAX_PS = 50.0
# Power of each level on the workload, from the sign-off power check
LEVEL_POWER_MAX_MW = {"rru_slice": 25.0, "longan_rru": 230.0}
MACRO_BUDGET_MW = {"fakeram7_64x256": 2.5, "fakeregfile_128x64": 1.5}
# Release 1.3 goals: each level's power 5% under its limit, and its hold
# buffers' area at most 70% of release 1.2's (run release_r9), from the LEF
# sizes of the cells named hold* in the final DEF
POWER_GOAL_MW = {"rru_slice": 23.75, "longan_rru": 218.5}
HOLD_AREA_RELEASE_1_2_UM2 = {"rru_slice": 267.3, "longan_rru": 301.2}
HOLD_AREA_SHARE = 0.70
HOLD_BUFFER = re.compile(r"^hold\d+$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

TARGETS = ["utilization", "channels", "slvt", "clocks", "power_workload", "power_one_slice", "power_levels",
           "clock_slew", "power_goals", "hold_area"]


class Missing(Exception):
    pass


def need(path):
    if not path or not os.path.isfile(path):
        raise Missing(f"{path or 'an input'} is missing")
    return path


# ============================================================================
# Layout readers
# ============================================================================

def lef_macros(paths):
    """Size and class of each LEF macro, and the site sizes."""
    sizes, classes, sites = {}, {}, {}
    for path in paths:
        name = None
        kind = None
        for line in open(need(path)):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) > 1:
                kind, name = words[0], words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "CLASS" and kind == "MACRO":
                classes[name] = " ".join(words[1:])
            elif name and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
                (sizes if kind == "MACRO" else sites)[name] = size
    return sizes, classes, sites


def def_layout(path):
    """Units, die, rows and placed components of a DEF."""
    text = open(need(path)).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise Missing(f"{path} has no UNITS")
    scale = float(units.group(1))
    rows = [(match.group(1), float(match.group(2)) / scale, float(match.group(3)) / scale,
             int(match.group(4)), float(match.group(5)) / scale)
            for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)",
                                     text, re.M)]
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Missing(f"{path} has no COMPONENTS")
    components = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        location = (float(place.group(2)) / scale, float(place.group(3)) / scale, place.group(4)) if place else None
        components.append((words[1], words[2], location))
    return rows, components


# ============================================================================
# Targets
# ============================================================================

def utilization(args):
    """Cells, taps and macros over the core of the final slice."""
    sizes, classes, sites = lef_macros([args.tech_lef] + args.lef)
    rows, components = def_layout(args.slice_def)
    if not rows:
        raise Missing(f"{args.slice_def} has no rows")
    x0 = min(row[1] for row in rows)
    y0 = min(row[2] for row in rows)
    x1 = max(row[1] + row[3] * row[4] for row in rows)
    y1 = max(row[2] + sites[row[0]][1] for row in rows)
    core = (x1 - x0) * (y1 - y0)
    area = 0.0
    for name, master, _ in components:
        if master not in sizes:
            raise Missing(f"no LEF size for {master}")
        if classes.get(master, "").startswith("CORE SPACER"):
            continue
        area += sizes[master][0] * sizes[master][1]
    percent = 100.0 * area / core
    ok = abs(percent - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE
    return ok, (f"slice utilization {percent:.2f}% ({area:.0f} of {core:.0f} um2 of core), "
                f"target {UTILIZATION_TARGET:.0f}% within {UTILIZATION_TOLERANCE:.1f} point")


def channels(args):
    """Gaps between neighbouring slices in each row of the top."""
    sizes, _, _ = lef_macros([need(args.slice_lef)])
    width, height = sizes["rru_slice"]
    _, components = def_layout(args.top_def)
    boxes = []
    for name, master, location in components:
        if master != "rru_slice":
            continue
        if location is None:
            raise Missing(f"{name} is not placed")
        x, y, orientation = location
        w, h = (height, width) if orientation in ("E", "W", "FE", "FW") else (width, height)
        boxes.append((name, x, y, x + w, y + h))
    if len(boxes) != 8:
        raise Missing(f"{len(boxes)} slices in {args.top_def}, 8 planned")
    rows = []
    for box in sorted(boxes, key=lambda box: box[2]):
        for row in rows:
            if box[2] < row[0][4] and row[0][2] < box[4]:
                row.append(box)
                break
        else:
            rows.append([box])
    lines, ok = [], len(rows) == 2 and all(len(row) == 4 for row in rows)
    for row in rows:
        row.sort(key=lambda box: box[1])
        gaps = [right[1] - left[3] for left, right in zip(row, row[1:])]
        ok = ok and all(0.0 <= gap <= CHANNEL_MAX_UM for gap in gaps)
        lines.append(f"{' '.join(box[0] for box in row)}: channels {', '.join(f'{gap:.2f}' for gap in gaps)} um")
    return ok, f"{len(rows)} rows of {'/'.join(str(len(row)) for row in rows)} slices, at most {CHANNEL_MAX_UM:.0f} um; " + "; ".join(lines)


def slvt(args):
    """SLVT share of the standard cells of each final netlist."""
    lines, ok = [], True
    for level, path in (("rru_slice", args.slice_netlist), ("longan_rru", args.top_netlist)):
        counts = {"R": 0, "L": 0, "SL": 0}
        for master in re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", open(need(path)).read(), re.M):
            if not PHYSICAL_ONLY.match(master):
                counts[master.rsplit("_", 1)[1]] += 1
        total = sum(counts.values())
        if total == 0:
            raise Missing(f"{path} holds no standard cells")
        share = 100.0 * counts["SL"] / total
        ok = ok and share <= SLVT_MAX_PCT
        lines.append(f"{level} {share:.1f}% SLVT of {total} cells")
    return ok, ", ".join(lines) + f", at most {SLVT_MAX_PCT:.0f}%"


def clocks(args):
    """Insertion delay and skew of each level, flat, and the balance of the top's tree to the slices'."""
    lines, ok = [], True
    for level, path in (("rru_slice", args.slice_report), ("longan_rru", args.top_report)):
        figures = json.load(open(need(path))).get("figures", {})
        if "clock_skew_ns" not in figures or "clock_latency_ns" not in figures:
            raise Missing(f"{path} gives no clock_skew_ns or clock_latency_ns")
        lines.append(f"{level} alone: skew {1000 * figures['clock_skew_ns']:.0f} ps, "
                     f"insertion {1000 * figures['clock_latency_ns']:.0f} ps")
    tables = sorted(glob.glob(os.path.join(args.clocks_dir, "*_clocks.tsv")))
    if len(tables) != 4:
        raise Missing(f"{len(tables)} of 4 flat clock tables in {args.clocks_dir}")
    for table in tables:
        rows = [row for row in csv.DictReader(open(table), delimiter="\t") if row["clock"] == "core_clk"]
        levels = {row["level"]: row for row in rows}
        if "top" not in levels or len(levels) != 9:
            raise Missing(f"{table} lacks the top or a slice")
        top_mean = float(levels["top"]["arrival_mean_ps"])
        worst = max(abs(float(row["arrival_mean_ps"]) - top_mean) for row in rows)
        early = min(float(row["arrival_min_ps"]) for row in rows)
        late = max(float(row["arrival_max_ps"]) for row in rows)
        ok = ok and worst <= BALANCE_MAX_PS
        name = os.path.basename(table)[:-len("_clocks.tsv")]
        lines.append(f"flat {name}: insertion {early:.0f} to {late:.0f} ps, skew {late - early:.0f} ps, "
                     f"slice means within {worst:.0f} ps of the top's")
    return ok, "; ".join(lines) + f"; balance at most {BALANCE_MAX_PS:.0f} ps"


def macro_power(path):
    """Power of each SRAM macro of a power table against its budget."""
    rows = list(csv.DictReader(open(need(path)), delimiter="\t"))
    if not rows or "total_w" not in rows[0] or "cell" not in rows[0]:
        raise Missing(f"{path} has no cell and total_w columns")
    lines, ok = [], True
    for cell, budget in MACRO_BUDGET_MW.items():
        macros = [(1000 * float(row["total_w"]), row["instance"]) for row in rows if row["cell"] == cell]
        if not macros:
            raise Missing(f"{path} has no {cell}")
        worst, instance = max(macros)
        ok = ok and worst <= budget
        lines.append(f"{cell} at most {worst:.2f} mW ({instance}), budget {budget} mW")
    return ok, "; ".join(lines)


def power_workload(args):
    """Macro power in the sign-off power run of the slice, on the workload."""
    return macro_power(args.power_workload)


def power_one_slice(args):
    """Macro power in the busiest 1,000 cycles of the single-slice run."""
    return macro_power(args.power_one_slice)


def power_levels(args):
    """Power of the slice and of the block on the workload, as the sign-off runs give it."""
    lines, ok = [], True
    for level, path in (("rru_slice", args.slice_report), ("longan_rru", args.top_report)):
        figures = json.load(open(need(path))).get("figures", {})
        if "power_mw" not in figures:
            raise Missing(f"{path} gives no power_mw")
        power = float(figures["power_mw"])
        limit = LEVEL_POWER_MAX_MW[level]
        ok = ok and power <= limit
        lines.append(f"{level} {power:.1f} mW, at most {limit:.1f} mW")
    return ok, ", ".join(lines)


def power_goals(args):
    """Power of each level on the workload against the release's goal."""
    lines, ok = [], True
    for level, path in (("rru_slice", args.slice_report), ("longan_rru", args.top_report)):
        figures = json.load(open(need(path))).get("figures", {})
        if "power_mw" not in figures:
            raise Missing(f"{path} gives no power_mw")
        power = float(figures["power_mw"])
        goal = POWER_GOAL_MW[level]
        ok = ok and power <= goal
        lines.append(f"{level} {power:.2f} mW, goal at most {goal:.2f} mW")
    return ok, ", ".join(lines)


def hold_buffer_area(lefs, path):
    sizes, _, _ = lef_macros(lefs)
    _, components = def_layout(path)
    count, area = 0, 0.0
    for name, master, _ in components:
        if HOLD_BUFFER.match(name):
            if master not in sizes:
                raise Missing(f"no LEF size for {master}")
            count += 1
            area += sizes[master][0] * sizes[master][1]
    return count, area


def hold_area(args):
    """Area of the hold buffers of each final layout against the release's goal."""
    lines, ok = [], True
    for level, path in (("rru_slice", args.slice_def), ("longan_rru", args.top_def)):
        count, area = hold_buffer_area([args.tech_lef] + args.lef, path)
        goal = HOLD_AREA_SHARE * HOLD_AREA_RELEASE_1_2_UM2[level]
        ok = ok and area <= goal
        lines.append(f"{level} {count} hold buffers, {area:.1f} um2, goal at most {goal:.1f} um2")
    return ok, ", ".join(lines)


def clock_slew(args):
    """Whether the constraints limit clock-path slew, which would need a measurement."""
    limited = [path for path in args.sdc
               if re.search(r"^\s*set_max_transition\b[^\n]*-clock_path", open(need(path)).read(), re.M)]
    if limited:
        return False, (f"{', '.join(limited)} limit clock-path slew, and no measurement at every clock-tree pin "
                       "is written yet")
    return True, f"{', '.join(args.sdc)} set no clock-path slew limit, so none is measured"


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--only", default=",".join(TARGETS))
    parser.add_argument("--tech-lef")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--slice-def")
    parser.add_argument("--slice-lef")
    parser.add_argument("--top-def")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--top-netlist")
    parser.add_argument("--slice-report")
    parser.add_argument("--top-report")
    parser.add_argument("--clocks-dir", default="")
    parser.add_argument("--power-workload")
    parser.add_argument("--power-one-slice")
    parser.add_argument("--sdc", nargs="*", default=[])
    args = parser.parse_args()

    failed = 0
    for name in args.only.split(","):
        if name not in TARGETS:
            print(f"targets: unknown target {name}")
            return 2
        try:
            ok, text = globals()[name](args)
        except Missing as problem:
            ok, text = False, f"cannot run: {problem}"
        except (OSError, ValueError, KeyError, IndexError, ZeroDivisionError) as problem:
            ok, text = False, f"cannot run: {type(problem).__name__} {problem}"
        print(f"targets: {'ok  ' if ok else 'FAIL'} {name:11s} {text}")
        failed += not ok
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
