#!/usr/bin/env bash
# Steps of make signoff, in phases. A phase's lanes run side by side; a lane runs its steps in
# order, and the next phase starts when every lane of this one has ended. Each step is one make
# target with its own log. After a failed build step, the later tile-* and top-* steps are not
# started, since each would rebuild what failed; the project's checks still run. A sign-off step
# counts only with SIGNOFF PASS. Each step's verdict and time go to the summary as the step
# ends, and the script fails if any step missed. The view steps (*-views), whose corners are
# sessions of their own, and liberty run their targets three at a time.
#
# usage: signoff_steps.sh SUMMARY LOGS BUILD_STEPS PHASE...
#   a phase is its lanes separated by '|', a lane its steps separated by ','; a lane written
#   with a leading '~' runs its steps 10 steps of niceness lower (nice -n 10), so that the lanes
#   beside it keep the processors:
#   signoff_steps.sh build/signoff_summary.txt build/signoff_logs "tile-views top-views" \
#     "tile-views" "tile-signoff | top-views" "top-signoff | ~check-scan,check-flat"
# MAKE names the make to call; with -n in MAKEFLAGS the steps print their commands into their
# logs and the summary goes to LOGS/dry_run_summary.txt.
set -uo pipefail

if [ $# -lt 4 ]; then
  echo "signoff_steps: usage: signoff_steps.sh SUMMARY LOGS BUILD_STEPS PHASE..." >&2
  exit 2
fi
summary=$1
logs=$2
builds=" $3 "
shift 3
make=${MAKE:-make}

mkdir -p "$logs"
dry=0
if [[ " -${MAKEFLAGS:-}" =~ \ -[a-zA-Z]*n ]]; then
  dry=1
  summary=$logs/dry_run_summary.txt
fi
# A run that follows a stopped or earlier one keeps that run's summary and logs: the summary
# goes to the end of SUMMARY's history file, the logs to LOGS/earlier
if [ $dry = 0 ] && [ -e "$summary" ]; then
  { echo "== earlier run, summary as it was left by $(date -u -r "$summary" '+%Y-%m-%d %H:%M:%S UTC')"
    cat "$summary"; } >> "${summary%.txt}.history.txt"
  rm -rf "$logs/earlier"
  mkdir -p "$logs/earlier"
  find "$logs" -maxdepth 1 -type f -exec mv {} "$logs/earlier/" \;
fi
rm -f "$summary" "$logs"/*.status "$logs/broken"

# One step, at a lower priority if the second argument is 1: its verdict line in the summary and
# its status in LOGS/<step>.status
run_step() {
  local step=$1 low=$2 begin=$SECONDS status=0 verdict log=$logs/$step.log
  if [ -e "$logs/broken" ] && [[ $step == tile-* || $step == top-* ]]; then
    status=1
    verdict="not run, since $(cat "$logs/broken") failed"
  else
    local jobs= priority=
    [[ $step == *-views || $step == liberty ]] && jobs=-j3
    [ "$low" = 0 ] || priority="nice -n 10"
    $priority $make --no-print-directory $jobs "$step" > "$log" 2>&1 || status=$?
    verdict=$(grep -E '^SIGNOFF [A-Z]+|^[a-z_]+: (PASS|FAIL)' "$log" | tail -n 1 || true)
    if [ $dry = 1 ]; then
      verdict="dry run, $(grep -c . "$log" || true) lines in $log"
    elif [[ $step == *-signoff && $verdict != "SIGNOFF PASS"* ]]; then
      status=1
    fi
    [ -n "$verdict" ] || verdict="exit status $status, see $log"
  fi
  if [ $status != 0 ] && [[ $builds == *" $step "* ]] && [ ! -e "$logs/broken" ]; then
    echo "$step" > "$logs/broken"
  fi
  echo $status > "$logs/$step.status"
  printf '%-13s %s %6d s  %s\n' "$step" "$([ $status = 0 ] && echo PASS || echo FAIL)" \
    $((SECONDS - begin)) "$verdict" | tee -a "$summary"
}

steps=()
for phase in "$@"; do
  IFS='|' read -ra lanes <<< "$phase"
  pids=()
  for lane in "${lanes[@]}"; do
    lane=${lane// /}
    low=0
    if [[ $lane == "~"* ]]; then
      low=1
      lane=${lane#"~"}
    fi
    IFS=',' read -ra lane_steps <<< "$lane"
    [ ${#lane_steps[@]} -gt 0 ] || continue
    steps+=("${lane_steps[@]}")
    ( for step in "${lane_steps[@]}"; do run_step "$step" $low; done ) &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid"
  done
done

failed=0
for step in "${steps[@]}"; do
  if [ "$(cat "$logs/$step.status" 2>/dev/null)" != 0 ]; then
    failed=1
  fi
done
echo "summary in $summary"
exit $failed
