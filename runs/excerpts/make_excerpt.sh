#!/usr/bin/env bash
# Writes the short excerpt of a sign-off run of lme_top that runs/ keeps:
# the two worst setup paths at SS (clock network lines left out), the data
# slew list at SS and the IR drop summaries.
# Usage: make_excerpt.sh SIGNOFF_FOLDER TITLE > FILE
set -euo pipefail
folder=$1
title=$2
setup=$folder/timing/func/SS/setup.rpt
for file in "$setup" "$folder/timing/func/SS/max_slew.rpt" "$folder/ir/VDD.log" "$folder/ir/VSS.log"; do
  [ -s "$file" ] || { echo "make_excerpt: $file is missing or empty" >&2; exit 1; }
done
clock_lines='clock_split|clock_delay|clkbuf_|delaybuf_|_core_clk_branch|_core_clk_buffer'
# The two paths of least slack, in report order of slack: the report lists
# its path groups one after another, so the first paths are not the worst
paths=$(python3 - "$setup" "$clock_lines" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
blocks = [b for b in re.split(r"(?m)^(?=Startpoint:)", text) if b.startswith("Startpoint:")]
scored = []
for block in blocks:
    found = re.search(r"(-?\d+\.\d+)\s+slack \(", block)
    if found is None:
        sys.exit("make_excerpt: a path without a slack line")
    scored.append((float(found.group(1)), block))
if len(scored) < 2:
    sys.exit("make_excerpt: fewer than two paths")
scored.sort(key=lambda item: item[0])
clock = re.compile(sys.argv[2])
for rank, (slack, block) in enumerate(scored[:2]):
    print("== timing/func/SS/setup.rpt, %s path (slack %.4f ns)" % ("worst" if rank == 0 else "second", slack))
    print("\n".join(line for line in block.rstrip().split("\n") if not clock.search(line)))
    print()
PY
)
echo "Excerpts of $title."
echo "Written by runs/excerpts/make_excerpt.sh from build/signoff/lme_top/: timing/func/SS/setup.rpt"
echo "(the two paths of least slack, clock network lines left out), timing/func/SS/max_slew.rpt and the ir logs."
echo
echo "$paths"
echo
echo "== timing/func/SS/max_slew.rpt"
awk 'NR>8' "$folder/timing/func/SS/max_slew.rpt"
echo
for net in VDD VSS; do
  echo "== ir/$net.log"
  grep -E 'voltage|IR drop|Percentage drop' "$folder/ir/$net.log"
done
