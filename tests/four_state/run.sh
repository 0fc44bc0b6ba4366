#!/bin/bash
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD:-build}
case_patch=${1:-}
top=bank_four_state_tb

# exit status 1 is a failed check, 2 a run that could not be made
for tool in iverilog vvp; do
  if ! command -v "$tool" > /dev/null; then
    echo "four_state: $tool not found"
    exit 2
  fi
done

# the RTL, or a patched copy of it for a test case
work=$build/four_state
rtl=rtl
if [ -n "$case_patch" ]; then
  if [ ! -f "$case_patch" ]; then
    echo "four_state: $case_patch not found"
    exit 2
  fi
  work=$build/four_state/$(basename "$case_patch" .patch)
  rm -rf "$work"
  mkdir -p "$work"
  cp -r rtl "$work/rtl"
  if ! patch -d "$work" -p1 --batch --quiet < "$case_patch"; then
    echo "four_state: $case_patch does not apply to rtl/"
    exit 2
  fi
  rtl=$work/rtl
fi
mkdir -p "$work"

# the package first, then the testbench, whose timescale the RTL inherits
sources=("$rtl/bank_pkg.sv" tests/four_state/$top.sv)
for file in "$rtl"/*.sv; do
  if [ "$file" != "$rtl/bank_pkg.sv" ]; then
    sources+=("$file")
  fi
done
sources+=(model/macros/fakeram7_64x256.sv model/macros/fakeram7_64x28.sv tests/four_state/ICGx2_ASAP7_75t_L.sv)

if ! iverilog -g2012 -s $top -o "$work/$top.vvp" "${sources[@]}" > "$work/build.log" 2>&1; then
  echo "four_state: build failed, see $work/build.log"
  exit 2
fi

vvp -n "$work/$top.vvp" > "$work/run.log" 2>&1 || true
grep -E "^ERROR" "$work/run.log" || true
verdict=$(grep -E "^FOUR-STATE (PASS|FAIL)" "$work/run.log" | tail -n 1 || true)
if [ -z "$verdict" ]; then
  echo "four_state: no verdict, see $work/run.log"
  exit 2
fi
echo "$verdict"
case "$verdict" in
  "FOUR-STATE PASS") exit 0 ;;
  *) exit 1 ;;
esac
