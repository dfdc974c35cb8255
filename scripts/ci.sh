#!/bin/bash
# Continuous integration steps, one line of verdict each

cd "$(dirname "$0")/.."
out=${SIGNOFF_OUT:-build/signoff}
bank_build=${BANK_BUILD:-build/bank}
hub_build=${HUB_BUILD:-build/hub}
mkdir -p build/ci
passed=0
failed=0

# Count the verdict of a step from its exit status and its log
verdict() {
  local name=$1
  local status=$2
  local start=$3
  local log=build/ci/$name.log
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -15 "$log" | sed 's/^/    /'
  fi
  grep -E "^(PASS|FAIL|ERROR|OPEN) |^SIGNOFF " "$log" | sed 's/^/    /' || true
}

# Run one step and count its verdict
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: running $name"
  "$@" > "build/ci/$name.log" 2>&1
  verdict "$name" $? "$start"
}

# Share the cores between the top's function checks and the other steps
# The top's mutants take longest, so they run beside the bank's checks and
# the flow steps, with about half the cores each.
cores=$(nproc)
if [ "$cores" -ge 18 ]; then
  jobs=8
else
  jobs=$(( (cores - 2) / 2 ))
  [ "$jobs" -lt 2 ] && jobs=2
fi
echo "ci: $cores cores, $jobs threads for each of the two function checks"

# Start the hung runs of the bench in the background
# Their own build of the bench takes a few minutes on up to four threads, so
# it runs beside the steps below and is counted at the end.
echo "ci: starting bench-hang in the background"
hang_start=$SECONDS
make bench-hang > build/ci/bench-hang.log 2>&1 &
hang_pid=$!

# Function and coverage of both levels
checks=${CI_FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}
step designs make designs
echo "ci: starting function-hub in the background"
hub_start=$SECONDS
signoff run signoff/hub.toml --only "$checks" -j "$jobs" --out "$out/ci-hub-function" \
  > build/ci/function-hub.log 2>&1 &
hub_pid=$!
step function-bank signoff run signoff/bank.toml --only "$checks" -j "$jobs" --out "$out/ci-bank-function"

# Flow of the bank through placement, its checks and the equivalence proof
step place-bank make place-bank check-place-bank check-floorplan-bank
step equiv-bank make equiv-bank

# Top outline and the constraints of both levels before routing
step synth-hub make synth-hub
step outline-hub make check-outline-hub
step early-bank signoff run signoff/bank.toml --early "$bank_build/place.def" -j "$jobs" --out "$out/ci-bank-early"
step early-hub signoff run signoff/hub.toml --early "$hub_build/synth/synth.v" -j "$jobs" --out "$out/ci-hub-early"

# Constraints of the 1.2 GHz grade before routing, on its placed bank and
# its top's netlist
grade_build=build/grade-1200
step place-bank-1200 make place-bank GRADE=1200
step early-bank-1200 signoff run signoff/bank-1200.toml --early "$grade_build/bank/place.def" -j "$jobs" \
  --out "$grade_build/signoff/ci-bank-early"
step synth-hub-1200 make synth-hub GRADE=1200
step early-hub-1200 signoff run signoff/hub-1200.toml --early "$grade_build/hub/synth/synth.v" -j "$jobs" \
  --out "$grade_build/signoff/ci-hub-early"

# Wait for the top's function checks and the hung runs
echo "ci: waiting for function-hub"
wait "$hub_pid"
verdict function-hub $? "$hub_start"
echo "ci: waiting for bench-hang"
wait "$hang_pid"
verdict bench-hang $? "$hang_start"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
