#!/bin/bash
# Hub testbench: build once, then every run of the run list
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
runs=${BENCH_RUNS:-tests/cases/runs.txt}
period_ns=${BENCH_PERIOD_NS:-0.909}
mkdir -p "$build"

# Fail on a missing or empty run list, since no runs would end in a pass
if ! grep -q '^+' "$runs" 2>/dev/null; then
  echo "no runs in $runs"
  echo "0 passed, 1 failed"
  exit 1
fi

# Build with four threads unless BENCH_JOBS says otherwise
echo "building the testbench in $build"
if ! verilator --binary --timing -j ${BENCH_JOBS:-4} -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD \
    --top-module hub_tb -Mdir "$build" -f tb/hub_tb.f -o hub_tb > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run each line of plusargs; a run passes when its last own line is BENCH PASS
passed=0
failed=0
total_start=$(date +%s.%N)
while read -r plusargs; do
  [ -z "$plusargs" ] && continue
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/run.$name.log"
  start=$(date +%s.%N)
  timeout 120 "$build/hub_tb" $plusargs +period_ns=$period_ns > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- \|^FIGURE \|^$' "$log" | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' "$log"; then
    passed=$((passed + 1))
    verdict="pass"
  else
    failed=$((failed + 1))
    verdict="FAIL: $(grep -m1 '^ERROR\|%Error\|BENCH FAIL' "$log")"
  fi
  figures=$(grep '^FIGURE ' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  printf "%-22s %5.2f s  %s %s\n" "$name" "$seconds" "$verdict" "$figures"
done < "$runs"
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf "all runs took %.1f s\n" "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
