#!/usr/bin/env python3
# ============================================================================
# mutate_stream_table.py  slice sources and mutated stream tables for SBY
# ============================================================================

"""Fills the work folder of stream_table_mutants.sby: the slice's sources
that the proofs keep, without their concurrent assertions, free stand-ins
for the other units, and one mutated copy of the stream table for each
survivor. stubs_links.sv keeps the real line state, for the tasks that
need its allocation check and link table."""

import pathlib
import re
import sys

KEPT = ["rtl/slice/stream_table.sv", "rtl/slice/release_pick.sv", "rtl/slice/rru_slice.sv",
        "rtl/slice/line_state.sv", "rtl/common/tag_ram.sv", "rtl/sram_models/fakeregfile_128x64.sv"]

# Units instantiated once, whose outputs take bits of the harness's input
# port free, so that the slice and the harness see one value
STUBBED = ["rtl/slice/slice_ingress.sv", "rtl/slice/sector_queue.sv", "rtl/slice/bank_control.sv",
           "rtl/slice/line_state.sv", "rtl/slice/return_buffer.sv"]

# The link tasks keep the real line state.
LINKED = [path for path in STUBBED if not path.endswith("line_state.sv")]

# The banks feed only the return buffer, which is free above, and the tag
# RAM's clock gates pass the clock, since the RAM model looks at its enables.
FIXED = """module data_bank (
  input  logic         clk,
  input  logic         test_en,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  assign rdata = '0;

endmodule

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gclk
);

  assign gclk = clk;

endmodule
"""

# Survivors of the mutant runs, as (text, mutated text), named m for the
# slice's run and t for the top's, with the run's number
MUTANTS = {
    "m98": ("(after_line[s] == tail_line[s])", "(after_line[s] != tail_line[s])"),
    "m103": ("multiple[s] && !pair[s] && (after_line", "multiple[s] && 1'b0 && (after_line"),
    "m109": ("pick_valid && pick_last && (pick_stream == s[1:0])",
             "1'b1 && pick_last && (pick_stream == s[1:0])"),
    "t2": ("multiple[s] && !pair[s] && (after_line", "multiple[s] && 1'b1 && (after_line"),
    "t25": ("multiple[s] && !pair[s] && (after_line", "1'b1 && !pair[s] && (after_line"),
    "t92": ("alloc_here[s] & triple[s]", "!(alloc_here[s] & triple[s])"),
    "t24": ("head_live[s] & ~head_loaded[s] & ~pending[s]", "1'b0"),
    # Not a survivor: the bench catches it, and the proof must fail on it
    "pair": ("(next_line[s] == tail_line[s])", "(next_line[s] != tail_line[s])"),
}


def strip_assertions(text):
    lines = [line for line in text.split("\n") if not re.match(r"\s*assert property", line)]
    return "\n".join(lines)


# A unit whose outputs take the next free bits of the harness's input port
def stub(text, offset):
    header = re.search(r"^module\s+\w+.*?\n\);", text, re.S | re.M)
    if not header:
        sys.exit("module header not found")
    body = []
    for match in re.finditer(r"^\s*output\s+logic\s*((?:\[[^\]]*\]\s*)*)(\w+)", header.group(0), re.M):
        dims, name = match.group(1).strip(), match.group(2)
        width = 1
        for high, low in re.findall(r"\[(\d+):(\d+)\]", dims):
            width *= int(high) - int(low) + 1
        body.append(f"  assign {name} = stream_table_shadow.free[{offset + width - 1}:{offset}];")
        offset += width
    if not body:
        sys.exit("no outputs found")
    return header.group(0) + "\n\n" + "\n".join(body) + "\n\nendmodule\n", offset


def mutate(text, number):
    original, mutated = MUTANTS[number]
    lines = text.split("\n")
    hits = [i for i, line in enumerate(lines) if original in line]
    if len(hits) != 1:
        sys.exit(f"mutant {number}: expected one line with {original!r}, found {len(hits)}")
    # The assigned value or the condition takes the mutation in one stream
    match = (re.match(r"(\s*assign\s+\w+\[s\]\s*=\s*)(.*)(;)\s*$", lines[hits[0]]) or
             re.match(r"(\s*(?:end else )?if \()(.*)(\) begin)\s*$", lines[hits[0]]))
    if not match:
        sys.exit(f"mutant {number}: neither an assignment nor a condition: {lines[hits[0]].strip()}")
    expression = match.group(2)
    lines[hits[0]] = (f"{match.group(1)}(s[1:0] == mutant_stream) ? "
                      f"({expression.replace(original, mutated)}) : ({expression}){match.group(3)}")
    text = "\n".join(lines)

    text, count = re.subn(r"\bmodule stream_table \(", "module stream_table_mutant (", text)
    if count != 1:
        sys.exit("stream_table module header not found")
    text, count = re.subn(r"(input\s+logic\s+rst_n,)",
                          r"\1\n  input  logic [1:0]            mutant_stream,", text, count=1)
    if count != 1:
        sys.exit("stream_table reset port not found")
    return text


def main():
    root = pathlib.Path(sys.argv[1])
    work = pathlib.Path(sys.argv[2])
    work.mkdir(parents=True, exist_ok=True)

    for path in KEPT:
        text = strip_assertions((root / path).read_text())
        (work / pathlib.Path(path).name).write_text(text)
        if path.endswith("stream_table.sv"):
            for number in MUTANTS:
                (work / f"stream_table_mutant_{number}.sv").write_text(mutate(text, number))

    for name, units in (("stubs.sv", STUBBED), ("stubs_links.sv", LINKED)):
        stubs = []
        offset = 0
        for path in units:
            text, offset = stub((root / path).read_text(), offset)
            stubs.append(text)
        (work / name).write_text(f"`define FREE_BITS {offset}\n\n" + "\n".join(stubs) + "\n" + FIXED)

main()
