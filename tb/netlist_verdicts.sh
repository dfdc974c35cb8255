#!/bin/sh
# Verdicts of the netlist simulations
set -u

passed=0
failed=0
for folder in "$@"; do
  if [ ! -s "$folder/expected" ]; then
    echo "$folder: FAIL, the level was not prepared"
    failed=$((failed + 1))
    continue
  fi
  status=$(cat "$folder/sim.status" 2>/dev/null || echo none)
  seconds=$(cat "$folder/seconds" 2>/dev/null || echo 0)
  while read -r name; do
    line=""
    if [ -s "$folder/problem" ]; then
      reason="cannot run, $(cat "$folder/problem")"
    elif [ "$status" = "124" ]; then
      reason="timed out after $seconds s"
    else
      line=$(grep -m1 "^$name: \(pass\|FAIL\)" "$folder/sim.log" 2>/dev/null)
      if [ -z "$line" ]; then
        error=$(grep -m1 -i "error\|fatal" "$folder/sim.log" 2>/dev/null)
        reason="no verdict, simulator exit $status${error:+: $error}"
      elif [ "$status" != "0" ]; then
        reason="simulator exit $status after: ${line#"$name: "}"
        line=""
      fi
    fi
    case "$line" in
      "$name: pass"*)
        echo "$line ($seconds s)"
        passed=$((passed + 1))
        ;;
      "")
        echo "$name: FAIL, $reason"
        failed=$((failed + 1))
        ;;
      *)
        echo "$line ($seconds s)"
        failed=$((failed + 1))
        ;;
    esac
  done < "$folder/expected"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
