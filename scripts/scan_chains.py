#!/usr/bin/env python3
# ============================================================================
# scan_chains.py  scan chains traced through a netlist
# ============================================================================
"""Trace every scan chain of a netlist from scan_in[k] to scan_out[k].

usage: scan_chains.py TOP NETLIST... --plan PLAN.sv

TOP is the module to trace; the netlists must define it and every hardened
block that it instantiates (a block's chains are traced in its own module
and entered through its scan_in and scan_out pins). Each chain is followed
from scan flop to scan flop (the cell pins SI and Q or QN) through buffers
and inverters. A chain that forks, breaks or does not end at its own
scan_out, a scan flop on no chain or on two, and a scan enable that is not
the scan_en port all fail. PLAN.sv gets the chain lengths and inversions and
a wrapper of TOP for the shift simulation.
"""

import re
import sys

import netlist

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


class Failure(Exception):
    pass


class Level:
    """Connectivity of one module at bit level."""

    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.nets = netlist.Nets(module)
        self.loads = {}
        self.driver = {}
        self.flops = []
        for instance in module.instances:
            block = modules.get(instance.master)
            for pin, tokens in instance.pins.items():
                bits = netlist.expand(module, tokens)
                if block is not None:
                    names = block.bits(pin)
                    if len(names) != len(bits):
                        raise Failure(f"{instance.name}.{pin}: {len(bits)} bits for {len(names)}")
                else:
                    names = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                for name, bit in zip(names, bits):
                    net = self.nets.find(bit)
                    if self.is_output(instance, block, name):
                        self.driver[net] = (instance, name)
                    else:
                        self.loads.setdefault(net, []).append((instance, name))
            if block is None and "SI" in instance.pins and "SE" in instance.pins:
                self.flops.append(instance)

    @staticmethod
    def is_output(instance, block, pin):
        if block is not None:
            return block.direction.get(pin.split("[")[0]) == "output"
        # Macro outputs read as loads, which no chain follows.
        return pin in ("Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L")

    def net_of(self, instance, pin):
        tokens = instance.pins.get(pin)
        if not tokens:
            return None
        return self.nets.find(netlist.expand(self.module, tokens)[0])

    def port_net(self, bit):
        return self.nets.find(bit)

    def endpoints(self, net, inverted, seen=None):
        """Chain continuations reachable from a net through buffers and inverters."""
        seen = seen or set()
        if net in seen:
            return []
        seen.add(net)
        found = []
        for instance, pin in self.loads.get(net, []):
            if instance.master in self.modules:
                if pin.startswith("scan_in["):
                    found.append(("block", instance, pin, inverted))
            elif pin == "SI" and instance in self.flop_set:
                found.append(("flop", instance, pin, inverted))
            elif pin == "A" and BUFFER.match(instance.master):
                found += self.endpoints(self.net_of(instance, "Y"), inverted, seen)
            elif pin == "A" and INVERTER.match(instance.master):
                found += self.endpoints(self.net_of(instance, "Y"), not inverted, seen)
        for bit in self.output_bits:
            if self.port_net(bit) == net:
                found.append(("port", None, bit, inverted))
        return found

    def enable_reaches_port(self, net):
        """Whether the net is scan_en through buffers and pairs of inverters."""
        inverted = False
        for _ in range(64):
            if net == self.port_net("scan_en"):
                return not inverted
            instance, _pin = self.driver.get(net, (None, None))
            if instance is None:
                return False
            if INVERTER.match(instance.master):
                inverted = not inverted
            elif not BUFFER.match(instance.master):
                return False
            net = self.net_of(instance, "A")
        return False

    def trace(self, block_chains):
        module = self.module
        self.flop_set = set(self.flops)
        self.output_bits = [bit for port in module.ports if module.direction.get(port) == "output"
                            for bit in module.bits(port) if port == "scan_out"]
        chains = []
        visited = {}
        count = len(module.bits("scan_in"))
        for chain in range(count):
            length, inverted = 0, False
            net = self.port_net(f"scan_in[{chain}]")
            while True:
                ends = self.endpoints(net, inverted)
                if len(ends) != 1:
                    names = ", ".join(f"{kind} {instance.name if instance else pin}" for kind, instance, pin, _ in ends) or "nothing"
                    raise Failure(f"{module.name} chain {chain}: after {length} flops it reaches {names}")
                kind, instance, pin, inverted = ends[0]
                if kind == "port":
                    if pin != f"scan_out[{chain}]":
                        raise Failure(f"{module.name} chain {chain}: ends at {pin}")
                    break
                if kind == "block":
                    inner = int(pin[len("scan_in["):-1])
                    inner_length, inner_inverted = block_chains[instance.master][inner]
                    length += inner_length
                    inverted ^= inner_inverted
                    net = self.net_of_bit(instance, f"scan_out[{inner}]")
                    continue
                if instance.name in visited:
                    raise Failure(f"{module.name}: {instance.name} is on chains {visited[instance.name]} and {chain}")
                visited[instance.name] = chain
                if not self.enable_reaches_port(self.net_of(instance, "SE")):
                    raise Failure(f"{module.name}: the scan enable of {instance.name} is not scan_en")
                length += 1
                if "QN" in instance.pins:
                    inverted = not inverted
                    net = self.net_of(instance, "QN")
                else:
                    net = self.net_of(instance, "Q")
                if net is None:
                    raise Failure(f"{module.name} chain {chain}: {instance.name} drives nothing")
            chains.append((length, inverted))
        missing = [flop.name for flop in self.flops if flop.name not in visited]
        if missing:
            raise Failure(f"{module.name}: {len(missing)} scan flops on no chain, such as {missing[0]}")
        return chains

    def net_of_bit(self, instance, pin_bit):
        block = self.modules[instance.master]
        name = pin_bit.split("[")[0]
        bits = netlist.expand(self.module, instance.pins[name])
        return self.nets.find(bits[block.bits(name).index(pin_bit)])


def wrapper(top, count, module):
    clocks = [port for port in ("core_clk", "fab_clk") if port in module.ports]
    resets = [port for port in ("core_rst_n", "fab_rst_n") if port in module.ports]
    lines = ["module scan_dut (input logic core_clk, fab_clk, scan_en,",
             f"                 input logic [{count - 1}:0] scan_in, output logic [{count - 1}:0] scan_out);",
             f"  {top} dut ("]
    connections = [f"    .{clock}({clock})" for clock in clocks]
    connections += [f"    .{reset}(1'b1)" for reset in resets]
    connections += ["    .scan_en(scan_en)", "    .scan_in(scan_in)", "    .scan_out(scan_out)"]
    lines.append(",\n".join(connections))
    lines += ["  );", "endmodule"]
    return "\n".join(lines)


def main(argv):
    if "--plan" not in argv or len(argv) < 5:
        print(__doc__)
        return 2
    at = argv.index("--plan")
    plan = argv[at + 1]
    top, paths = argv[1], argv[2:at]
    modules = {}
    for path in paths:
        modules.update(netlist.read(path))
    if top not in modules:
        print(f"scan: no module {top} in {' '.join(paths)}")
        return 1
    try:
        block_chains = {}
        masters = {instance.master for instance in modules[top].instances}
        for name in sorted(masters & set(modules)):
            block_chains[name] = Level(modules[name], modules).trace({})
            lengths = [length for length, _ in block_chains[name]]
            print(f"scan: {name}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all")
        chains = Level(modules[top], modules).trace(block_chains)
    except (Failure, ValueError, KeyError) as problem:
        print(f"scan: FAIL {problem}")
        return 1
    lengths = [length for length, _ in chains]
    print(f"scan: {top}: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all")
    for index, (length, inverted) in enumerate(chains):
        print(f"scan: chain {index:2d}  {length:5d} flops  {'inverting' if inverted else 'not inverting'}")

    with open(plan, "w") as handle:
        handle.write("package scan_plan;\n")
        handle.write(f"  localparam int CHAINS = {len(chains)};\n")
        handle.write(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length, _ in chains)}}};\n")
        handle.write(f"  localparam bit INVERT [CHAINS] = '{{{', '.join(str(int(inverted)) for _, inverted in chains)}}};\n")
        handle.write("endpackage\n\n")
        handle.write(wrapper(top, len(chains), modules[top]) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
