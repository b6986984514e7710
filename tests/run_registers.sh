#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fault=0
case ${1:-} in
  "") ;;
  --fault) fault=1 ;;
  *)
    echo "usage: run_registers.sh [--fault]"
    exit 2
    ;;
esac

for tool in verilator make python3; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "run_registers: $tool is not on PATH"
    exit 2
  fi
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# DESIGN SOURCES
listed=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') || {
  echo "run_registers: cannot read the file list of design.json"
  exit 2
}
files=()
while read -r file; do
  files+=("$root/$file")
done <<< "$listed"
sram_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/fakeram_256x128.v
for file in "${files[@]}" "$sram_model" tests/cell_models.v tb/masbate_cfo_tb.sv tests/cases/registers.hex; do
  if [ ! -f "$file" ]; then
    echo "run_registers: $file does not exist"
    exit 2
  fi
done

# DELIBERATE TEST FAULT
# The register file writes only seven bits of each gain's upper byte, so ki bit 7 keeps its reset value.
if [ "$fault" -eq 1 ]; then
  mkdir -p "$work/rtl"
  cp "${files[@]}" "$work/rtl/"
  sed -i 's/gain_registers\[16\*i+8+:8\] <= write_data\[15:8\];/gain_registers[16*i+8+:7] <= write_data[15:8];/' \
    "$work/rtl/cfo_regs.v"
  if cmp -s "$work/rtl/cfo_regs.v" rtl/cfo_regs.v; then
    echo "run_registers: the test fault did not change cfo_regs.v"
    exit 2
  fi
  echo "run_registers: deliberate test fault, ki bit 7 of every gain not written"
  files=()
  while read -r file; do
    files+=("$work/rtl/$(basename "$file")")
  done <<< "$listed"
fi

# BUILD
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  --Mdir "$work/obj" --cc --main --exe --top-module masbate_cfo_tb -o bench \
  --x-initial unique --x-assign unique "$sram_model" tests/cell_models.v "${files[@]}" \
  tb/masbate_cfo_tb.sv \
  > "$work/compile.log" 2>&1 || {
  tail -n 20 "$work/compile.log"
  echo "run_registers: compile failed"
  exit 2
}
make -s -C "$work/obj" -f Vmasbate_cfo_tb.mk -j 4 OPT_FAST=-O1 > "$work/build.log" 2>&1 || {
  tail -n 20 "$work/build.log"
  echo "run_registers: build failed"
  exit 2
}

# RUN
timeout 600 "$work/obj/bench" +verilator+seed+1 +test=registers +period_ns=0.941176 > "$work/run.log" 2>&1
grep -E '^(NOTE run|ERROR|BENCH)' "$work/run.log" | head -n 20
if grep -q '^BENCH PASS$' "$work/run.log"; then
  exit 0
fi
if grep -q '^BENCH FAIL' "$work/run.log"; then
  exit 1
fi
echo "run_registers: the bench ended without a verdict"
tail -n 5 "$work/run.log"
exit 2
