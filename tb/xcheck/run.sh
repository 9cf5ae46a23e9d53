#!/bin/sh
# Four-state reset check of lme_top under Icarus Verilog.
# Extra arguments go to iverilog (for example -DSKIP_RESET).
root=$(cd "$(dirname "$0")/../.." && pwd)
work="$root/build/tb/xcheck"
mkdir -p "$work"
cd "$root" || exit 1

if ! iverilog -g2012 -o "$work/lme_xcheck.vvp" -s lme_xcheck_tb "$@" \
    rtl/*.sv tb/models/*.v tb/xcheck/lme_xcheck_tb.sv > "$work/compile.log" 2>&1; then
  cat "$work/compile.log"
  echo "XCHECK FAIL: iverilog could not build the check"
  exit 1
fi

vvp -n "$work/lme_xcheck.vvp" > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"
if [ "$status" -ne 0 ] || ! tail -n 3 "$work/run.log" | grep -q "^XCHECK PASS"; then
  echo "XCHECK FAIL: see $work/run.log"
  exit 1
fi
exit 0
