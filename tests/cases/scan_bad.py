"""Broken copies of a level's stitched netlist and chain listing.

Usage: python3 scan_bad.py NETLIST.v CHAINS.txt OUTPUT_DIR

Chain 5 loses its scan_in (the first flop's SI is tied low), and chain 3 is
listed one flop short, header included, so that the listing still reads.
checks/scan_shift.sh must fail on both chains and pass the other eight.
"""
import os
import re
import sys

netlist, listing, output = sys.argv[1:4]
os.makedirs(output, exist_ok=True)

with open(netlist) as source:
    text = source.read()
text, cuts = re.subn(r"\.SI\(scan_in\[5\]\)", ".SI(1'b0)", text)
if cuts != 1:
    sys.exit(f"scan_bad: {cuts} SI pins on scan_in[5], expected exactly one")
with open(os.path.join(output, "6_final.v"), "w") as target:
    target.write(text)

lines = open(listing).read().splitlines()
header = next(index for index, line in enumerate(lines) if line.startswith("chain 3 "))
name, number, clock, length = lines[header].split()
lines[header] = f"{name} {number} {clock} {int(length) - 1}"
del lines[header + 1 + int(length) // 2]
with open(os.path.join(output, "scan_chains.txt"), "w") as target:
    target.write("\n".join(lines) + "\n")
print(f"scan_bad: chain 5 cut at scan_in and chain 3 one flop short in {output}")
