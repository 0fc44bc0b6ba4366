#!/bin/bash
# usage: eco_route.sh BLOCK, with BUILD and THREADS from the environment
block=$1
build=${BUILD:-build}
threads=${THREADS:-8}
logs=$build/$block/logs
access=$build/$block/reports/5_eco_access.txt
rm -f $access

# the router stops on a pin without an access point (DRT-1231), often on a
# net that the ECO did not touch: that net's wires go too, and the route
# starts again from the ECO's database
for attempt in 1 2 3 4 5 6; do
  log=$logs/5_eco_route_${ECO_ROUND:-1}_$attempt.log
  if BLOCK=$block openroad -exit -no_init -no_splash -threads $threads -log $log flow/lib/eco_route.tcl; then
    exit 0
  fi
  pins=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $log)
  if [ -z "$pins" ]; then
    echo "eco_route: attempt $attempt failed without DRT-1231, see $log" >&2
    exit 1
  fi
  echo "eco_route: attempt $attempt stopped on $(echo "$pins" | wc -l) pins without access" >&2
  echo "$pins" >> $access
done
echo "eco_route: no attempt finished" >&2
exit 1
