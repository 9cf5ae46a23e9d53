"""Usage: split_sinks.py RELEASE.odb ECO.odb OUT

Write the clock sinks that the ECO's repair round moved onto split leaf buffers, as [frozen] except patterns.
They go to a file of their own, because OpenROAD prints its warnings on stdout.

Each bracket of a name, escaped or not, becomes '*', which the except patterns match
against the escaped database names. stall_count*1* thus also allows stall_count[10] to
[19], which the check then finds unchanged.
"""
import re
import sys

import odb



def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


# The release has split leaves of its own, which stay as they are
release = load(sys.argv[1])
block = load(sys.argv[2])
new_flops = ("u_seq.reverse", "u_seq.column_end", "u_seq.phase_increment")

names = []
for net in block.getNets():
    if net.getSigType() != "CLOCK" or not net.getName().endswith("_split") or release.findNet(net.getName()):
        continue
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isOutputSignal() or any(part in inst.getName() for part in new_flops):
            continue
        names.append(re.sub(r"\\?[\[\]]", "*", inst.getName()))
with open(sys.argv[3], "w") as listing:
    for name in sorted(names):
        listing.write(f'  "{name}",\n')
print(f"{len(names)} sinks written to {sys.argv[3]}")
