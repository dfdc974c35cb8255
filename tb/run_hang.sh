#!/bin/bash
# Hung runs of the hub testbench
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
runs=${BENCH_HANG_RUNS:-tests/cases/hangs.txt}
periods=${BENCH_PERIODS:-0.909 0.833}
mkdir -p "$build"

# Fail on a missing or empty list, since no run would be judged
if ! grep -q '^+' "$runs" 2>/dev/null; then
  echo "no runs in $runs"
  echo "0 passed, 1 failed"
  exit 1
fi

# Build with four threads at most, without C++ optimization
# The runs take about a second each, and the optimized build took 20 minutes
# beside CI's other steps.
echo "building the testbench in $build"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD \
    --top-module hub_tb -Mdir "$build" -f tb/hub_tb.f -o hub_tb \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Each line holds the plusargs and, after " | ", the watchdog message that
# must stop the run. The message may go on only with details in parentheses.
# A run is stopped as expected when that message is its one error and its
# last own line is BENCH FAIL.
passed=0
failed=0
while read -r line || [ -n "$line" ]; do
  [ -z "$line" ] && continue
  plusargs=${line%% | *}
  expected=${line#* | }
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  if [ "$expected" = "$line" ] || [ -z "$expected" ] || [ "${plusargs#+}" = "$plusargs" ]; then
    failed=$((failed + 1))
    printf "%-22s FAIL: line not understood: %s\n" "$name" "$line"
    continue
  fi
  for period_ns in $periods; do
    log="$build/hang.$name.$period_ns.log"
    start=$(date +%s.%N)
    timeout 120 "$build/hub_tb" $plusargs +period_ns=$period_ns > "$log" 2>&1
    code=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- \|^FIGURE \|^$' "$log" | tail -1)
    errors=$(grep -c '^ERROR' "$log")
    first=$(grep -m1 '^ERROR' "$log")
    message=$(echo "$first" | sed 's/^ERROR cycle [0-9]*: //')
    if [ $code -ne 0 ]; then
      verdict="FAIL: exit code $code"
    elif grep -q '%Error\|%Fatal' "$log"; then
      verdict="FAIL: $(grep -m1 '%Error\|%Fatal' "$log")"
    elif [ "$last" = "BENCH PASS" ]; then
      verdict="FAIL: the run passed"
    elif [ "${last#BENCH FAIL}" = "$last" ]; then
      verdict="FAIL: the run ended without a verdict ($last)"
    elif [ "$errors" -ne 1 ]; then
      verdict="FAIL: $errors errors, the first: $first"
    elif [ "$message" != "$expected" ] && [ "${message#"$expected ("}" = "$message" ]; then
      verdict="FAIL: stopped by another error: $first"
    else
      verdict="stopped as expected: $first"
    fi
    case $verdict in
      stopped*) passed=$((passed + 1)) ;;
      *) failed=$((failed + 1)) ;;
    esac
    printf "%-22s %s ns %5.2f s  %s\n" "$name" "$period_ns" "$seconds" "$verdict"
  done
done < "$runs"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
