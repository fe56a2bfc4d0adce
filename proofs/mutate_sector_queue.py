#!/usr/bin/env python3
# ============================================================================
# mutate_sector_queue.py  sector queue and its mutated copy for SBY
# ============================================================================

"""Fills the work folder of sector_queue_pairs.sby: the sector queue and
its bank map without their concurrent assertions, and sector_queue_mutant,
whose second pick ignores older[OLDER][YOUNGER] for the pair that its two
parameters name. Both queues carry one data bit in place of 256."""

import pathlib
import re
import sys

# The term of the second pick that the mutant drops for one pair
SECOND_TERM = "if (j != i && ready[j] && !first[j] && older[j][i]) begin"
MUTATED_TERM = "if (j != i && ready[j] && !first[j] && older[j][i] && !(j == OLDER && i == YOUNGER)) begin"


def strip_assertions(text):
    lines = [line for line in text.split("\n") if not re.match(r"\s*assert property", line)]
    return "\n".join(lines)


# Every data bit takes the same path from in_data through the lane store to
# leave_data under the pick's selects, and no select reads data, so one bit
# stands for all of them.
def narrow(text):
    text, count = re.subn(r"\[255:0\]", "[0:0]", text)
    text, repeats = re.subn(r"\{256\{", "{1{", text)
    if count == 0 or repeats == 0:
        sys.exit("data width not found")
    if "255" in text or "256" in text:
        sys.exit("data width left over")
    return text


def mutate(text):
    if text.count(SECOND_TERM) != 1:
        sys.exit(f"expected one line with {SECOND_TERM!r}, found {text.count(SECOND_TERM)}")
    text = text.replace(SECOND_TERM, MUTATED_TERM)

    text, count = re.subn(r"\bmodule sector_queue \(",
                          "module sector_queue_mutant #(\n"
                          "  parameter int OLDER   = 0,\n"
                          "  parameter int YOUNGER = 0\n"
                          ") (", text)
    if count != 1:
        sys.exit("sector_queue module header not found")
    return text


def main():
    root = pathlib.Path(sys.argv[1])
    work = pathlib.Path(sys.argv[2])
    work.mkdir(parents=True, exist_ok=True)

    text = narrow(strip_assertions((root / "rtl/slice/sector_queue.sv").read_text()))
    (work / "sector_queue.sv").write_text(text)
    (work / "sector_queue_mutant.sv").write_text(mutate(text))
    (work / "bank_map.sv").write_text((root / "rtl/slice/bank_map.sv").read_text())

main()
