#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${BUILD:-build}/short_edges
mkdir -p "$work"

python=python3
if ! python3 -c "import klayout.db" 2> /dev/null; then
  python=${PYTHON_EXE:-}
fi
if [ -z "$python" ] || ! "$python" -c "import klayout.db" 2> /dev/null; then
  echo "short_edges: no Python with the klayout module"
  exit 2
fi

# a 15 nm gap on each layer must give one marker per rule, 18 nm none
failed=0
for gap in 15 18; do
  "$python" tests/short_edges/write_case.py $gap "$work/gap_$gap.gds" || exit 2
  checks/short_edges.sh "$work/gap_$gap.gds" short_edge_case "$work/gap_$gap.lyrdb" > "$work/gap_$gap.txt"
  status=$?
  cat "$work/gap_$gap.txt"
  if [ $gap = 15 ]; then
    markers=$(grep -c "^  at " "$work/gap_$gap.txt")
    if [ $status -ne 1 ] || [ "$markers" -ne 3 ]; then
      echo "short_edges: the 15 nm case gave status $status and $markers markers, expected 1 and 3"
      failed=1
    fi
  elif [ $status -ne 0 ]; then
    echo "short_edges: the 18 nm case gave status $status, expected 0"
    failed=1
  fi
done
if [ $failed -ne 0 ]; then
  echo "SHORT EDGES CASES FAIL"
  exit 1
fi
echo "SHORT EDGES CASES PASS"
