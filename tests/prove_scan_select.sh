#!/bin/bash
# The proofs behind the two scan exceptions, from the kit's Liberty functions of every scan flop (SDFH
# and SDFL, in each threshold flavour):
#   --pin SI (default)  with scan_en at 0 a scan flop stores D whatever SI holds: the functional
#                       constraints' false path to the SI pins.
#   --pin D             with scan_en at 1 a scan flop stores SI whatever D holds: the shift
#                       constraints' false path to the D pins.
# Two flops share SE and the other data pin, the pin under proof is free on each, and an induction
# proves that their outputs never part. --fault proves the same with SE at the other value, which
# must fail. Exit 0 when every cell is proved, 1 when one is not, 2 when a proof cannot run.
set -u
cd "$(dirname "$0")/.."
pin=SI
fault=0
while [ $# -gt 0 ]; do
  case $1 in
    --pin) pin=${2:-}; shift 2 ;;
    --fault) fault=1; shift ;;
    *) echo "usage: $0 [--pin SI|D] [--fault]"; exit 2 ;;
  esac
done
case $pin in
  SI) other=D; select=0 ;;
  D) other=SI; select=1 ;;
  *) echo "--pin takes SI or D"; exit 2 ;;
esac
[ $fault -eq 1 ] && select=$((1 - select))
command -v yosys >/dev/null || { echo "missing yosys"; exit 2; }
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cells=0
unproved=0
for flavour in LVT SLVT RVT; do
  lib=$lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  [ -f "$lib" ] || { echo "missing $lib"; exit 2; }
  names=$(grep -o 'cell *( *SDF[HL]x[0-9]*_ASAP7_75t_[A-Z]*' "$lib" | sed 's/.*( *//')
  [ -n "$names" ] || { echo "no scan flop in $lib"; exit 2; }
  for cell in $names; do
    cells=$((cells + 1))
    sed -e "s/CELL/$cell/g" -e "s/\.SHARED(/.$other(/g" -e "s/\.FREE(/.$pin(/g" \
      tests/scan_select/scan_pair.v > "$work/$cell.v"
    log=$work/$cell.log
    yosys -q -l "$log" -p "
read_liberty -ignore_miss_func $lib
read_verilog $work/$cell.v
hierarchy -top scan_pair
flatten
proc
opt_clean
sat -tempinduct -prove differ 0 -set se $select -set-init-zero -seq 1 -show-inputs -verify
" > /dev/null 2>&1
    status=$?
    if grep -q "Induction step proven: SUCCESS!" "$log" && [ $status -eq 0 ]; then
      echo "proved: $cell, $pin does not reach the stored value with SE at $select"
    elif [ $status -ne 0 ] && grep -q "failed\|FAIL" "$log"; then
      echo "not proved: $cell, with SE at $select"
      grep -m3 -i "fail" "$log"
      unproved=$((unproved + 1))
    else
      echo "the proof of $cell did not run to a verdict"
      tail -n 20 "$log"
      exit 2
    fi
  done
done
echo "$cells scan flops, $unproved not proved"
[ $unproved -eq 0 ]
