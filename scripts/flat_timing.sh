#!/usr/bin/env bash
# Flat timing of leveret_epc with the tiles as netlists, in both modes: scripts/flat_timing.sh
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "flat_timing: FAIL $*"
    exit 1
}

for tool in openroad sta; do
    command -v $tool >/dev/null || fail "$tool not found"
done
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=build/checks/flat
mkdir -p "$out"
start=$SECONDS

# Routed netlists and SPEF once both levels have them, else netlists written from the placements
if [ -f build/epc_tile/final.v ] && [ -f build/leveret_epc/final.v ]; then
    export TILE_NETLIST=build/epc_tile/final.v TOP_NETLIST=build/leveret_epc/final.v
    export TILE_SPEF=build/epc_tile/reports/final.spef TOP_SPEF=build/leveret_epc/reports/final.spef
else
    echo "flat_timing: no routed netlist of both levels, so the placed netlists are timed without parasitics"
    for level in epc_tile leveret_epc; do
        [ -f "build/$level/2_place.odb" ] || fail "build/$level/2_place.odb not found"
        cp "build/$level/2_place.odb" "$out/$level.odb" || fail "cannot copy build/$level/2_place.odb"
        echo "read_db $out/$level.odb
write_verilog $out/$level.v" >"$out/write_$level.tcl"
        openroad -exit -no_init -no_splash -threads 1 "$out/write_$level.tcl" >"$out/write_$level.log" 2>&1 ||
            fail "$level netlist not written, see $out/write_$level.log"
        rm "$out/$level.odb"
    done
    export TILE_NETLIST=$out/epc_tile.v TOP_NETLIST=$out/leveret_epc.v
fi

# One run per mode
summary=()
failed=0
limit=1800
for mode in func shift; do
    MODE=$mode timeout "$limit" sta -no_init -no_splash -threads 3 -exit scripts/flat_timing.tcl >"$out/$mode.log" 2>&1
    status=$?
    grep '^flat_timing:' "$out/$mode.log"
    [ "$status" -eq 124 ] && fail "$mode: time-out after $limit s"
    if ! grep -q '^flat_timing: PASS' "$out/$mode.log"; then
        grep -q '^flat_timing: FAIL' "$out/$mode.log" || echo "flat_timing: FAIL $mode: sta stopped with $status, see $out/$mode.log"
        failed=1
    fi
    summary+=("$(sed -n 's/^flat_timing: \(PASS\|FAIL\) //p' "$out/$mode.log" | tail -n 1)")
done

[ "$failed" -eq 0 ] || fail "$(IFS=';'; echo "${summary[*]}"), $((SECONDS - start)) s"
echo "flat_timing: PASS $(IFS=';'; echo "${summary[*]}"), $((SECONDS - start)) s"
