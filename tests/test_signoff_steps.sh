#!/usr/bin/env bash
# Test of make signoff's step runner (scripts/signoff_steps.sh) with a stand-in for make: every
# step passes; a failed build step stops the later build and sign-off steps and no check; a
# sign-off run that ends without SIGNOFF PASS counts as a miss; a lane written with '~' runs at a
# lower priority; a second run in the same folders keeps the first one's summary and logs.
# Each case checks the exit status, the summary lines and the steps that ran.
set -uo pipefail
cd "$(dirname "$0")/.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
export MAKE=$PWD/tests/cases/signoff_steps_make.sh MAKEFLAGS=
phases=("liberty" "tile-views | top-synth" "tile-signoff | top-views" "top-signoff | ~check-scan,check-flat")
builds="liberty tile-views top-synth top-views"
failed=0

# run CASE EXPECTED_STATUS: the runner with the phases above, FAIL_STEP and SIGNOFF_VERDICT from the caller
run() {
  local name=$1 expected=$2 status=0
  mkdir -p "$work/$name"
  export STEPS_RAN=$work/$name/ran
  : > "$STEPS_RAN"
  bash scripts/signoff_steps.sh "$work/$name/summary.txt" "$work/$name/logs" "$builds" "${phases[@]}" \
    > "$work/$name/out.txt" 2>&1 || status=$?
  if [ "$status" != "$expected" ]; then
    echo "FAIL $name: exit status $status, expected $expected"
    cat "$work/$name/out.txt"
    failed=1
  fi
}

# expect CASE PATTERN: a line of the case's summary matches the pattern
expect() {
  if ! grep -Eq "$2" "$work/$1/summary.txt"; then
    echo "FAIL $1: no summary line matches '$2'"
    cat "$work/$1/summary.txt"
    failed=1
  fi
}

# ran CASE STEPS: exactly these steps ran, in any order
ran() {
  if [ "$(sort "$work/$1/ran" | tr '\n' ' ')" != "$(tr ' ' '\n' <<< "$2" | sort | tr '\n' ' ')" ]; then
    echo "FAIL $1: steps ran: $(sort "$work/$1/ran" | tr '\n' ' '), expected: $2"
    failed=1
  fi
}

all="liberty tile-views top-synth tile-signoff top-views top-signoff check-scan check-flat"
FAIL_STEP= SIGNOFF_VERDICT=PASS run pass 0
ran pass "$all"
expect pass '^top-signoff +PASS .*SIGNOFF PASS'
[ "$(grep -c ' PASS ' "$work/pass/summary.txt")" = 8 ] || { echo "FAIL pass: not 8 passed steps"; failed=1; }
# The lane written with '~' runs 10 steps of niceness below the sign-off run beside it, or at
# the lowest priority (19) where that is nearer
low=$(awk '$1 == "check-flat" {print $2}' "$work/pass/ran.nice")
high=$(awk '$1 == "top-signoff" {print $2}' "$work/pass/ran.nice")
if [ -z "$low" ] || [ -z "$high" ] || [ "$low" != $((high + 10 < 19 ? high + 10 : 19)) ]; then
  echo "FAIL pass: check-flat at niceness '$low', top-signoff at '$high', expected 10 more or 19"
  failed=1
fi

FAIL_STEP=tile-views SIGNOFF_VERDICT=PASS run build_fails 1
ran build_fails "liberty tile-views top-synth check-scan check-flat"
expect build_fails '^tile-views +FAIL '
expect build_fails '^top-signoff +FAIL .*not run, since tile-views failed'
expect build_fails '^check-flat +PASS '

FAIL_STEP= SIGNOFF_VERDICT=FAIL run signoff_fails 1
ran signoff_fails "$all"
expect signoff_fails '^tile-signoff +FAIL .*SIGNOFF FAIL'
expect signoff_fails '^top-views +PASS '

FAIL_STEP=check-scan SIGNOFF_VERDICT=PASS run check_fails 1
ran check_fails "$all"
expect check_fails '^check-scan +FAIL '
expect check_fails '^check-flat +PASS '

# A second run in the same folders, as after a stop, keeps the first run's summary and logs
FAIL_STEP= SIGNOFF_VERDICT=PASS run check_fails 0
ran check_fails "$all"
expect check_fails '^check-scan +PASS '
if ! grep -Eq '^check-scan +FAIL ' "$work/check_fails/summary.history.txt" 2>/dev/null; then
  echo "FAIL rerun: the first run's summary is not in the history file"
  failed=1
fi
if ! grep -q 'stand-in failure' "$work/check_fails/logs/earlier/check-scan.log" 2>/dev/null; then
  echo "FAIL rerun: the first run's check-scan log is not kept"
  failed=1
fi

if [ $failed = 0 ]; then
  echo "test_signoff_steps: PASS 5 cases"
else
  echo "test_signoff_steps: FAIL"
fi
exit $failed
