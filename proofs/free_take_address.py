#!/usr/bin/env python3
# ============================================================================
# free_take_address.py  slice copies with a free allocation address
# ============================================================================

"""Fills the work folder of take_address.ys: the slice's data path units
narrowed to two data bits, rru_slice, rru_slice_free, whose units read a
free address while take_valid is low, rru_slice_always, whose units read
it in every cycle, a clock gate that passes the clock, and the nets that
the proof leaves unmatched."""

import pathlib
import re
import sys

# Each edit must match exactly one place in the slice.
HEADER = ("module rru_slice #(", "module {name} #(")
PORT = ("  input  logic [51:0]           alloc_addr,\n",
        "  input  logic [51:0]           alloc_addr,\n"
        "  input  logic [51:0]           free_address,\n")
DECLARATION = ("  logic [51:0]       take_addr;\n",
               "  logic [51:0]       take_addr;\n"
               "  logic [51:0]       take_held;\n"
               "\n"
               "  assign take_addr = {value};\n")
CONNECTION = (".take_addr      (take_addr),", ".take_addr      (take_held),")

VALUES = {
    "rru_slice_free": "take_valid ? take_held : free_address",
    "rru_slice_always": "free_address",
}

# Every data bit takes the same path from in_data through the queue and the
# banks to ret_data, under selects that read no data, except that the chunk
# swap exchanges the two halves. One bit of each half stands for all of them.
DATA_PATH = ["rtl/slice/rru_slice.sv", "rtl/slice/slice_ingress.sv", "rtl/slice/sector_queue.sv",
             "rtl/slice/bank_control.sv", "rtl/slice/return_buffer.sv", "rtl/common/data_bank.sv",
             "rtl/sram_models/fakeram7_64x256.sv"]
NARROW = [("[255:0]", "[1:0]"), ("{256{", "{2{"), ("[127:0]", "[0:0]"), ("[255:128]", "[1:1]")]

# Nets that carry the address into the stream table and the tag RAMs, which
# differ between the copies while no allocation is taken. They are left out
# of the matching, so that each copy's units read their own value.
UNMATCHED = ["take_addr", "u_streams.alloc_addr", "u_streams.alloc_entry", "u_streams.tag_write_data",
             "tag_write_data", "u_tag_a.wdata", "u_tag_b.wdata", "u_tag_a.u_ram.wdata_in",
             "u_tag_b.u_ram.wdata_in"]

# The RAM models look at their own enables, so the clock gates can pass the
# clock and the proof sees one clock.
CLOCK_GATE = """module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gclk
);

  assign gclk = clk;

endmodule
"""


def edit(text, edit_pair, **fields):
    original, changed = edit_pair
    if text.count(original) != 1:
        sys.exit(f"expected one place with {original.strip()!r}, found {text.count(original)}")
    return text.replace(original, changed.format(**fields))


def narrow(text):
    for original, changed in NARROW:
        text = text.replace(original, changed)
    if "255" in text or re.search(r"\b256\b", text):
        sys.exit("data width left over")
    return text


def main():
    root = pathlib.Path(sys.argv[1])
    work = pathlib.Path(sys.argv[2])
    work.mkdir(parents=True, exist_ok=True)

    for path in DATA_PATH:
        text = narrow((root / path).read_text())
        (work / pathlib.Path(path).name).write_text(text)

    slice_text = (work / "rru_slice.sv").read_text()
    for name, value in VALUES.items():
        text = edit(slice_text, HEADER, name=name)
        text = edit(text, PORT)
        text = edit(text, DECLARATION, value=value)
        text = edit(text, CONNECTION)
        (work / f"{name}.sv").write_text(text)

    (work / "clock_gate.sv").write_text(CLOCK_GATE)
    (work / "unmatched.txt").write_text("\n".join(UNMATCHED) + "\n")

main()
