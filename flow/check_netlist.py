#!/usr/bin/env python3
import argparse
import collections
import re
import sys

SLVT_LIMIT = 0.32

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--stat", help="Yosys stat report with the chip area")
parser.add_argument("--copies", required=True,
                    help="replicated broadcast registers of fme_kes, one per group of elements")
args = parser.parse_args()

cell_line = re.compile(r"^\s*(\w+_ASAP7_75t_(L|R|SL))\s+(\S+)\s*\(")
counts = collections.Counter()
flavours = collections.Counter()
flops = []
with open(args.netlist) as netlist:
    for line in netlist:
        match = cell_line.match(line)
        if not match:
            continue
        cell, flavour, name = match.groups()
        counts[cell] += 1
        flavours[flavour] += 1
        if cell.startswith(("DFF", "SDF", "ASYNC")):
            flops.append(name.lstrip("\\"))

total = sum(counts.values())
buffers = sum(n for cell, n in counts.items() if cell.startswith(("BUF", "HB")))
ties = sum(n for cell, n in counts.items() if cell.startswith("TIE"))
print(f"cells {total}")
print(f"buffers {buffers}")
print(f"cells without buffers and ties {total - buffers - ties}")
print(f"flops {len(flops)}")
if args.stat:
    with open(args.stat) as stat:
        text = stat.read()
    chip = re.findall(r"Chip area for (?:top )?module .*?:\s*([\d.]+)", text)
    macros = sum(float(area) for _, area in re.findall(r"^\s*(\d+)\s+([\d.E+]+)\s+fake\w+$", text, re.M))
    if chip:
        print(f"cell area {float(chip[-1]) - macros:.1f} um2 (without SRAMs)")
for flavour in ("L", "R", "SL"):
    print(f"{flavour}VT cells {100.0 * flavours[flavour] / total:.1f}%")

failures = []
if flavours["SL"] > SLVT_LIMIT * total:
    failures.append(f"SLVT share {100.0 * flavours['SL'] / total:.1f}% is over 32%")

# Every group of processing elements keeps its own copy of each broadcast
# register. Synthesis must not merge them, so each copy must appear in every
# group that the netlist has.
groups = {int(g) for name in flops for g in re.findall(r"^u_kes\.g_group\[(\d+)\]\.", name)}
print(f"solver groups {len(groups)}")
for register in args.copies.split():
    found = collections.defaultdict(int)
    for name in flops:
        match = re.match(r"^u_kes\.g_group\[(\d+)\]\." + re.escape(register) + r"(\[\d+\])?\$", name)
        if match:
            found[int(match.group(1))] += 1
    bits = sorted(set(found.values()))
    print(f"{register}: {len(found)} copies of {bits} bits")
    if len(found) < 2 or set(found) != groups:
        failures.append(f"{register} has copies in groups {sorted(found)}, the solver has {sorted(groups)}")

for failure in failures:
    print(f"FAIL {failure}")
sys.exit(1 if failures else 0)
