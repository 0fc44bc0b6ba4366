#!/bin/bash
set -u

# usage: checks/short_edges.sh GDS TOP_CELL REPORT
# exit status 1 is a gap found, 2 a run that could not be made
gds=${1:-}
top_cell=${2:-}
report=${3:-}
if [ -z "$gds" ] || [ -z "$top_cell" ] || [ -z "$report" ]; then
  echo "short_edges: usage: checks/short_edges.sh GDS TOP_CELL REPORT"
  exit 2
fi
if ! command -v klayout > /dev/null; then
  echo "short_edges: klayout not found"
  exit 2
fi
if [ ! -f "$gds" ]; then
  echo "short_edges: $gds not found"
  exit 2
fi

# klayout takes a relative report path from the layout's folder
mkdir -p "$(dirname "$report")"
report=$(realpath "$report")
gds=$(realpath "$gds")
rm -f "$report"
log=${report%.*}.log
if ! klayout -b -r checks/short_edges.drc -rd input="$gds" -rd top_cell="$top_cell" -rd report="$report" \
    > "$log" 2>&1; then
  echo "short_edges: klayout failed on $gds, see $log"
  exit 2
fi
if [ ! -s "$report" ]; then
  echo "short_edges: klayout wrote no report for $gds, see $log"
  exit 2
fi

# markers by rule, with their places in um
python3 - "$report" "$gds" <<'PYTHON'
import re
import sys
import xml.etree.ElementTree as tree

report, gds = sys.argv[1], sys.argv[2]
try:
    root = tree.parse(report).getroot()
except tree.ParseError as error:
    print(f"short_edges: {report} does not parse: {error}")
    sys.exit(2)
rules = [category.findtext("name") for category in root.find("categories").findall("category")]
if sorted(rules) != ["M1.S.1", "M2.S.1", "M3.S.1"]:
    print(f"short_edges: {report} holds the rules {rules}, not M1.S.1 to M3.S.1")
    sys.exit(2)

markers = {rule: [] for rule in rules}
number = re.compile(r"-?\d+(?:\.\d+)?")
for item in root.iter("item"):
    rule = item.findtext("category").strip("'")
    value = item.findtext("values/value") or ""
    coordinates = [float(text) for text in number.findall(value)]
    if rule not in markers or len(coordinates) != 8:
        print(f"short_edges: unread marker in {report}: {rule} {value}")
        sys.exit(2)
    x = [coordinates[i] for i in (0, 2, 4, 6)]
    y = [coordinates[i] for i in (1, 3, 5, 7)]
    markers[rule].append((item.findtext("cell"), (min(x) + max(x)) / 2, (min(y) + max(y)) / 2))

total = sum(len(places) for places in markers.values())
for rule in rules:
    print(f"{rule}: {len(markers[rule])} gaps under 18 nm")
    for cell, x, y in sorted(markers[rule]):
        print(f"  at ({x:.3f}, {y:.3f}) um in {cell}")
if total:
    print(f"SHORT EDGES FAIL {gds}: {total} gaps")
    sys.exit(1)
print(f"SHORT EDGES PASS {gds}")
PYTHON
