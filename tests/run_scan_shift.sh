#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
generator=$root/tests/scan_shift/scan_shift.py

usage() {
  echo "usage: tests/run_scan_shift.sh [--spoil swap|cut] NETLIST CHAINS"
  exit 2
}

fail() {
  echo "run_scan_shift: $*"
  echo "FIGURE scan_chains 0"
  echo "SCAN SHIFT FAIL"
  exit 1
}

spoil=""
while [ $# -gt 0 ]; do
  case $1 in
    --spoil)
      [ $# -ge 2 ] || usage
      spoil=$2
      shift 2
      ;;
    -*) usage ;;
    *) break ;;
  esac
done
[ $# -eq 2 ] || usage
case $spoil in
  "" | swap | cut) ;;
  *) usage ;;
esac

for tool in python3 yosys verilator make timeout; do
  command -v "$tool" >/dev/null 2>&1 || fail "$tool is not on PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit=$FLOW_HOME/platforms/asap7
[ -f "$1" ] || fail "no netlist $1"
[ -f "$2" ] || fail "no chain file $2"
netlist=$(realpath "$1")
chains=$(realpath "$2")

# SCAN_SHIFT_DIR keeps the build for inspection; otherwise it goes away on exit.
if [ -n "${SCAN_SHIFT_DIR:-}" ]; then
  work=$(realpath -m "$SCAN_SHIFT_DIR")
  mkdir -p "$work" || fail "cannot make $work"
  rm -rf "$work/obj" "$work/scan_shift" "$work/observations.txt"
else
  work=$(mktemp -d)
  trap 'rm -rf "$work"' EXIT
fi
start=$SECONDS

# SPOILED INPUT
if [ "$spoil" = swap ]; then
  python3 "$generator" swap "$chains" "$work/chains_swapped.txt" || fail "cannot swap two elements"
  chains=$work/chains_swapped.txt
elif [ "$spoil" = cut ]; then
  python3 "$generator" cut "$netlist" "$chains" "$work/netlist_cut.v" || fail "cannot cut an SI connection"
  netlist=$work/netlist_cut.v
fi

# LIBERTY CELL MODELS
: > "$work/cells.ys"
for vt in LVT SLVT; do
  for group in AO INVBUF SIMPLE OA SEQ; do
    libs=("$kit"/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*)
    [ ${#libs[@]} -eq 1 ] && [ -f "${libs[0]}" ] || fail "no single $group $vt TT Liberty in $kit/lib/NLDM"
    echo "read_liberty -ignore_miss_func ${libs[0]}" >> "$work/cells.ys"
  done
done
echo "write_verilog -noattr $work/cells.v" >> "$work/cells.ys"
yosys -q -l "$work/cells.log" -s "$work/cells.ys" > /dev/null ||
  fail "yosys could not build the cell models (log: $work/cells.log)"

# KIT VERILOG MODELS
# The Liberty gives the clock gate as a state table, which yosys skips, and the tap and filler cells have
# no Liberty at all. Both come from the kit's RVT Verilog, renamed for each threshold. The flops stay on
# the Liberty models. The kit's flop primitives change their outputs in the same step as the clock, so a
# flop on a longer zero-delay clock branch would take its neighbour's new value.
kit_seq=$kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
kit_empty=$kit/verilog/stdcell/empty.v
kit_sram=$kit/verilog/fakeram_256x128.v
for file in "$kit_seq" "$kit_empty" "$kit_sram"; do
  [ -f "$file" ] || fail "no kit model $file"
done
awk '/^primitive altos_latch / && !seen { keep = 1; seen = 1 } keep { print } /^endprimitive/ { keep = 0 }' \
  "$kit_seq" > "$work/kit_cells.v"
for suffix in L SL; do
  awk '/^module ICG/ { keep = 1 } keep { print } /^endmodule/ { keep = 0 }' "$kit_seq" |
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$suffix/g" >> "$work/kit_cells.v"
  sed -n '/^module/,/^endmodule/p' "$kit_empty" |
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$suffix/g" >> "$work/kit_cells.v"
done
grep -q '^primitive altos_latch' "$work/kit_cells.v" || fail "no latch primitive taken from $kit_seq"
grep -q '^module ICGx1_ASAP7_75t_L' "$work/kit_cells.v" || fail "no clock gate model taken from $kit_seq"

# TESTBENCH
python3 "$generator" bench "$netlist" "$chains" "$work" || fail "no testbench"

# BUILD
# The bench is compiled without optimization. It runs in a second, and the netlist compiles in half the time.
jobs=${THREADS:-2}
timeout 1200 verilator --binary --timing --top-module scan_shift_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --x-assign unique --x-initial unique \
  -j "$jobs" --build-jobs "$jobs" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$work/obj" -o "$work/scan_shift" \
  "$work/scan_shift_tb.v" "$netlist" "$work/cells.v" "$work/kit_cells.v" "$kit_sram" \
  > "$work/build.log" 2>&1 || {
  grep -m 20 '^%Error' "$work/build.log"
  fail "verilator could not build the bench (log: $work/build.log)"
}
echo "build: $((SECONDS - start)) s"

# A net with two drivers settles on one of them in a two-state simulator, so the judge fails each one.
grep '^%Warning-MULTIDRIVEN' "$work/build.log" > "$work/multiple_drivers.txt"

# SIMULATION
# Every flop starts from a random value, so the flush has something to clear.
start=$SECONDS
timeout 600 "$work/scan_shift" +verilator+rand+reset+2 +verilator+seed+1 > "$work/simulation.log" 2>&1
status=$?
echo "simulation: $((SECONDS - start)) s"
[ $status -eq 0 ] || {
  tail -n 20 "$work/simulation.log"
  fail "simulation exit status $status (124 is the time-out)"
}

# VERDICT
python3 "$generator" judge "$work"
