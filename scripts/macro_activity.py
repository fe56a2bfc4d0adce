#!/usr/bin/env python3
# ============================================================================
# macro_activity.py  SRAM pin activity from a bench waveform
# ============================================================================
"""Activity of every SRAM macro pin in its busiest window of a waveform.

usage: macro_activity.py WAVEFORM.vcd OUT.tcl [--window-cycles N] [--period-ps P]

The waveform holds the pins of each macro scope (*.u_ram) as dumped by
macro_dump.sv. For each macro, the window of N core cycles with the most
clock edges on its clock pins is taken, and each pin bit gets its
transitions per core cycle and its share of time high in that window.
OUT.tcl sets the Tcl list macro_activity for macro_power.tcl.
"""

import bisect
import re
import sys

CLOCK_PINS = {"clk", "rclk", "wclk"}


def read_vcd(path):
    """Transition times and values of each bit, by macro scope and pin."""
    signals = {}
    scope = []
    bits_of = {}
    changes = {}
    last = {}
    time = 0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "$scope":
                scope.append(words[2])
            elif head == "$upscope":
                scope.pop()
            elif head == "$var":
                width, code, name = int(words[2]), words[3], words[4]
                if scope and scope[-1] == "u_ram":
                    macro = ".".join(scope)
                    pins = [name] if width == 1 else [f"{name}[{index}]" for index in range(width - 1, -1, -1)]
                    bits_of.setdefault(code, []).append((macro, pins))
                    for pin in pins:
                        signals.setdefault(macro, {})[pin] = []
            elif head.startswith("#"):
                time = int(head[1:])
            elif head[0] in "01xXzZ" and len(words) == 1:
                update(bits_of, changes, last, head[1:], head[0], time)
            elif head[0] in "bB":
                update(bits_of, changes, last, words[1], head[1:], time)
    for code, targets in bits_of.items():
        for macro, pins in targets:
            for index, pin in enumerate(pins):
                signals[macro][pin] = changes.get((code, index), [])
    return signals


def update(bits_of, changes, last, code, value, time):
    if code not in bits_of:
        return
    width = len(bits_of[code][0][1])
    value = value.lower().rjust(width, "0" if value[0] in "01" else value[0])
    old = last.get(code, "x" * width)
    last[code] = value
    for index in range(width):
        if value[index] != old[index] and value[index] in "01":
            changes.setdefault((code, index), []).append((time, value[index]))


def window_figures(events, start, end):
    """Transitions between 0 and 1 inside the window, and the share of time high."""
    times = [time for time, _ in events]
    first = bisect.bisect_right(times, start)
    level = events[first - 1][1] if first > 0 else None
    toggles = 0
    high = 0
    at = start
    for time, value in events[first:]:
        if time >= end:
            break
        if level is not None and value != level:
            toggles += 1
        if level == "1":
            high += time - at
        level, at = value, time
    if level == "1":
        high += end - at
    return toggles, high / (end - start)


def main(argv):
    if len(argv) < 3:
        print(__doc__)
        return 2
    vcd, out = argv[1], argv[2]
    options = dict(zip(argv[3::2], argv[4::2]))
    cycles = int(options.get("--window-cycles", 1000))
    period = int(options.get("--period-ps", 1000))
    length = cycles * period

    signals = read_vcd(vcd)
    if not signals:
        print(f"activity: no macro pins in {vcd}")
        return 1
    entries = []
    for macro in sorted(signals):
        pins = signals[macro]
        clocks = [pin for pin in pins if pin in CLOCK_PINS]
        if not clocks:
            print(f"activity: {macro} has no clock pin")
            return 1
        edges = sorted(time for pin in clocks for time, value in pins[pin] if value == "1")
        best, best_start = -1, 0
        span = max((events[-1][0] for events in pins.values() if events), default=0)
        for start in range(0, max(span - length, 0) + 1, length // 10):
            count = bisect.bisect_left(edges, start + length) - bisect.bisect_left(edges, start)
            if count > best:
                best, best_start = count, start
        rows = []
        for pin in sorted(pins):
            toggles, duty = window_figures(pins[pin], best_start, best_start + length)
            rows.append(f"{{{pin} {toggles / cycles:.6f} {duty:.4f}}}")
        parts = macro.split(".")
        slice_name = next((part for part in parts if part.startswith("u_slice")), "")
        instance = ".".join(parts[parts.index(slice_name) + 1:]) if slice_name else ".".join(parts[-2:])
        entries.append(f"{{{slice_name} {instance} {best_start} {best} {{{' '.join(rows)}}}}}")
        print(f"activity: {slice_name}/{instance}: {best} clock edges in {cycles} cycles from {best_start / 1000:.0f} ns")
    with open(out, "w") as handle:
        handle.write("set macro_activity {\n  " + "\n  ".join(entries) + "\n}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
