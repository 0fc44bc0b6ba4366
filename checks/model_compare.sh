#!/bin/bash
set -u

build=${BUILD:-build}
threads=${THREADS:-4}
views=${VIEWS:-$build/views}
levels=${LEVELS:-"subbank bank"}
corners=${CORNERS:-"ss ff"}
out=${MODEL_COMPARE_DIR:-$build/checks/model_compare}
mkdir -p "$out"

# sessions, one thread each and as many at once as there are threads
running=0
for level in $levels; do
  for corner in $corners; do
    for role in flat model; do
      session=${level}_${corner}_$role
      rm -f "$out/$session.txt"
      LEVEL=$level CORNER=$corner ROLE=$role VIEWS=$views RESULT=$out/$session.txt \
        sta -no_init -no_splash -threads 1 -exit checks/model_compare.tcl > "$out/$session.log" 2>&1 &
      running=$((running + 1))
      if [ $running -ge "$threads" ]; then
        wait -n
        running=$((running - 1))
      fi
    done
  done
done
wait

# a session that stopped leaves no result, which the comparison fails
failed=0
summary=$out/summary.txt
: > "$summary"
for level in $levels; do
  for corner in $corners; do
    LEVEL=$level CORNER=$corner ROLE=compare RESULT=$out/${level}_$corner.txt \
      FLAT=$out/${level}_${corner}_flat.txt MODEL=$out/${level}_${corner}_model.txt \
      tclsh checks/model_compare.tcl >> "$summary" 2>&1 || failed=$((failed + 1))
    echo >> "$summary"
  done
done
if [ $failed -eq 0 ]; then
  echo "MODEL COMPARE PASS" >> "$summary"
else
  echo "MODEL COMPARE FAIL in $failed of the level and corner pairs, sessions' logs in $out" >> "$summary"
fi
cat "$summary"
test $failed -eq 0
