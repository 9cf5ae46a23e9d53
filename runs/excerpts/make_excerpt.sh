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
ends=($(grep -n 'slack (' "$setup" | head -2 | cut -d: -f1))
[ ${#ends[@]} -eq 2 ] || { echo "make_excerpt: fewer than two paths in $setup" >&2; exit 1; }
echo "Excerpts of $title."
echo "Written by runs/excerpts/make_excerpt.sh from build/signoff/lme_top/: timing/func/SS/setup.rpt"
echo "(the two worst paths, clock network lines left out), timing/func/SS/max_slew.rpt and the ir logs."
echo
echo "== timing/func/SS/setup.rpt, worst path"
sed -n "1,${ends[0]}p" "$setup" | awk '/^Startpoint/{buf=""} {buf=buf $0 "\n"} END{printf "%s", buf}' | grep -Ev "$clock_lines"
echo
echo "== timing/func/SS/setup.rpt, second path"
sed -n "$((ends[0] + 1)),${ends[1]}p" "$setup" | awk '/^Startpoint/{f=1} f' | grep -Ev "$clock_lines"
echo
echo "== timing/func/SS/max_slew.rpt"
awk 'NR>8' "$folder/timing/func/SS/max_slew.rpt"
echo
for net in VDD VSS; do
  echo "== ir/$net.log"
  grep -E 'voltage|IR drop|Percentage drop' "$folder/ir/$net.log"
done
