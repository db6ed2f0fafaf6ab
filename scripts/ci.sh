#!/bin/bash
# The CI checks: signoff's function checks, the flow through global placement,
# signoff's early checks on that database, and the floorplan check.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

check() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log"
  fi
}

# function checks run beside the flow, with the macro views that the
# configuration names
make macro-libs > build/ci/macro-libs.log 2>&1 || { tail build/ci/macro-libs.log; exit 1; }
signoff run signoff/l1d.toml --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/ci-function \
  > build/ci/function.log 2>&1 &
function_pid=$!

# the same checks on release 1.2's patched copy of the RTL and bench
make eco-src > build/ci/eco-src.log 2>&1 || { tail build/ci/eco-src.log; exit 1; }
signoff run signoff/l1d-1.2.toml --only design,bench,mutants,coverage -j 4 --out build/signoff/ci-function-1.2 \
  > build/ci/function-1.2.log 2>&1 &
eco_function_pid=$!

check flow make ci-flow
check early make early
check floorplan make check-floorplan
check views make check-views
# every bench run, the directed ones too; sign-off takes at most 12 runs
check bench env L1D_TB_BUILD=build/ci/tb make bench
check eco-bench make eco-bench

start=$SECONDS
if wait $function_pid; then
  passed=$((passed + 1))
  echo "PASS function ($((SECONDS - start)) s after the flow)"
else
  failed=$((failed + 1))
  echo "FAIL function, last lines of build/ci/function.log:"
fi
grep -E "^(PASS|FAIL|ERROR) |^SIGNOFF|note: survivor" build/ci/function.log

if wait $eco_function_pid; then
  passed=$((passed + 1))
  echo "PASS function-1.2"
else
  failed=$((failed + 1))
  echo "FAIL function-1.2, last lines of build/ci/function-1.2.log:"
fi
grep -E "^(PASS|FAIL|ERROR) |^SIGNOFF|note: survivor" build/ci/function-1.2.log

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
