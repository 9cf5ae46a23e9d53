#!/usr/bin/env bash
# Writes the excerpt of the output arc checks that runs/ keeps for a
# hand-off of release 1.0.1's databases (build/lme_quad, build/lme_top):
#   1. the check lines of the hand-off's own eight models, from its logs;
#   2. release 1.0.1's first lme_top models, written again here by the model
#      writer of commit 4b7883e (one corner a session, as that hand-off did),
#      each checked against the arrivals that the new hand-off measured;
#   3. release 1.0.1's first quad models, which were copies of the flow's
#      views (build/lme_quad/views), checked the same way;
#   4. release 1.1's quad views (build/eco/serpentine/lme_quad/views), which
#      lme_top_eco's sign-off reads, against the arrivals that the 1.1
#      hand-off measured (build/handoff/1.1/work/lme_quad).
# A refused model is an expected result here: the script records each
# check's exit status and fails only when a file is missing or a writer
# session fails.
# Usage, from the checkout's root with build/ in place:
#   runs/excerpts/model_checks.sh WORK_FOLDER > runs/excerpts/FILE
set -euo pipefail
work=$1
root=$(pwd)
handoff=build/handoff
outputs_of() { echo "$handoff/work/$1/$2_outputs.txt"; }
for level in lme_quad lme_top; do
  for view in ${level}_slow ${level}_slow_hold ${level}_typical ${level}_fast; do
    for file in "$handoff/$level/$view.lib" "$handoff/work/$level/$view.log" "$(outputs_of $level $view)"; do
      [ -s "$file" ] || { echo "model_checks: $file is missing or empty" >&2; exit 1; }
    done
  done
  [ -s "$handoff/$level/MANIFEST" ] || { echo "model_checks: $handoff/$level/MANIFEST is missing" >&2; exit 1; }
done

echo "# Written by runs/excerpts/model_checks.sh from $handoff at commit $(git rev-parse --short HEAD)"
for level in lme_quad lme_top; do
  echo "# $(head -n 1 $handoff/$level/MANIFEST | sed 's/^# //')"
done
echo
echo "## 1. The hand-off's models (check lines of the hand-off step)"
for level in lme_quad lme_top; do
  for view in ${level}_slow ${level}_slow_hold ${level}_typical ${level}_fast; do
    lines=$(grep -E '^check_model: ' "$handoff/work/$level/$view.log") \
      || { echo "model_checks: no check line in $handoff/work/$level/$view.log" >&2; exit 1; }
    echo "$lines"
  done
done

# A check's result, with its summary lines only (the per-arc lines are cut)
check() {
  local model=$1 outputs=$2 serves=$3 status=0 text
  text=$(python3 flow/scripts/check_model.py "$model" "$outputs" --serves "$serves" 2>&1) || status=$?
  echo "$text" | sed "s|$work/|WORK/|g" | grep -E '^check_model: (arcs read|.*serves|.*does not serve|.*output arcs)' \
    || { echo "model_checks: no summary line from the check of $model" >&2; exit 1; }
  echo "exit status $status"
}

echo
echo "## 2. lme_top models by the writer of commit 4b7883e, on the same databases"
old=$work/tree
out=$work/models
rm -rf "$old" "$out"
mkdir -p "$old" "$out/work"
git archive 4b7883e | tar -x -C "$old"
ln -sfn "$root/build" "$old/build"
printf 'include Makefile\nprint-env:\n\t$(info $(call route_env,$(LEVEL)) PYTHON=$(PYTHON))\n\t@:\n' > "$old/print.mk"
environment=$(cd "$old" && make -s -f print.mk print-env LEVEL=lme_top)
for role in slow typical fast; do
  (cd "$old" && eval "env $environment HANDOFF_DIR=$out HANDOFF_WORK=$out/work HANDOFF_ROLE=$role \
    openroad -no_init -no_splash -exit flow/handoff_model.tcl" > "$out/work/model_$role.log" 2>&1) \
    || { echo "model_checks: the old writer failed at $role, see $out/work/model_$role.log" >&2; exit 1; }
  [ -s "$out/lme_top_$role.lib" ] || { echo "model_checks: the old writer wrote no lme_top_$role.lib" >&2; exit 1; }
done
for item in slow:lme_top_slow:setup slow:lme_top_slow_hold:hold typical:lme_top_typical:setup fast:lme_top_fast:hold; do
  IFS=: read -r role view serves <<< "$item"
  echo "-- WORK/models/lme_top_$role.lib as the $serves model, against ${view}_outputs.txt"
  check "$out/lme_top_$role.lib" "$(outputs_of lme_top $view)" "$serves"
done

echo
echo "## 3. lme_quad models of the first hand-off: the flow's views"
for item in slow:lme_quad_slow:setup slow:lme_quad_slow_hold:hold typical:lme_quad_typical:setup fast:lme_quad_fast:hold; do
  IFS=: read -r role view serves <<< "$item"
  echo "-- build/lme_quad/views/lme_quad_$role.lib as the $serves model, against ${view}_outputs.txt"
  check "build/lme_quad/views/lme_quad_$role.lib" "$(outputs_of lme_quad $view)" "$serves"
done

echo
echo "## 4. lme_quad views of release 1.1, against the 1.1 hand-off's arrivals"
for item in slow:lme_quad_slow:setup slow:lme_quad_slow_hold:hold typical:lme_quad_typical:setup fast:lme_quad_fast:hold; do
  IFS=: read -r role view serves <<< "$item"
  model=build/eco/serpentine/lme_quad/views/lme_quad_$role.lib
  arrivals=$handoff/1.1/work/lme_quad/${view}_outputs.txt
  for file in "$model" "$arrivals"; do
    [ -s "$file" ] || { echo "model_checks: $file is missing or empty" >&2; exit 1; }
  done
  echo "-- $model as the $serves model, against $arrivals"
  check "$model" "$arrivals" "$serves"
done
