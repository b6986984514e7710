#!/bin/bash
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
build=${BUILD_DIR:-build/masbate_cfo}
design=masbate_cfo
views=$build/views
out=$build/views_check
report=$build/reports/views_check.txt

# A view that disagrees with the block exits with 1, a check that cannot run with 2.
cannot_run() {
  echo "views check cannot run: $*"
  exit 2
}

spoil=0
case "${1:-}" in
  --spoil) spoil=1 ;;
  "") ;;
  *) cannot_run "unknown option $1" ;;
esac

for tool in openroad python3; do
  command -v "$tool" > /dev/null || cannot_run "no $tool"
done
for file in $design.lef ${design}_{SS,TT,FF}.lib ${design}_{SS,TT,FF}_early.lib $design.v ${design}_power.v ${design}_func.sdc \
    ${design}_{SS,FF}.spef; do
  [ -s "$views/$file" ] || cannot_run "no $views/$file"
done
rm -rf "$out"
mkdir -p "$out" "$build/reports"

# SPOILED COPIES
# One pin goes from the abstract, and the SS model's West valid setup arc is made 20 ps shorter, which
# makes the model optimistic.
if [ $spoil -eq 1 ]; then
  spoiled=$build/views_spoiled
  rm -rf "$spoiled"
  mkdir -p "$spoiled"
  for file in "$views"/*; do
    ln -s "$(realpath "$file")" "$spoiled/$(basename "$file")"
  done
  rm "$spoiled/$design.lef" "$spoiled/${design}_SS.lib"
  python3 - "$views" "$spoiled" << 'EOF' || cannot_run "the views could not be spoiled"
import re, sys
source, target = sys.argv[1:3]
lef = open(f"{source}/masbate_cfo.lef").read()
pin = re.search(r"  PIN m_axis_tdata\[0\]\n.*?  END m_axis_tdata\[0\]\n", lef, re.S)
open(f"{target}/masbate_cfo.lef", "w").write(lef[:pin.start()] + lef[pin.end():])
lib = open(f"{source}/masbate_cfo_SS.lib").read()
start = lib.index('pin("s_axis_tvalid")')
arc = re.compile(r'timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("([-\d.]+)"\);\s*\}\s*'
                 r'fall_constraint\(scalar\) \{\s*values\("([-\d.]+)"\)')
match = arc.search(lib, start)
for group in (2, 1):
    lib = lib[:match.start(group)] + f"{float(match[group]) - 20:.5f}" + lib[match.end(group):]
open(f"{target}/masbate_cfo_SS.lib", "w").write(lib)
print("spoiled: LEF without m_axis_tdata[0], SS model with s_axis_tvalid setup -20 ps")
EOF
  views=$spoiled
  report=$build/reports/views_check_spoiled.txt
fi

run() {
  local step=$1
  VIEW_DIR=$views CHECK_OUT=$out CHECK_STEP=$step BUILD_DIR=$build THREADS=$threads \
    openroad -no_init -no_splash -threads "$threads" -exit -log "$out/$step.log" tests/views/timing.tcl \
    > "$out/$step.out" 2>&1
  if [ $? -ne 0 ]; then
    grep -E '^Error|ERROR' "$out/$step.out" "$out/$step.log" | head -n 5
    echo "session $step failed (log: $out/$step.log)"
    return 1
  fi
  if grep -E '^\[(ERROR|WARNING) ' "$out/$step.log" | grep -v -E 'STA-1212|STA-1140|ORD-2011|ODB-0394' \
      | grep -q .; then
    grep -E '^\[(ERROR|WARNING) ' "$out/$step.log" | grep -v -E 'STA-1212|STA-1140|ORD-2011|ODB-0394' | head -n 5
    echo "session $step gave messages (log: $out/$step.log)"
    return 1
  fi
}

status=0
run liberty || status=1
for step in flat_SS top_SS flat_FF top_FF shift_SS; do
  run $step || status=1
done

python3 tests/views/compare.py "$views" "$out" tests/views/top.v "$report"
if grep -q '^views check FAIL' "$report" 2> /dev/null; then
  status=1
elif ! grep -q '^views check PASS' "$report" 2> /dev/null; then
  cannot_run "the comparison stopped"
fi
exit $status
