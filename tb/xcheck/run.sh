#!/bin/sh
# Four-state check of lme_top under Icarus Verilog
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl="$root/rtl"
work="$root/build/tb/xcheck"

# RTL and run folders; the other arguments go to iverilog (-DSKIP_RESET, -DFORCE_X_AFTER_START)
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl=$2; shift 2 ;;
    --out) work=$2; shift 2 ;;
    *) break ;;
  esac
done
if [ ! -d "$rtl" ] || ! mkdir -p "$work"; then
  echo "XCHECK FAIL: no RTL folder $rtl or run folder $work"
  exit 1
fi
rtl=$(cd "$rtl" && pwd)
work=$(cd "$work" && pwd)
cd "$root" || exit 1

if ! iverilog -g2012 -o "$work/lme_xcheck.vvp" -s lme_xcheck_tb "$@" \
    "$rtl"/*.sv tb/models/*.v tb/xcheck/lme_xcheck_tb.sv > "$work/compile.log" 2>&1; then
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
