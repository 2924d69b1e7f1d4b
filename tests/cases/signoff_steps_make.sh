#!/usr/bin/env bash
# Stand-in for make in the test of scripts/signoff_steps.sh (tests/test_signoff_steps.sh). The
# step is the last argument; FAIL_STEP names a step that fails. A *-signoff step prints the
# verdict line of a sign-off run, SIGNOFF_VERDICT giving its word (PASS by default).
step=${*: -1}
echo "$step" >> "$STEPS_RAN"
echo "$step $(nice)" >> "$STEPS_RAN.nice"
if [ "$step" = "${FAIL_STEP:-}" ]; then
  echo "$step: stand-in failure"
  exit 2
fi
case $step in
  *-signoff) echo "SIGNOFF ${SIGNOFF_VERDICT:-PASS} stand-in" ;;
  *) echo "$step: PASS stand-in" ;;
esac
