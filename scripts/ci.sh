#!/usr/bin/env bash
# Checks of every landing
set -uo pipefail
cd "$(dirname "$0")/.."

threads=4
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=""

# Count the result of check $1 from exit status $2.
count_result() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: $1 passed"
  else
    failed=$((failed + 1))
    failures="$failures $1"
    echo "ci: $1 FAILED (exit $2); last lines of $log_dir/$1.log:"
    tail -25 "$log_dir/$1.log"
  fi
}

# Run check $1 as command $2..., keeping its log.
run_check() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name: $*"
  "$@" > "$log_dir/$name.log" 2>&1
  local status=$?
  echo "ci: $name took $((SECONDS - start)) s"
  count_result "$name" "$status"
}

# start the testbench checks beside the flow
function_checks=${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}
echo "ci: function: signoff --only $function_checks, in the background"
signoff run signoff/glb.toml --only "$function_checks" --out build/signoff/ci-function -j "$threads" \
  > "$log_dir/function.log" 2>&1 &
function_job=$!

# flow through placement, then the checks of the placed design
run_check place make place THREADS="$threads"
if [ -f build/glb/place/4_place.def ]; then
  run_check floorplan make check-floorplan THREADS="$threads"
  run_check equivalence make equiv-scan THREADS="$threads"
  run_check reset_crossing make reset-crossing-check THREADS="$threads"
  run_check reset_erratum make reset-sweep-erratum THREADS="$threads"
  run_check constraints make constraints-check THREADS="$threads"
  run_check reset_paths make reset-paths THREADS="$threads"
  run_check early signoff run signoff/glb.toml --early build/glb/place/4_place.def --out build/signoff/ci-early -j "$threads"
else
  for name in floorplan equivalence reset_crossing reset_erratum constraints reset_paths early; do
    echo "no placed design" > "$log_dir/$name.log"
    count_result "$name" 1
  done
fi

# B0: patch a copy of the RTL and testbench, then its testbench and coverage
run_check b0_function bash -c "make b0-rtl && signoff run signoff/glb_b0.toml --only lock,design,bench,coverage --out build/signoff/ci-b0-function -j $threads"

# B1: its testbench and coverage on its copy, then the B0 testbench on B1 against B0 port for port
run_check b1_function bash -c "make b1-rtl && make b1-function B1_FUNCTION_CHECKS=design,bench,coverage B1_FUNCTION_OUT=build/signoff/ci-b1-function && make b1-bench-b0"

# A1 and B2: the A0 and B1 testbenches on their copies, and their reset checks with the two-pulse sweep and the
# listed miss of the reset from an unknown start
run_check a1_function bash -c "make a1-rtl && signoff run signoff/glb_a1.toml --only design,bench --out build/signoff/ci-a1-function -j $threads && make a1-reset-rtl THREADS=$threads"
run_check b2_function bash -c "make b2-rtl && signoff run signoff/glb_b2.toml --only design,bench --out build/signoff/ci-b2-function -j $threads && make b2-reset-rtl THREADS=$threads"

# collect the testbench checks
wait "$function_job"
count_result function $?
grep -E "^(PASS|FAIL|OPEN) |^SIGNOFF" "$log_dir/function.log" "$log_dir/b0_function.log" "$log_dir/b1_function.log" "$log_dir/a1_function.log" \
  "$log_dir/b2_function.log" "$log_dir/early.log" 2>/dev/null

echo "ci: failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
