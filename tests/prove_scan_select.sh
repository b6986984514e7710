#!/bin/bash
# With scan_en at 0 the kit's scan flop stores D whatever SI holds, which is the proof behind the
# functional constraints' exception on the SI pins. --fault proves the same with SE at 1, which must fail.
set -u
cd "$(dirname "$0")/.."
select=0
if [ "${1:-}" = "--fault" ]; then
  select=1
fi
lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
[ -f "$lib" ] || { echo "missing $lib"; exit 2; }
command -v yosys >/dev/null || { echo "missing yosys"; exit 2; }
log=$(mktemp)
yosys -q -l "$log" -p "
read_liberty -ignore_miss_func $lib
read_verilog tests/scan_select/scan_select.v
hierarchy -top scan_select
flatten
proc
opt_clean
sat -tempinduct -prove differ 0 -set se $select -set-init-zero -seq 1 -show-inputs -verify
" > /dev/null 2>&1
status=$?
if grep -q "Induction step proven: SUCCESS!" "$log" && [ $status -eq 0 ]; then
  echo "proved: SI does not reach the stored value with SE at $select"
  exit 0
fi
if [ $status -ne 0 ] && grep -q "failed\|FAIL" "$log"; then
  echo "not proved with SE at $select"
  grep -m3 -i "fail" "$log"
  exit 1
fi
echo "the proof did not run to a verdict"
tail -n 20 "$log"
exit 2
