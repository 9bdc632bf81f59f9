#!/usr/bin/env bash
# runs each check of the landing in order and prints one line a check and a closing count
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -n 25 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

# a sign-off run passes on SIGNOFF PASS, OPEN or PARTIAL with exit 0, and its verdict line must be there
signoff_check() {
  local log
  log=$(mktemp)
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  tail -n 1 "$log" | grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)'
  local verdict=$?
  rm -f "$log"
  [ "$status" -eq 0 ] && [ "$verdict" -eq 0 ]
}

signoff_step() {
  local name=$1
  shift
  step "$name" signoff_check "$@"
}

step lock signoff lock
step model make model
signoff_step tile-function signoff/rls_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/rls_tile.function -j 8
signoff_step top-function signoff/rls_solver.toml --only lock,design,bench,coverage,mutants --out build/signoff/rls_solver.function -j 8
step tile-flow make views-tile
step tile-route make check-route-tile
step tile-route-bad-inputs make check-route-bad-inputs
step tile-equiv make equiv-tile
step top-flow make finish-top
step top-route make check-route-top
step top-equiv make equiv-top
step tile-sources make check-sources-tile
signoff_step tile-early signoff/rls_tile.toml --early build/rls_tile/place.def --out build/signoff/rls_tile.early
signoff_step top-early signoff/rls_solver.toml --early build/rls_solver/place.def --out build/signoff/rls_solver.early
step floorplan-check make check-floorplan
step floorplan-check-bad-inputs make check-floorplan-bad-inputs
step own-checks make checks
step clock-gate-case make clock-gate-case

echo "checks: ${failures[*]:-none failed}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
