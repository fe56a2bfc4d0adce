# ============================================================================
# bank_loads.py  bank loads of the routed slice for the fold ECO
# ============================================================================

# Run as: python3 bank_loads.py SYNTH.v ROUTED.v OUT.tcl
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\(\s*((?:\\\S+\s)|[^()]*?)\s*\)')
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'reg', 'assign', 'endmodule'}
OUTPUT_PINS = {'Y', 'Q', 'QN', 'GCLK', 'CON', 'SN'}
BANK_MAP = re.compile(r'bank_map\s+(\\\S+|\S+)\s*\(\s*\.line\(\{([^}]*)\}\),\s*\.half\((\S+?)\),'
                      r'\s*\.bank\(\{([^}]*)\}\)')


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def kind(master):
    if master.startswith(('BUF', 'HB')):
        return 'buf'
    if master.startswith('INV'):
        return 'inv'
    return 'leaf'


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        start = text.index(';', text.index('module rru_slice')) + 1
        self.text = text[start:text.index('endmodule', start)]
        self.master = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.driver = {}
        for match in INSTANCE.finditer(self.text):
            master, name, body = match.groups()
            if master in KEYWORDS or master == 'bank_map':
                continue
            name = plain(name)
            self.master[name] = master
            self.pins[name] = {}
            for pin, net in CONNECTION.findall(body):
                net = plain(net)
                if not net or net.startswith('{'):
                    continue
                self.pins[name][pin] = net
                if pin in OUTPUT_PINS or pin.startswith('rd_out'):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def source(self, net):
        """Register or port pin behind buffers and inverters, and the
        polarity of net against it."""
        polarity = 0
        while net in self.driver:
            name, pin = self.driver[net]
            if kind(self.master[name]) == 'leaf':
                return (name, pin), polarity
            if kind(self.master[name]) == 'inv':
                polarity ^= 1
            net = self.pins[name]['A']
        return (None, net), polarity

    def tree(self, net, polarity):
        """Leaf pins under net through buffers and inverters, with the
        polarity at each, and the buffers and inverters of the tree."""
        leaves, cells, stack, seen = [], {}, [(net, polarity)], set()
        while stack:
            net, polarity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                step = kind(self.master[name])
                if step == 'leaf':
                    leaves.append((name, pin, polarity))
                else:
                    cells[name] = polarity
                    stack.append((self.pins[name]['Y'], polarity ^ (step == 'inv')))
        return leaves, cells


def replaced_cells(synth, routed, name, limit=4):
    """Synthesis cells that a cell added by repair stands in for: the
    drivers, in synthesis, of the first synthesis cells it feeds."""
    found, frontier = set(), [name]
    for _ in range(limit):
        following = []
        for cell in frontier:
            for load, pin in routed.loads.get(routed.pins[cell].get('Y', ''), []):
                if load in synth.master:
                    net = synth.pins[load].get(pin)
                    if net in synth.driver:
                        found.add(synth.driver[net][0])
                else:
                    following.append(load)
        frontier = following
    # and the synthesis cells behind those that the repair took out
    stack = list(found)
    while stack:
        cell = stack.pop()
        for pin, net in synth.pins[cell].items():
            driver = synth.driver.get(net)
            if driver and driver[0] not in routed.master and driver[0] not in found:
                found.add(driver[0])
                stack.append(driver[0])
    return found


def classify(synth, routed, bank_net, source, polarity):
    bank = {(n, p): q for n, p, q in synth.tree(bank_net, 0)[0]}
    synth_source_net = synth.pins[source[0]][source[1]]
    line = {(n, p): q for n, p, q in synth.tree(synth_source_net, polarity)[0]}
    routed_net = routed.pins[source[0]][source[1]]
    leaves, cells = routed.tree(routed_net, polarity)
    reached = {(n, p) for n, p, q in leaves}
    missing_bank = {key: q for key, q in bank.items() if key not in reached}
    result = {}
    for name, pin, q in leaves:
        if (name, pin) in bank:
            role = 'bank'
        elif (name, pin) in line:
            role = 'line'
        elif pin == 'SI':
            # Scan chains follow the flop, not the map.
            role = 'line'
        elif name in synth.master and any((name, other) in line for other in synth.pins[name]):
            # Repair swapped the pins of a commutative cell.
            role = 'line'
        else:
            stand_in = replaced_cells(synth, routed, name)
            polarities = {q2 for (n2, p2), q2 in missing_bank.items() if n2 in stand_in}
            # An XOR that repair rebuilt may carry an inversion over to its
            # other input, so the pin keeps the polarity that it has.
            parity = routed.master[name].startswith(('XOR', 'XNOR'))
            if stand_in and polarities and (q in polarities or parity):
                role = 'bank'
            else:
                sys.exit('bank_loads: cannot place %s/%s (%s)' % (name, pin, routed.master[name]))
        result[(name, pin)] = (role, q)
    unplaced = [key for key in missing_bank
                if not any(replaced_cells(synth, routed, n) & {key[0]}
                           for (n, p), (r, q) in result.items() if n not in synth.master)]
    if unplaced:
        sys.exit('bank_loads: bank loads lost in the routed netlist: %s' % unplaced)
    return result, routed_net, cells


def moves(routed, net, polarity, roles):
    """Pins to move to the bank: whole subtrees where every leaf is a bank
    load, single leaves elsewhere."""
    def below(net, polarity):
        leaves, _ = routed.tree(net, polarity)
        return {roles[(n, p)][0] for n, p, q in leaves}

    chosen = []
    for name, pin in routed.loads.get(net, []):
        step = kind(routed.master[name])
        if step == 'leaf':
            if roles[(name, pin)][0] == 'bank':
                chosen.append((name, pin, polarity))
            continue
        output = routed.pins[name]['Y']
        inner = polarity ^ (step == 'inv')
        found = below(output, inner)
        if found == {'bank'}:
            chosen.append((name, pin, polarity))
        elif 'bank' in found:
            chosen.extend(moves(routed, output, inner, roles))
    return chosen


def braced(name):
    return '{%s}' % name


def main():
    synth = Netlist(sys.argv[1])
    routed = Netlist(sys.argv[2])
    lines = ['# Bank loads of the routed slice, written by bank_loads.py', 'set bank_folds {']
    report = []
    for match in BANK_MAP.finditer(synth.text):
        name = plain(match.group(1))
        line = [plain(n) for n in match.group(2).split(',')][::-1]
        half = plain(match.group(3))
        bank = [plain(n) for n in match.group(4).split(',')][::-1]
        # bank = line[1:0] ^ line[3:2] ^ line[5:4] ^ {line[6], half}
        inputs = [[line[0], line[2], line[4], half], [line[1], line[3], line[5], line[6]]]
        for bit in (0, 1):
            if not synth.tree(bank[bit], 0)[0]:
                report.append('%s bank[%d]: no loads' % (name, bit))
                continue
            sources = [synth.source(net) for net in inputs[bit]]
            if any(pin[0] is None for pin, _ in sources):
                sys.exit('bank_loads: %s bank[%d] has an input without a register' % (name, bit))
            parity = 0
            for _, polarity in sources:
                parity ^= polarity
            source, polarity = synth.source(line[bit])
            roles, net, cells = classify(synth, routed, bank[bit], source, polarity)
            chosen = moves(routed, net, polarity, roles)
            counts = defaultdict(int)
            for role, _ in roles.values():
                counts[role] += 1
            report.append('%s bank[%d]: %d bank and %d line leaves, %d tree cells, %d pins moved'
                          % (name, bit, counts['bank'], counts['line'], len(cells), len(chosen)))
            source_list = ' '.join('{%s %s}' % (braced(n), p) for (n, p), _ in sources)
            move_list = ' '.join('{%s %s %d}' % (braced(n), p, q) for n, p, q in chosen)
            lines.append('  {%s %d %d {%s} {%s}}' % (braced(name), bit, parity, source_list, move_list))
    lines.append('}')
    with open(sys.argv[3], 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(report))


if __name__ == '__main__':
    main()
