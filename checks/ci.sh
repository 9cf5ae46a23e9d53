#!/usr/bin/env bash
# Landing checks: every step runs, the summary line counts them
set -u
cd "$(dirname "$0")/.."

threads=${NUM_THREADS:-8}
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failed_steps=()

step() {
    local name=$1
    shift
    local started=$SECONDS
    echo "=== $name"
    if "$@" >"$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "pass $name ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failed_steps+=("$name")
        echo "FAIL $name ($((SECONDS - started)) s), last lines of $log_dir/$name.log:"
        tail -n 30 "$log_dir/$name.log"
    fi
}

# tools
step tools bash checks/tools.sh

# reference model
step model_tests python3 -m unittest discover -s tests/model -t .
step workload_case python3 tests/cases/gen_workload.py --check

# hand-off timing model: the shifter sets and shifts arcs and refuses a max tree arc below the min
step model_tree python3 tests/cases/model_tree.py

# hand-off timing model: output arcs against the arrivals they stand for
step model_outputs python3 tests/cases/model_outputs.py

# one-line RTL faults that the top-level bench must catch, and the harmless
# change that the script must refuse as not caught (both built side by side)
step rtl_faults bash -c 'mkdir -p build/tests
    python3 tests/cases/rtl_faults.py build/tests/rtl_faults > build/tests/rtl_faults.log 2>&1 & faults=$!
    python3 tests/cases/rtl_faults.py --harmless build/tests/rtl_faults_harmless > build/tests/rtl_faults_harmless.log 2>&1 & harmless=$!
    wait $faults; faults_status=$?; wait $harmless; harmless_status=$?
    cat build/tests/rtl_faults.log build/tests/rtl_faults_harmless.log
    [ $faults_status -eq 0 ] || exit 1
    if [ $harmless_status -eq 0 ]; then echo "the harmless change passed the fault script"; exit 1; fi
    grep -q "passed on the faulty RTL" build/tests/rtl_faults_harmless.log || { echo "the harmless change failed for another reason"; exit 1; }
    echo "the harmless change is refused as not caught"'

# lock, design and bench at both levels, then mutants
for level in lme_top lme_quad; do
    step "function_$level" bash -c "signoff run signoff/$level.toml -j $threads --only lock,design,bench,coverage,mutants --out build/ci/signoff_$level | tee build/ci/signoff_$level.txt; tail -n 1 build/ci/signoff_$level.txt | grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS)'"
done

# four-state simulation: both resets, then one measurement on lane 5
step xcheck bash tb/xcheck/run.sh
step xcheck_bad_inputs bash -c 'mkdir -p build/tb; for flag in SKIP_RESET FORCE_X_AFTER_START; do
    log=build/tb/xcheck_$flag.log
    if bash tb/xcheck/run.sh --out build/tb/xcheck_$flag -D$flag > $log 2>&1; then echo "-D$flag passed"; exit 1; fi
    grep -q "unknown in [0-9]* samples" $log || { echo "-D$flag failed without an unknown sample"; exit 1; }
    echo "-D$flag fails on unknown control outputs"; done'

# flow through global placement of the main partition
step place_quad make ci-place NUM_THREADS=$threads
step floorplan_quad python3 checks/floorplan_check.py lme_quad build/lme_quad/3_place.odb
step synth_top make synth LEVEL=lme_top NUM_THREADS=$threads

# constraints and taps at both levels
step early_quad bash -c "signoff run signoff/lme_quad.toml -j $threads --early build/lme_quad/3_place.odb --out build/ci/early_lme_quad | tee build/ci/early_lme_quad.txt; tail -n 1 build/ci/early_lme_quad.txt | grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS)'"
step early_top bash -c "signoff run signoff/lme_top.toml -j $threads --early build/lme_top/synth/lme_top.synth.v --out build/ci/early_lme_top | tee build/ci/early_lme_top.txt; tail -n 1 build/ci/early_lme_top.txt | grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS)'"

echo
for name in "${failed_steps[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
