#!/usr/bin/env bash
# Probe runs: each level's sign-off testbench with its probe file bound in, in Verilator
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "probes: FAIL $*"
    exit 1
}

# --rtl takes a patched copy of rtl/ (scripts/probe_bad.sh)
rtl_dir=rtl
out=build/probes
levels=()
while [ $# -gt 0 ]; do
    case $1 in
        --rtl) rtl_dir=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        leveret_epc|leveret_epc_spread|epc_tile) levels+=("$1"); shift ;;
        *) fail "unknown argument $1 (use --rtl DIR, --out DIR, leveret_epc, leveret_epc_spread, epc_tile)" ;;
    esac
done
[ ${#levels[@]} -gt 0 ] || levels=(epc_tile leveret_epc leveret_epc_spread)
start=$SECONDS

command -v verilator >/dev/null || fail "verilator not found"
[ -d "$rtl_dir" ] || fail "no RTL folder $rtl_dir"
mkdir -p "$out"

# Summary lines and their bounds. The latency bound is the specification's five cycles from bank
# address to tile window. An ordering margin of 0 would mean a plane read on the edge of its write.
# The update and fetch sweeps must each see both outcomes, the refetch sweep must release the clk
# side on both sides of the ring's clear, and no point may give a mixed entry. The ring sweep must
# cross the update edge in steps of at most 0.1 ns and see both outcomes on u_config and in the
# mixed view.
check_summary() {
    local level=$1 log=$2 line
    if [ "$level" = leveret_epc_spread ]; then
        line=$(grep -E '^ring reset spread: update sweep [0-9]+ points \([0-9]+ kept the old entry, [0-9]+ took the update, [0-9]+ neither\), fetch sweep [0-9]+ points \([0-9]+ took the hold register, [0-9]+ the defaults, [0-9]+ neither\), refetch sweep [0-9]+ points \([0-9]+ took the acknowledged update, [0-9]+ the defaults, [0-9]+ neither\), [0-9]+ points with a mixed entry' "$log" | tail -n 1)
        [ -n "$line" ] || { echo "no ring reset spread line"; return 1; }
        echo "$line"
        awk '{ gsub(/[(),]/, " "); if ($8 == 0 || $13 == 0 || $17 != 0 || $23 == 0 || $28 == 0 || $31 != 0 || $45 != 0 || $47 != 0) exit 1 }' <<<"$line" ||
            { echo "an update or fetch sweep without both outcomes, or a mixed entry"; return 1; }
        line=$(grep -E '^ring reset spread: refetch sweep released the clk side [0-9]+ times before the ring cleared its hold register and [0-9]+ times after' "$log" | tail -n 1)
        [ -n "$line" ] || { echo "no refetch release line"; return 1; }
        echo "$line"
        awk '{ if ($10 == 0 || $20 == 0) exit 1 }' <<<"$line" ||
            { echo "the refetch sweep did not release the clk side on both sides of the clear"; return 1; }
        line=$(grep -E '^ring reset spread: ring sweep [0-9]+ points from -?[0-9.]+ to -?[0-9.]+ ns of the update edge, largest step [0-9.]+ ns \(u_config: [0-9]+ kept the old entry, [0-9]+ took the update, [0-9]+ neither; mixed view: [0-9]+ kept the old entry, [0-9]+ took the update, [0-9]+ neither\), [0-9]+ points of all sweeps with a mixed entry in the mixed view' "$log" | tail -n 1)
        [ -n "$line" ] || { echo "no ring sweep line"; return 1; }
        echo "$line"
        awk '{ gsub(/[(),;:]/, " "); if ($6 < 2 || $9 >= 0 || $11 <= 0 || $19 > 0.1001 || $22 == 0 || $27 == 0 || $31 != 0 || $35 == 0 || $40 == 0 || $44 != 0 || $46 != 0) exit 1 }' <<<"$line" ||
            { echo "the ring sweep did not cross the update edge in steps of at most 0.1 ns with both outcomes, or gave a mixed entry"; return 1; }
    elif [ "$level" = leveret_epc ]; then
        line=$(grep -E '^bank-to-window latency: max [0-9]+ cycles, typical [0-9]+, over [0-9]+ words' "$log" | tail -n 1)
        [ -n "$line" ] || { echo "no bank-to-window latency line"; return 1; }
        echo "$line"
        awk '{ if ($4 + 0 > 5 || $9 + 0 == 0) exit 1 }' <<<"$line" ||
            { echo "latency above 5 cycles or no words timed"; return 1; }
    else
        line=$(grep -E '^iteration ordering: smallest margin [0-9]+ cycles in the dose plane and [0-9]+ in the intensity plane over [0-9]+ plane reads' "$log" | tail -n 1)
        [ -n "$line" ] || { echo "no iteration ordering line"; return 1; }
        echo "$line"
        awk '{ if ($5 + 0 < 1 || $12 + 0 < 1 || $18 + 0 == 0) exit 1 }' <<<"$line" ||
            { echo "a margin below 1 cycle or no plane reads"; return 1; }
    fi
}

status=0
for level in "${levels[@]}"; do
    if [ "$level" = leveret_epc ]; then
        config=design.json
        models=(tb/kit_cell_models.sv tb/fakeram_256x64.sv)
        probe=tb/leveret_epc_probes.sv
        # The workload run, and the W = 8 run, which loses the most reads to bank conflicts
        tests=(workload w8)
    elif [ "$level" = leveret_epc_spread ]; then
        config=design.json
        models=(tb/kit_cell_models.sv tb/fakeram_256x64.sv)
        probe=tb/leveret_epc_spread_probes.sv
        tests=(spread)
    else
        config=designs/epc_tile.json
        models=(tb/kit_cell_models.sv)
        probe=tb/epc_tile_probes.sv
        tests=(stream)
    fi

    # Sources from the sign-off configuration, with rtl/ swapped for --rtl
    sources=$(python3 - "$config" "$rtl_dir" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
rtl = sys.argv[2].rstrip("/")
files = [rtl + f[3:] if f.startswith("rtl/") else f for f in design["files"]]
print(design["bench"]["top"], design["clocks"][0]["period_ns"], " ".join(files + design["bench"]["files"]))
EOF
    ) || fail "cannot read $config"
    read -r top period files <<<"$sources"

    # Build
    level_out=$out/$level
    rm -rf "$level_out"
    mkdir -p "$level_out"
    # shellcheck disable=SC2086
    if ! timeout 900 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            --x-initial unique --x-assign unique -j 3 --top-module "$top" --Mdir "$level_out/obj" -o bench \
            "${models[@]}" $files "$probe" >"$level_out/build.log" 2>&1; then
        grep -E '%Error' "$level_out/build.log" | head -n 20
        echo "probes: $level build failed, see $level_out/build.log"
        status=1
        continue
    fi

    # Runs
    for test in "${tests[@]}"; do
        log=$level_out/run.test=$test.log
        timeout 300 "$level_out/obj/bench" +verilator+seed+1 "+test=$test" "+period_ns=$period" >"$log" 2>&1
        run_status=$?
        problem=
        if [ $run_status -eq 124 ]; then
            problem="time-out"
        elif [ $run_status -ne 0 ]; then
            problem="exit status $run_status"
        fi
        if grep -qE '%Error|BENCH FAIL' "$log"; then
            problem=$(grep -m 1 -E '%Error|BENCH FAIL' "$log")
        elif ! grep -q '^BENCH PASS' "$log"; then
            problem=${problem:-"no BENCH PASS line"}
        fi
        if summary=$(check_summary "$level" "$log") && [ -z "$problem" ]; then
            echo "probes: $level test=$test PASS: $summary"
        else
            echo "probes: $level test=$test FAIL: ${problem:-$summary}, see $log"
            status=1
        fi
    done
done

[ $status -eq 0 ] || fail "see the lines above"
echo "probes: PASS in $((SECONDS - start)) s"
