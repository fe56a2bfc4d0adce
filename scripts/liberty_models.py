#!/usr/bin/env python3
# ============================================================================
# liberty_models.py  zero-delay Verilog cell models from Liberty
# ============================================================================
"""Write a zero-delay Verilog model of every cell of the given Liberty files.

usage: liberty_models.py OUT.v LIBERTY... [--netlist NETLIST...]

Combinational pins become assigns, ff and latch groups become always blocks,
and integrated clock gates a latch and an AND. Cells that the netlists use
with no pin connected (taps, fill, decaps) get empty modules. A cell that the
models cannot express is left out, so a netlist that uses it fails to
elaborate rather than simulating wrongly.
"""

import gzip
import re
import sys

GROUP = re.compile(r'^\s*(cell|pin|ff|latch|bus|bundle|statetable)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(')


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def parse_cells(path, cells):
    """Collect per cell the pins, ff, latch and clock gate attributes."""
    stack = []
    cell = None
    for line in read_text(path).splitlines():
        match = GROUP.match(line)
        if match:
            kind, name = match.groups()
            if kind == "cell":
                cell = {"name": name, "pins": [], "ff": None, "latch": None, "icg": None, "bus": False}
                cells[name] = cell
            elif cell is not None and kind == "pin":
                cell["pins"].append({"name": name})
            elif cell is not None and kind in ("ff", "latch"):
                states = [word.strip() for word in name.split(",")]
                cell[kind] = {"states": states}
            elif cell is not None and kind in ("bus", "bundle"):
                cell["bus"] = True
            stack.append(kind)
            line = line[match.end():]
        else:
            match = ATTRIBUTE.match(line)
            if match and cell is not None and stack:
                key, value = match.group(1), match.group(2).strip()
                where = stack[-1]
                if where == "cell" and key == "clock_gating_integrated_cell":
                    cell["icg"] = value
                elif where == "pin" and key in ("direction", "function", "state_function",
                                                "clock_gate_enable_pin", "clock_gate_test_pin",
                                                "clock_gate_clock_pin", "clock_gate_out_pin"):
                    cell["pins"][-1][key] = value
                elif where in ("ff", "latch") and cell[where] is not None:
                    cell[where][key] = value
        for char in line:
            if char == "{":
                stack.append("other")
            elif char == "}":
                if stack:
                    stack.pop()
                if not stack:
                    cell = None


def expression(text):
    """Liberty function to a Verilog expression."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"unread function '{text}'")
    out = []
    previous = None
    for token in tokens:
        operand_start = re.match(r"[A-Za-z_01(!]", token)
        operand_end = previous is not None and re.match(r"[A-Za-z_\w01)']", previous)
        if operand_start and operand_end:
            out.append("&")
        if token == "'":
            raise ValueError(f"postfix negation in '{text}'")
        out.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(token, token))
        previous = token
    return " ".join(out)


def edge_of(condition):
    """Signal and edge of an asynchronous control: 'X' or '!X'."""
    match = re.fullmatch(r"\s*(!?)\s*([A-Za-z_]\w*)\s*", condition)
    if not match:
        raise ValueError(f"unread control '{condition}'")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2)


def model(cell):
    if cell["bus"]:
        raise ValueError("bus pins")
    pins = [pin for pin in cell["pins"] if pin.get("direction") in ("input", "output")]
    names = [pin["name"] for pin in pins]
    lines = [f"module {cell['name']} ({', '.join(names)});"]
    for pin in pins:
        lines.append(f"  {pin['direction']} {pin['name']};")

    if cell["icg"]:
        role = {key: pin["name"] for pin in cell["pins"] for key in
                ("clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_clock_pin", "clock_gate_out_pin")
                if pin.get(key) == "true"}
        clock = role["clock_gate_clock_pin"]
        enable = role["clock_gate_enable_pin"]
        if "clock_gate_test_pin" in role:
            enable = f"{enable} | {role['clock_gate_test_pin']}"
        if cell["icg"].startswith("latch_posedge"):
            open_when, gate = f"~{clock}", f"{clock} & IQ"
        elif cell["icg"].startswith("latch_negedge"):
            open_when, gate = clock, f"{clock} | ~IQ"
        else:
            raise ValueError(f"clock gate kind {cell['icg']}")
        lines += ["  reg IQ;",
                  f"  always @(*) if ({open_when}) IQ <= {enable};",
                  f"  assign {role['clock_gate_out_pin']} = {gate};"]

    for kind in ("ff", "latch"):
        group = cell[kind]
        if group is None:
            continue
        state, inverse = (group["states"] + [""])[:2]
        lines.append(f"  reg {state};")
        if inverse:
            lines.append(f"  wire {inverse} = ~{state};")
        clear = group.get("clear")
        preset = group.get("preset")
        both = {"L": "1'b0", "H": "1'b1", "N": state, "T": f"~{state}", "X": "1'bx"}.get(group.get("clear_preset_var1", "X"), "1'bx")
        if kind == "ff":
            clocked = group["clocked_on"].strip()
            edges = [("negedge " + clocked[1:].strip()) if clocked.startswith("!") else ("posedge " + clocked)]
            body = f"{state} <= {expression(group['next_state'])};"
        else:
            edges = ["*"]
            body = f"if ({expression(group['enable'])}) {state} <= {expression(group['data_in'])};"
        branches = []
        if clear and preset:
            branches.append(f"if (({expression(clear)}) & ({expression(preset)})) {state} <= {both};")
        if clear:
            branches.append(f"if ({expression(clear)}) {state} <= 1'b0;")
            if kind == "ff":
                edges.append(edge_of(clear))
        if preset:
            branches.append(f"if ({expression(preset)}) {state} <= 1'b1;")
            if kind == "ff":
                edges.append(edge_of(preset))
        sensitivity = "*" if kind == "latch" else " or ".join(edges)
        chain = " else ".join(branches + [body if not branches else "begin " + body + " end"])
        lines.append(f"  always @({sensitivity}) {chain}")

    for pin in pins:
        if pin["direction"] != "output" or cell["icg"]:
            continue
        function = pin.get("function") or pin.get("state_function")
        if function is None:
            raise ValueError(f"output {pin['name']} without a function")
        lines.append(f"  assign {pin['name']} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def netlist_masters(paths):
    """Masters that the netlists instantiate, and those that have a pin connected."""
    used, connected = set(), set()
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*(\.?)", text, re.M):
            master = match.group(1)
            if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                continue
            used.add(master)
            if match.group(3):
                connected.add(master)
    return used, connected


def main(argv):
    if len(argv) < 3:
        print(__doc__)
        return 2
    out = argv[1]
    words = argv[2:]
    netlists = []
    if "--netlist" in words:
        at = words.index("--netlist")
        words, netlists = words[:at], words[at + 1:]
    cells = {}
    for path in words:
        parse_cells(path, cells)
    text = [f"// zero-delay models of {len(cells)} Liberty cells", "`timescale 1ns/1ps"]
    skipped = []
    for name in sorted(cells):
        try:
            text.append(model(cells[name]))
        except (ValueError, KeyError) as problem:
            skipped.append(f"{name} ({problem})")
    used, connected = netlist_masters(netlists)
    empty = sorted(master for master in used - connected if master not in cells)
    for name in empty:
        text.append(f"module {name};\nendmodule")
    missing = sorted(master for master in connected if master not in cells)
    with open(out, "w") as handle:
        handle.write("\n\n".join(text) + "\n")
    print(f"models: {len(cells) - len(skipped)} cells, {len(empty)} empty, {len(skipped)} left out")
    for line in skipped:
        print(f"models: left out {line}")
    if missing:
        print(f"models: the netlists use cells without Liberty, modelled elsewhere: {' '.join(missing)}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
