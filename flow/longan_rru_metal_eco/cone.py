#!/usr/bin/env python3
# ============================================================================
# cone.py  change cones of the metal ECO as a plan
# ============================================================================
"""Read the block netlist synthesized from the patched RTL with only the
spare masters, take the logic cones of the changed registers' D pins and of
the changed output ports back to registers and input ports, and write them
as a Tcl plan for the layout script.

usage: cone.py NETLIST PLAN REGISTER... --outputs PORT...
"""

import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "GCLK", "CON", "SN"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return text


def read_netlist(path):
    text = tokens(open(path).read())
    body = text[text.index("module"):text.index("endmodule")]
    statements = [part.strip() for part in body.split(";")]
    inputs, outputs, cells, aliases = set(), set(), [], {}
    bus = re.compile(r"^(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$", re.S)
    instance = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", re.S)
    for statement in statements[1:]:
        match = bus.match(statement)
        if match:
            kind, high, low, names = match.groups()
            for name in names.replace("\n", " ").split(","):
                name = name.strip()
                if not name:
                    continue
                bits = [name] if high is None else [f"{name}[{index}]" for index in
                                                     range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                (inputs if kind == "input" else outputs).update(bits)
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            aliases[net_name(left)] = net_name(right)
            continue
        if statement.startswith(("wire", "module")) or not statement:
            continue
        match = instance.match(statement)
        if not match:
            continue
        master, name, pins = match.groups()
        cells.append((master, net_name(name), {pin: net_name(net) for pin, net in connection.findall(pins)}))
    return inputs, outputs, cells, aliases


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


def main(argv):
    if "--outputs" not in argv or len(argv) < 5:
        print(__doc__)
        return 2
    split = argv.index("--outputs")
    netlist, plan = argv[1], argv[2]
    registers, ports = argv[3:split], argv[split + 1:]
    inputs, outputs, cells, aliases = read_netlist(netlist)

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    drivers = {}
    for master, name, pins in cells:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[resolve(net)] = (master, name, pin)

    new_registers = []
    for pattern in registers:
        found = [cell for cell in cells if re.fullmatch(pattern, cell[1])]
        if len(found) != 1:
            print(f"cone: register pattern {pattern} matches {len(found)} cells")
            return 1
        new_registers.append(found[0])
    new_names = {cell[1] for cell in new_registers}

    cone, boundary, pending = {}, {}, []
    for master, name, pins in new_registers:
        pending.append(resolve(pins["D"]))
    for port in ports:
        if port not in outputs:
            print(f"cone: {port} is no output of the netlist")
            return 1
        pending.append(resolve(port))
    while pending:
        net = pending.pop()
        if net in boundary:
            continue
        if net in drivers:
            master, name, pin = drivers[net]
            if name in cone or name in new_names:
                continue
            if SEQUENTIAL.match(master):
                boundary[net] = ("register", name, pin)
                continue
            cone[name] = (master, {pin_name: resolve(value) for pin_name, value in
                                   next(cell for cell in cells if cell[1] == name)[2].items()})
            for pin_name, value in cone[name][1].items():
                if pin_name not in OUTPUT_PINS:
                    pending.append(resolve(value))
        elif net in inputs:
            boundary[net] = ("port", net, "")
        elif re.fullmatch(r"1'b[01]", net):
            boundary[net] = ("constant", net[-1], "")
        else:
            print(f"cone: net {net} has no driver")
            return 1

    names = {}

    def local(net):
        if net not in names:
            names[net] = f"eco_net{len(names)}"
        return names[net]

    with open(plan, "w") as handle:
        handle.write("# Generated by flow/longan_rru_metal_eco/cone.py from " + netlist + "\n\n")
        handle.write("set eco_boundary {\n")
        for net, (kind, name, pin) in sorted(boundary.items()):
            handle.write(f"    {{{local(net)} {kind} {{{name}}} {pin or '-'}}}\n")
        handle.write("}\n\nset eco_gates {\n")
        for name, (master, pins) in sorted(cone.items()):
            connections = " ".join(f"{pin} {local(net)}" for pin, net in sorted(pins.items()))
            handle.write(f"    {{{{{name}}} {master} {{{connections}}}}}\n")
        handle.write("}\n\nset eco_registers {\n")
        for master, name, pins in new_registers:
            handle.write(f"    {{{{{name}}} {master} {local(resolve(pins['D']))} "
                         f"{local(resolve(pins.get('QN', pins.get('Q', ''))))}}}\n")
        handle.write("}\n\nset eco_outputs {\n")
        for port in ports:
            handle.write(f"    {{{port} {local(resolve(port))}}}\n")
        handle.write("}\n")

    print(f"cone: {len(cone)} gates, {len(new_registers)} registers, {len(boundary)} boundary nets")
    counts = {}
    for master, _ in cone.values():
        counts[master] = counts.get(master, 0) + 1
    for master, count in sorted(counts.items()):
        print(f"cone: {count:3d} {master}")
    for net, (kind, name, pin) in sorted(boundary.items()):
        print(f"cone: boundary {kind:9s} {name} {pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
