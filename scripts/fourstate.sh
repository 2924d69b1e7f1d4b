#!/usr/bin/env bash
# Four-state reset simulation of leveret_epc in Icarus
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "fourstate: FAIL $*"
    exit 1
}

out=build/fourstate
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

# Tools and kit cell models
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || fail "no ASAP7 cell models at $cells"

# Build
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') ||
    fail "cannot read the file list from design.json"
if ! iverilog -g2012 -s fourstate_tb -o "$out/fourstate.vvp" \
        tb/fourstate_tb.sv tb/fakeram_256x64.sv $rtl "$cells" >"$out/build.log" 2>&1; then
    grep -E 'error|I give up' "$out/build.log" | grep -v 'cannot be synthesized' | head -n 20
    fail "build, see $out/build.log"
fi

# Run. Failed RTL assertions print ERROR lines and do not stop the run.
limit=150
timeout "$limit" vvp -n "$out/fourstate.vvp" >"$out/run.log" 2>&1
status=$?
grep -E '^(unknown|mismatch|ERROR|FOURSTATE)' "$out/run.log" | head -n 30
[ "$status" -eq 124 ] && fail "time-out after $limit s"
[ "$status" -eq 0 ] || fail "vvp exited with $status"
grep -q '^FOURSTATE FAIL' "$out/run.log" && fail "$(grep -m1 '^FOURSTATE FAIL' "$out/run.log" | cut -d' ' -f3-)"
grep -q '^ERROR' "$out/run.log" && fail "$(grep -c '^ERROR' "$out/run.log") ERROR lines in $out/run.log"
grep -q '^FOURSTATE END' "$out/run.log" || fail "the bench did not reach its end"

echo "fourstate: PASS in $((SECONDS - start)) s"
