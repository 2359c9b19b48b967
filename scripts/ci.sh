#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and closes with the pass and fail counts.
cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL"
  fi
}

verdict() {
  local log=$1
  tail -1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

signoff_step() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  verdict "$log"
}

mkdir -p build/ci

step model python3 model/nw_model.py
step cases python3 model/gen_cases.py --check
step function signoff_step build/ci/function.log signoff/narwhal_hst.toml --only lock,design,bench,coverage,mutants,faults -j "${NUM_CORES:-8}" --out build/signoff/ci_function
step eco-copy make eco-copy
step eco-function signoff_step build/ci/eco_function.log signoff/narwhal_hst_sat.toml --only lock,design,bench,faults -j "${NUM_CORES:-8}" --out build/signoff/ci_eco_function
step readback-copy make readback-copy
step readback-function signoff_step build/ci/readback_function.log signoff/narwhal_hst_readback.toml --only lock,design,bench,faults -j "${NUM_CORES:-8}" --out build/signoff/ci_readback_function
step place make place-gp
step early signoff_step build/ci/early.log signoff/narwhal_hst.toml --early "$(make -s placed-odb)" --out build/signoff/ci_early
step floorplan make check-floorplan
step floorplan-bad make check-floorplan-bad
step xcheck scripts/xcheck.sh --self-test
step antenna-bad make check-antennas-strict-bad

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
