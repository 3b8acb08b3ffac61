#!/usr/bin/env python3
import argparse
import re
import sys

import odb

# product leakage limits, as shares of the logic cells
SLVT_MAX_PCT = 32.0
RVT_MIN_PCT = 30.0

# physical-only cells that carry no logic
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--report", help="a copy of the result lines, kept as a hand-off view")
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.odb)
block = db.getChip().getBlock()

counts = {"R": 0, "L": 0, "SL": 0}
unknown = []
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or PHYSICAL.match(name):
        continue
    match = FLAVOUR.search(name)
    if match is None:
        unknown.append(name)
        continue
    counts[match.group(1)] += 1

if unknown:
    print(f"vt_mix: FAIL, {len(unknown)} logic cells of no known flavour, first {unknown[0]}")
    sys.exit(1)
total = sum(counts.values())
if total == 0:
    print("vt_mix: FAIL, no logic cells")
    sys.exit(1)

share = {flavour: 100.0 * count / total for flavour, count in counts.items()}
good = share["SL"] <= SLVT_MAX_PCT and share["R"] >= RVT_MIN_PCT
lines = [
    f"vt_mix: {total} logic cells in {arguments.odb}",
    f"vt_mix: SLVT {counts['SL']:6d}  {share['SL']:5.1f}%  (at most {SLVT_MAX_PCT}%)",
    f"vt_mix: LVT  {counts['L']:6d}  {share['L']:5.1f}%",
    f"vt_mix: RVT  {counts['R']:6d}  {share['R']:5.1f}%  (at least {RVT_MIN_PCT}%)",
    f"vt_mix: {'PASS' if good else 'FAIL'}",
]
print("\n".join(lines))
if arguments.report:
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
sys.exit(0 if good else 1)
