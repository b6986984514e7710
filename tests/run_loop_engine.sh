#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

for tool in iverilog vvp; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "run_loop_engine: $tool is not on PATH"
    exit 2
  fi
done

# BUILD
iverilog -g2012 -s loop_engine_tb -o "$work/loop_engine_tb.vvp" \
  "$root/tests/loop_engine_tb.v" \
  "$root/rtl/cfo_loop_engine.v" \
  "$root/rtl/cfo_sincos.v" \
  "$root/rtl/cfo_cosine_table.v" || exit 1

# RUN
vvp -n "$work/loop_engine_tb.vvp" | tee "$work/loop_engine.log"
status=${PIPESTATUS[0]}

# VERDICT
cycles=$(sed -n 's/^FIGURE nco_loop_cycles \([0-9][0-9]*\)$/\1/p' "$work/loop_engine.log")
if [ -z "$cycles" ]; then
  echo "run_loop_engine: no FIGURE nco_loop_cycles line"
  exit 1
fi
if [ "$cycles" -gt 10 ]; then
  echo "run_loop_engine: NCO loop of $cycles cycles is over 10"
  exit 1
fi
if ! grep -qx 'LOOP ENGINE PASS' "$work/loop_engine.log"; then
  echo "run_loop_engine: no LOOP ENGINE PASS line"
  exit 1
fi
if [ "$status" -ne 0 ]; then
  echo "run_loop_engine: simulator exit status $status"
  exit 1
fi
