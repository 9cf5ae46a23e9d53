#!/usr/bin/env bash
# Scan shift through every chain of a level's stitched final netlist
#
# Usage: checks/scan_shift.sh [LEVEL ...] [--netlist FILE] [--chains FILE]
#
# With no level both are run. --netlist and --chains replace the level's own
# 6_final.v and scan_chains.txt, for one level only.
#
# Cells are simulated from the kit's Liberty functions, read by Yosys, with
# the project's models of the clock gate and the SRAMs. lme_top is simulated
# with the quads' netlist, so its chains 0 to 39 run through the quads.
set -u
cd "$(dirname "$0")/.."

levels=()
own_netlist=""
own_listing=""
while [ $# -gt 0 ]; do
    case $1 in
        --netlist) own_netlist=$2; shift 2 ;;
        --chains) own_listing=$2; shift 2 ;;
        *) levels+=("$1"); shift ;;
    esac
done
[ ${#levels[@]} -eq 0 ] && levels=(lme_quad lme_top)
work=build/checks/scan
kit_libs=${FLOW_HOME:-}/platforms/asap7/lib/NLDM
failures=0

fail() {
    echo "FAIL $1"
    failures=$((failures + 1))
}

finish() {
    if [ "$failures" -eq 0 ]; then
        echo "CHECK PASS"
        exit 0
    fi
    echo "CHECK FAIL"
    exit 1
}

for tool in yosys iverilog vvp timeout; do
    command -v "$tool" >/dev/null || fail "setup: $tool is not on PATH"
done
[ -d "$kit_libs" ] || fail "setup: no kit Liberty in $kit_libs, FLOW_HOME is unset or wrong"
[ "$failures" -eq 0 ] || finish
mkdir -p "$work"

# Cell models
# The clock gate's function is a statetable, which read_liberty leaves out,
# so that module is dropped here and tb/models supplies it.
liberty=()
for vt in LVT SLVT RVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        liberty+=("$(ls "$kit_libs"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* | head -n 1)")
    done
done
read_cells=""
for file in "${liberty[@]}"; do
    if [[ $file == *.gz ]]; then
        gunzip -c "$file" > "$work/$(basename "${file%.gz}")"
        file=$work/$(basename "${file%.gz}")
    fi
    read_cells+="read_liberty -ignore_miss_func -ignore_miss_dir $file; "
done
if ! yosys -q -l "$work/cells.log" -p "$read_cells delete ICG*; write_verilog -noattr $work/cells.v" > /dev/null 2>&1; then
    fail "setup: Yosys could not model the cells, log in $work/cells.log"
    finish
fi

# Chain lengths from the stitching listing, checked against its own entries
chain_lengths() {
    awk -v listing="$1" '
        /^chain [0-9]+ [a-z_]+ [0-9]+$/ { if (name != "") close_chain(); name = $2; declared = $4; count = 0; next }
        /^  [^ ]+$/ && name != "" { count++; next }
        { printf "bad line %d of %s: %s\n", NR, listing, $0; bad = 1; exit 1 }
        function close_chain() {
            if (count != declared) { printf "chain %s of %s lists %d flops, its header says %d\n", name, listing, count, declared; bad = 1; exit 1 }
            print name, count
        }
        END { if (bad) exit 1; if (name == "") { printf "%s holds no chain\n", listing; exit 1 } close_chain() }
    ' "$1"
}

for level in "${levels[@]}"; do
    case $level in
        lme_quad) netlists=(build/lme_quad/6_final.v); listings=(build/lme_quad/scan_chains.txt) ;;
        lme_top) netlists=(build/lme_top/6_final.v build/lme_quad/6_final.v)
                 listings=(build/lme_top/scan_chains.txt build/lme_quad/scan_chains.txt) ;;
        *) fail "setup: unknown level $level, expected lme_quad or lme_top"; continue ;;
    esac
    [ -n "$own_netlist" ] && netlists[0]=$own_netlist
    [ -n "$own_listing" ] && listings[0]=$own_listing
    missing=()
    for file in "${netlists[@]}" "${listings[@]}"; do
        [ -f "$file" ] || missing+=("$file")
    done
    if [ ${#missing[@]} -gt 0 ]; then
        fail "$level: missing ${missing[*]}, the level is not built yet"
        continue
    fi
    run=$work/$level
    mkdir -p "$run"

    # Lengths by scan_in bit; at the top, quad q's chain k is bit 10q + k
    if ! own=$(chain_lengths "${listings[0]}"); then
        fail "$level chain listing: $own"
        continue
    fi
    chains=$(grep -Eo 'input \[[0-9]+:0\] scan_in;' "${netlists[0]}" | grep -Eo '[0-9]+' | head -n 1)
    if [ -z "$chains" ]; then
        fail "$level: no scan_in bus in ${netlists[0]}"
        continue
    fi
    chains=$((chains + 1))
    declare -A length=()
    while read -r name count; do
        length[$name]=$count
    done <<< "$own"
    if [ "$level" = lme_top ]; then
        if ! quad=$(chain_lengths "${listings[1]}"); then
            fail "$level chain listing: $quad"
            continue
        fi
        while read -r name count; do
            for q in 0 1 2 3; do
                length[$((10 * q + name))]=$count
            done
        done <<< "$quad"
    fi
    : > "$run/lengths.hex"
    incomplete=""
    for ((chain = 0; chain < chains; chain++)); do
        if [ -z "${length[$chain]:-}" ]; then
            incomplete+=" $chain"
            continue
        fi
        printf '%x\n' "${length[$chain]}" >> "$run/lengths.hex"
    done
    unset length
    if [ -n "$incomplete" ] || [ ${#own} -eq 0 ]; then
        fail "$level: no listed chain for scan_in bits$incomplete"
        continue
    fi

    # Physical cells have no function and no ports
    grep -Eo '^ *(FILLER|DECAP|TAPCELL)[A-Za-z0-9_]+ ' "${netlists[@]}" | awk '{print $NF}' | sort -u \
        | awk '{print "module " $1 "();\nendmodule"}' > "$run/physical.v"

    started=$SECONDS
    if ! iverilog -g2012 -o "$run/bench.vvp" -DDUT="$level" -DCHAINS="$chains" -DLENGTHS="\"$run/lengths.hex\"" \
        tb/scan/scan_shift_tb.sv "${netlists[@]}" "$work/cells.v" "$run/physical.v" \
        tb/models/ICGx2_ASAP7_75t_R.v tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v \
        > "$run/compile.log" 2>&1; then
        fail "$level: the bench does not compile, log in $run/compile.log"
        tail -n 5 "$run/compile.log"
        continue
    fi
    timeout 3600 vvp -n "$run/bench.vvp" > "$run/shift.log" 2>&1
    status=$?
    grep -E '^(PASS|FAIL) chain' "$run/shift.log" | sed "s/^\(PASS\|FAIL\) chain/\1 $level chain/"
    bad=$(grep -c '^FAIL chain' "$run/shift.log")
    if [ $status -ne 0 ] || ! grep -q '^DONE' "$run/shift.log"; then
        fail "$level: the simulation did not finish (status $status), log in $run/shift.log"
    elif [ "$(grep -c '^PASS chain' "$run/shift.log")" -ne "$chains" ] || [ "$bad" -ne 0 ]; then
        fail "$level: $bad of $chains chains do not shift, $((SECONDS - started)) s"
    else
        echo "PASS $level: $chains chains shift, $((SECONDS - started)) s"
    fi
done

finish
