#!/bin/bash
set -euo pipefail
build=$(realpath "$1")
platform=$FLOW_HOME/platforms/asap7

# The layer map's LEF list is read relative to the DEF, so the run-time copy names every LEF by its full path.
lefs="<lef-files>$platform/lef/asap7_tech_1x_201209.lef</lef-files>"
for lef in asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef; do
  lefs="$lefs<lef-files>$platform/lef/$lef</lef-files>"
done
sed "s|<lef-files>.*</lef-files>|$lefs|" "$platform/KLayout/asap7.lyt" > "$build/klayout.lyt"

rm -f "$build/final.gds"

# The SRAM model has no layout: its cell stays empty in the stream, as an abstract.
GDS_ALLOW_EMPTY=fakeram_256x128 klayout -zz \
  -rd design_name=masbate_cfo \
  -rd in_def="$build/final.def" \
  -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds" \
  -rd config_file= \
  -rd seal_file= \
  -rd layer_map= \
  -rd out_file="$build/final.gds" \
  -rd tech_file="$build/klayout.lyt" \
  -rm "$FLOW_HOME/util/def2stream.py" 2>&1 | tee "$build/gds.log"

# KLayout leaves with status 0 after an error in the script, so its log and the stream are checked.
if grep -q "ERROR" "$build/gds.log" || [ ! -s "$build/final.gds" ]; then
  echo "gds: streaming failed"
  exit 1
fi
