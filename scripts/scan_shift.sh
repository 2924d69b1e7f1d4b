#!/usr/bin/env bash
# Scan shift simulation through every chain of a level: scripts/scan_shift.sh LEVEL [DATABASE.odb | NETLIST.v]
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "scan_shift: FAIL $*"
    exit 1
}

level=${1:-}
case "$level" in
    epc_tile | leveret_epc) ;;
    *) fail "usage: scripts/scan_shift.sh epc_tile|leveret_epc [DATABASE.odb | NETLIST.v]" ;;
esac

# The routed netlist, else the latest database. A netlist given on the command line gets a
# folder of its own, so that a trial never replaces a level's chains.
source=${2:-}
name=$level
if [ -z "$source" ]; then
    for candidate in build/$level/final.v build/$level/final.odb build/$level/2_place.odb; do
        if [ -f "$candidate" ]; then
            source=$candidate
            break
        fi
    done
    [ -n "$source" ] || fail "no netlist or database of $level"
    [ "$source" = "build/$level/final.v" ] || echo "scan_shift: $level is not routed, so the chains of $source are shifted"
elif [[ "$source" == *.v ]]; then
    name=$(basename "$source" .v)
fi
[ -f "$source" ] || fail "$source not found"
start=$SECONDS

# Tools and kit cell models
for tool in openroad python3 iverilog vvp; do
    command -v $tool >/dev/null || fail "$tool not found"
done
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cells=$(ls "$models"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v 2>/dev/null)
[ "$(echo "$cells" | wc -w)" -eq 5 ] || fail "ASAP7 cell models missing in $models"
cells="$cells $models/empty.v"

out=build/checks/scan/$name
rm -rf "$out"
mkdir -p "$out"

# Netlist, written from a copy of the database
if [[ "$source" == *.odb ]]; then
    cp "$source" "$out/$level.odb" || fail "cannot copy $source"
    echo "read_db $out/$level.odb
write_verilog $out/$level.v" >"$out/write.tcl"
    openroad -exit -no_init -no_splash -threads 1 "$out/write.tcl" >"$out/write.log" 2>&1 ||
        fail "netlist not written, see $out/write.log"
    rm "$out/$level.odb"
    netlist=$out/$level.v
else
    netlist=$source
fi

# The top's tiles are chain models with the lengths that the tile's own run traced
extra=()
if [ "$level" = leveret_epc ]; then
    tile_chains=build/checks/scan/epc_tile/chains.json
    [ -f build/checks/scan/epc_tile/PASS ] || fail "no passing tile run, run scripts/scan_shift.sh epc_tile first"
    extra=(--tile-chains "$tile_chains")
    cells="$cells tb/fakeram_256x64.sv"
fi

# Chain trace and bench
# shellcheck disable=SC2086
python3 scripts/scan_shift.py --netlist "$netlist" --models $cells --out "$out" "${extra[@]}" |
    tee "$out/trace.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "chain trace of $netlist, see $out/trace.log"
chains=$(grep -c '^chain ' "$out/trace.log")
lengths=$(grep '^chain ' "$out/trace.log" | awk '{print $3}' | paste -sd, -)

# Build
# shellcheck disable=SC2086
if ! iverilog -g2012 -s scan_shift_tb -o "$out/scan_shift.vvp" "$out/scan_shift_tb.sv" "$out/netlist_sim.v" \
        ${extra:+"$out/epc_tile_chains.v"} $cells >"$out/build.log" 2>&1; then
    grep -E 'error|I give up' "$out/build.log" | head -n 20
    fail "build, see $out/build.log"
fi

# Shift
limit=$([ "$level" = epc_tile ] && echo 1200 || echo 3000)
timeout "$limit" vvp -n "$out/scan_shift.vvp" >"$out/run.log" 2>&1
status=$?
grep -E '^(mismatch|SCAN)' "$out/run.log" | head -n 25
[ "$status" -eq 124 ] && fail "time-out after $limit s"
[ "$status" -eq 0 ] || fail "vvp exited with $status"
grep -q '^SCAN END' "$out/run.log" || fail "the bench did not reach its end"
read -r checked mismatches < <(sed -n 's/^SCAN checked \([0-9]*\) bits, \([0-9]*\) mismatches$/\1 \2/p' "$out/run.log")
[ -n "${checked:-}" ] || fail "no SCAN summary in $out/run.log"
figures="$level $chains chains of $lengths flops, from $source, $checked bits checked, $mismatches mismatches, $((SECONDS - start)) s"
[ "$mismatches" -eq 0 ] || fail "$figures"
[ "$checked" -gt 0 ] || fail "$figures"

touch "$out/PASS"
echo "scan_shift: PASS $figures"
