#!/usr/bin/env bash
# Each probe must fail with its own assertion on a patched copy of rtl/
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/probe_bad
[ "${1:-}" = --out ] && out=$2
rm -rf "$out"
mkdir -p "$out"

# Case, level, and the assertion that must stop the probe run
cases=(
    "probe_readnet_delay leveret_epc leveret_epc_tb.probes.* took [0-9]+ cycles from bank address to window input register, at most 5"
    "probe_plane_write_delay epc_tile epc_tile_tb.probes.* before the write of iteration [0-9]+ has landed"
    "probe_ring_live_async leveret_epc_spread leveret_epc_tb.spread.* ring reset points gave the clk side an entry mixed from two configurations"
    "probe_ring_reset_data leveret_epc_spread leveret_epc_tb.spread.* sweep points gave the mixed view of a spread in the ring an entry mixed from two configurations"
)

status=0
for entry in "${cases[@]}"; do
    read -r name level expected <<<"$entry"
    copy=$out/$name

    mkdir -p "$copy"
    cp -r rtl "$copy/rtl"
    if ! patch -d "$copy" -p1 --no-backup-if-mismatch <"tests/cases/$name.patch" >"$copy/patch.log" 2>&1; then
        echo "probe_bad: FAIL $name: the patch does not apply, see $copy/patch.log"
        status=1
        continue
    fi

    bash scripts/probes.sh --rtl "$copy/rtl" --out "$copy" "$level" >"$copy/probes.log" 2>&1
    run_status=$?
    line=$(grep -h -m 1 -E "^(\[[0-9]+\] )?%Error: .*_probes\.sv:[0-9]+: Assertion failed in $expected" "$copy/$level"/run.test=*.log 2>/dev/null | head -n 1)
    if [ $run_status -ne 0 ] && [ -n "$line" ]; then
        echo "probe_bad: $name fails as it should: $line"
    else
        echo "probe_bad: FAIL $name: the probe run did not stop at its assertion (exit status $run_status), see $copy/probes.log"
        status=1
    fi
done

[ $status -eq 0 ] && echo "probe_bad: PASS"
exit $status
