#!/usr/bin/env bash
# Flat timing of leveret_epc with the tiles as netlists, or its clock insertion and skew: scripts/flat_timing.sh [timing|clock]
set -uo pipefail
cd "$(dirname "$0")/.."

part=${1:-timing}
case "$part" in
    timing) check=flat_timing ;;
    clock) check=clock_insertion ;;
    *)
        echo "usage: scripts/flat_timing.sh [timing|clock]"
        exit 1
        ;;
esac

fail() {
    echo "$check: FAIL $*"
    exit 1
}

for tool in openroad sta; do
    command -v $tool >/dev/null || fail "$tool not found"
done
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=${OUT:-build/checks/$part}
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

# Routed tile. TILE_NETLIST may point at another netlist of it.
export TILE_NETLIST=${TILE_NETLIST:-build/epc_tile/final.v}
[ -f "$TILE_NETLIST" ] || fail "$TILE_NETLIST not found"
for corner in slow fast; do
    [ -f "build/epc_tile/final_$corner.spef" ] || fail "build/epc_tile/final_$corner.spef not found"
done

# Routed top, or else the latest top database after its clock tree with parasitics estimated
# from placement. Figures from that stand-in are printed, but the verdict is FAIL.
top=build/leveret_epc
routed=1
if [ -f $top/final.v ]; then
    top_netlist=$top/final.v
    for corner in slow fast; do
        [ -f "$top/final_$corner.spef" ] || fail "$top/final_$corner.spef not found"
    done
    export PARASITICS="routed, both levels from SPEF"
else
    routed=0
    database=${TOP_DB:-}
    for stage in 4_route 3_cts; do
        [ -z "$database" ] && [ -f "$top/$stage.odb" ] && database=$top/$stage.odb
    done
    [ -n "$database" ] || fail "no routed top, and no top database after its clock tree"
    echo "$check: $top/final.v not found, so the top is $database with parasitics estimated from placement (not a sign-off figure)"
    cp "$database" "$out/top.odb" || fail "cannot copy $database"
    echo "source flow/lib/setup.tcl
source flow/leveret_epc/setup.tcl
read_db $out/top.odb
flow_read_liberty slow
top_read_macro_liberty
flow_set_rc
estimate_parasitics -placement -spef_file $out/top_estimate.spef
write_verilog $out/top.v" >"$out/estimate.tcl"
    THREADS=3 openroad -exit -no_init -no_splash -threads 3 "$out/estimate.tcl" >"$out/estimate.log" 2>&1 ||
        fail "top netlist and estimate not written, see $out/estimate.log"
    rm "$out/top.odb"
    top_netlist=$out/top.v
    export PARASITICS="top estimated from placement of $database, tiles from SPEF"
fi
export TOP_NETLIST=$top_netlist PART=$part REPORTS=$out

# One session for each mode and corner, FLAT_JOBS of them at a time on three threads in all
# unless FLAT_THREADS sets each session's.
# MODES may narrow the timing to one mode, for instance with a trial SDC, and CORNERS to one corner.
modes=${MODES:-func shift}
[ "$part" = clock ] && modes=func
corners=${CORNERS:-slow fast}
sessions=
for mode in $modes; do
    case "$mode" in
        func | shift) ;;
        *) fail "unknown mode $mode" ;;
    esac
    for corner in $corners; do
        case "$corner" in
            slow | fast) sessions="$sessions $mode:$corner" ;;
            *) fail "unknown corner $corner" ;;
        esac
    done
done
jobs=${FLAT_JOBS:-2}
threads=${FLAT_THREADS:-$((3 / jobs))}
[ "$threads" -ge 1 ] || fail "FLAT_JOBS is at most 3"
limit=1800
running=0
for session in $sessions; do
    mode=${session%:*}
    corner=${session#*:}
    top_spef=$top/final_$corner.spef
    [ "$routed" -eq 1 ] || top_spef=$out/top_estimate.spef
    MODE=$mode CORNER=$corner TOP_SPEF=$top_spef TILE_SPEF=build/epc_tile/final_$corner.spef \
        timeout "$limit" sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl \
        >"$out/${mode}_$corner.log" 2>&1 &
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
    fi
done
wait

# Verdict of each session
failed=0
summary=()
for session in $sessions; do
    mode=${session%:*}
    corner=${session#*:}
    log=$out/${mode}_$corner.log
    grep "^$check:" "$log"
    if grep -q "^$check: PASS" "$log"; then
        summary+=("$mode $corner met")
    else
        failed=1
        summary+=("$mode $corner missed")
        grep -q "^$check: FAIL" "$log" || echo "$check: FAIL $mode $corner: sta stopped without a verdict (a time-out after $limit s or a crash), see $log"
    fi
done

figures="$(IFS=','; echo "${summary[*]}" | sed 's/,/, /g'), $((SECONDS - start)) s"
[ "$routed" -eq 1 ] || fail "the top is not routed, figures from $database with estimated parasitics: $figures"
[ "$failed" -eq 0 ] || fail "$figures"
echo "$check: PASS $figures"
