#!/bin/bash
# Usage: [HANDOFF_ODB=ROUTED_ODB] scripts/check_handoff_sdc.sh HANDOFF_SDC PROJECT_SDC VIEWS WORK
set -u
if [ $# -ne 4 ]; then
  echo "usage: $0 HANDOFF_SDC PROJECT_SDC VIEWS WORK"
  exit 2
fi
handoff=$1
project=$2
views=$3
work=$4
corner=${HANDOFF_CORNER:-slow}
mode=$(basename "$project" .sdc)
name=$(basename "$handoff" .sdc)
script=$(dirname "$0")/check_handoff_sdc.tcl
mkdir -p "$work"
for file in "$handoff" "$project" "$views/narwhal_hst.v" "$views/narwhal_hst_$corner.spef" ${HANDOFF_ODB:+"$HANDOFF_ODB"}; do
  if [ ! -f "$file" ]; then
    echo "FAIL  run  no file $file"
    exit 1
  fi
done

# SESSIONS
export HANDOFF_NETLIST=$views/narwhal_hst.v HANDOFF_SPEF=$views/narwhal_hst_$corner.spef HANDOFF_CORNER=$corner
rm -f "$work/$name".handoff* "$work/$name".project*
HANDOFF_CHECK_STEP=handoff HANDOFF_SDC=$handoff HANDOFF_BUDGETS=$work/$name.handoff \
  sta -no_init -no_splash -threads 2 -exit "$script" >"$work/$name.handoff.log" 2>&1 &
handoff_session=$!
HANDOFF_CHECK_STEP=project HANDOFF_SDC=$project HANDOFF_BUDGETS=$work/$name.project \
  openroad -exit -no_init -no_splash -threads 2 "$script" >"$work/$name.project.log" 2>&1 &
project_session=$!
wait $handoff_session
handoff_status=$?
wait $project_session
project_status=$?

# VERDICT
# A session that ends without its last line crashed or stopped on an error, whatever its exit code.
failed=0
grep -h "^Bounded" "$work/$name.handoff.log"
grep -h "^FAIL" "$work/$name.handoff.log" "$work/$name.project.log" && failed=1
[ $handoff_status -ne 0 ] && failed=1
if ! grep -q "^Hand-off SDC read with" "$work/$name.handoff.log" || [ $handoff_status -gt 1 ]; then
  echo "FAIL  run  the hand-off session did not finish (exit $handoff_status), see $work/$name.handoff.log"
  failed=1
fi
if ! grep -q "^Wrote [0-9]* port budgets" "$work/$name.project.log" || [ $project_status -ne 0 ]; then
  echo "FAIL  run  the project session did not finish (exit $project_status), see $work/$name.project.log"
  failed=1
fi
HANDOFF_CHECK_STEP=compare HANDOFF_BUDGETS=$work/$name.handoff PROJECT_BUDGETS=$work/$name.project \
  tclsh "$script" >"$work/$name.compare.log" 2>&1
compare_status=$?
grep "^FAIL" "$work/$name.compare.log" && failed=1
if ! grep -q "^Compared" "$work/$name.compare.log" || [ $compare_status -ne 0 ]; then
  grep -q "^FAIL" "$work/$name.compare.log" || echo "FAIL  run  the comparison did not finish, see $work/$name.compare.log"
  failed=1
fi
if [ $failed -ne 0 ]; then
  echo "HANDOFF SDC CHECK FAILED $mode $corner ($handoff)"
  exit 1
fi
grep -h "^Compared" "$work/$name.compare.log"
echo "HANDOFF SDC CHECK PASSED $mode $corner"
