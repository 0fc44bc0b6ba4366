#!/bin/bash
set -u

build=${BUILD:-build}
threads=${THREADS:-4}
per_session=$(( threads / 4 > 0 ? threads / 4 : 1 ))
log_dir=$build/checks/logs
mkdir -p "$log_dir"

sessions="func_ss func_ff shift_ss shift_ff"
declare -A process
for session in $sessions; do
  mode=${session%_*}
  corner=${session#*_}
  rm -f "$build/checks/flat_timing_$session.txt"
  MODE=$mode CORNER=$corner BUILD=$build \
    sta -no_init -no_splash -threads $per_session -exit checks/flat_timing.tcl \
    > "$log_dir/flat_timing_$session.log" 2>&1 &
  process[$session]=$!
done

failed=0
summary=$build/checks/flat_timing.txt
: > "$summary"
for session in $sessions; do
  wait ${process[$session]}
  status=$?
  result=$build/checks/flat_timing_$session.txt
  if [ -f "$result" ]; then
    cat "$result" >> "$summary"
  else
    echo "FLAT TIMING FAIL $session wrote no result, see $log_dir/flat_timing_$session.log" >> "$summary"
  fi
  echo >> "$summary"
  if [ $status -ne 0 ]; then
    failed=$((failed + 1))
  fi
done

if [ $failed -eq 0 ]; then
  echo "FLAT TIMING PASS in all four sessions" >> "$summary"
else
  echo "FLAT TIMING FAIL in $failed of four sessions" >> "$summary"
fi
cat "$summary"
test $failed -eq 0
