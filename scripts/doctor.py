#!/usr/bin/env python3
# ============================================================================
# doctor.py  faulty copies of real outputs for the failure runs
# ============================================================================
"""Write a copy of a real output with one known fault, on which a project
check must fail. Copies go to the build folder only.

usage: doctor.py KIND IN OUT [ARGUMENT...]

  swap-gate      netlist: the first AND2 becomes an OR2 of the same drive
  cut-clock      netlist: the first scan flop's clock pin is tied low
  remove-line    any text: the first line that holds ARGUMENT is dropped
  replace        any text: the first ARGUMENT becomes the second ARGUMENT
  widen-rows     DEF: every row holds twice its sites
  move           DEF: component ARGUMENT moves by the second ARGUMENT in um
  move-pin       DEF: pin ARGUMENT moves by the second ARGUMENT in um along x
  remove-group   DEF: every component whose name begins with ARGUMENT is dropped
  loop-flop      netlist: flop ARGUMENT takes its own QN at D, so no reset reaches it
  all-slvt       netlist: every RVT and LVT cell becomes its SLVT twin
  shift-clock    clock table: level ARGUMENT arrives later by ARGUMENT ps
  scale-power    power table: every macro of cell ARGUMENT draws ARGUMENT times more
  limit-slew     constraints: a clock-path slew limit is added
  scale-figure   sign-off report: figure ARGUMENT is ARGUMENT times larger
  rename-buffers DEF: every instance named ARGUMENT and a number becomes a hold buffer
"""

import json
import re
import sys


def swap_gate(text, _):
    return re.sub(r"\bAND2(x\d+_ASAP7_75t_\w+)", r"OR2\1", text, count=1)


def cut_clock(text, _):
    match = re.search(r"^\s*SDF\w+\s+\S+\s*\(.*?;", text, re.M | re.S)
    if not match:
        return text
    statement = re.sub(r"\.CLK\([^)]*\)", ".CLK(1'b0)", match.group(0), count=1)
    return text[:match.start()] + statement + text[match.end():]


def remove_line(text, words):
    lines = text.splitlines(keepends=True)
    for index, line in enumerate(lines):
        if words[0] in line:
            return "".join(lines[:index] + lines[index + 1:])
    return text


def replace(text, words):
    return text.replace(words[0], words[1], 1)


def widen_rows(text, _):
    return re.sub(r"(\bDO\s+)(\d+)", lambda match: match.group(1) + str(2 * int(match.group(2))), text)


def move(text, words):
    name, shift_um = words[0], float(words[1])
    scale = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    pattern = re.compile(r"(-\s+" + re.escape(name) + r"\s+\S+.*?\+\s*(?:PLACED|FIXED)\s*\(\s*)(-?\d+)", re.S)
    return pattern.sub(lambda match: match.group(1) + str(int(match.group(2)) + int(shift_um * scale)), text, count=1)


def move_pin(text, words):
    name, shift_um = words[0], float(words[1])
    scale = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    start = text.index("\nPINS ")
    end = text.index("\nEND PINS", start)
    pattern = re.compile(r"(\n\s*-\s+" + re.escape(name) + r"\s+\+\s+NET[^;]*?\+\s*(?:PLACED|FIXED)\s*\(\s*)(-?\d+)")
    pins = pattern.sub(lambda match: match.group(1) + str(int(match.group(2)) + int(shift_um * scale)),
                       text[start:end], count=1)
    return text[:start] + pins + text[end:]


def remove_group(text, words):
    prefix = re.escape(words[0])
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    components = text[start:end]
    kept, count = re.subn(r"\n\s*-\s+" + prefix + r"\S*\s[^;]*;", "", components)
    if count == 0:
        return text
    total = int(re.search(r"COMPONENTS\s+(\d+)", kept).group(1))
    kept = re.sub(r"COMPONENTS\s+\d+", f"COMPONENTS {total - count}", kept, count=1)
    text = text[:start] + kept + text[end:]
    return re.sub(r"\(\s*" + prefix + r"\S*\s+\S+\s*\)", "", text)


def loop_flop(text, words):
    match = re.search(r"\b" + re.escape(words[0]) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        return text
    output = re.search(r"\.QN\(([^)]*)\)", match.group(1))
    if not output:
        return text
    statement = re.sub(r"\.D\([^)]*\)", f".D({output.group(1)})", match.group(0), count=1)
    return text[:match.start()] + statement + text[match.end():]


def all_slvt(text, _):
    return re.sub(r"(_ASAP7_75t_)(R|L)\b", r"\1SL", text)


def shift_clock(text, words):
    level, shift = words[0], float(words[1])
    lines = text.splitlines()
    out = [lines[0]]
    for line in lines[1:]:
        fields = line.split("\t")
        if fields[1] == level:
            fields[3:6] = [f"{float(value) + shift:.1f}" for value in fields[3:6]]
        out.append("\t".join(fields))
    return "\n".join(out) + "\n"


def scale_power(text, words):
    cell, factor = words[0], float(words[1])
    lines = text.splitlines()
    out = [lines[0]]
    for line in lines[1:]:
        fields = line.split("\t")
        if fields[1] == cell:
            fields[2:6] = [repr(float(value) * factor) for value in fields[2:6]]
        out.append("\t".join(fields))
    return "\n".join(out) + "\n"


def scale_figure(text, words):
    name, factor = words[0], float(words[1])
    report = json.loads(text)
    figures = report.get("figures", {})
    if name not in figures:
        return text
    figures[name] = figures[name] * factor
    return json.dumps(report, indent=1) + "\n"


def rename_buffers(text, words):
    """Names every instance that starts with words[0] as a hold buffer."""
    prefix = words[0]
    renamed = re.sub(rf"(?m)^(\s*-\s+){re.escape(prefix)}(\d+)\b", r"\1hold9\2", text)
    if renamed == text:
        raise SystemExit(f"doctor: no instance starts with {prefix}")
    return renamed


def limit_slew(text, _):
    return text + "\nset_max_transition -clock_path 60 [all_clocks]\n"


KINDS = {"rename-buffers": rename_buffers, "swap-gate": swap_gate, "cut-clock": cut_clock, "remove-line": remove_line, "replace": replace,
         "widen-rows": widen_rows,
         "move": move, "move-pin": move_pin, "remove-group": remove_group, "loop-flop": loop_flop, "all-slvt": all_slvt, "shift-clock": shift_clock, "scale-power": scale_power,
         "limit-slew": limit_slew, "scale-figure": scale_figure}


def main(argv):
    if len(argv) < 4 or argv[1] not in KINDS:
        print(__doc__)
        return 2
    kind, source, target = argv[1:4]
    text = open(source).read()
    doctored = KINDS[kind](text, argv[4:])
    if doctored == text:
        print(f"doctor: {kind} found nothing to change in {source}")
        return 1
    with open(target, "w") as handle:
        handle.write(doctored)
    print(f"doctor: {kind} {' '.join(argv[4:])} -> {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
