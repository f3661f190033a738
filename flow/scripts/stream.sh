#!/usr/bin/env bash
# GDS stream of one level
set -euo pipefail

level="$1"
build="$2"
shift 2
platform="$FLOW_HOME/platforms/asap7"

# Write the KLayout technology beside the DEF
# Its LEF paths count from the DEF's folder, so the technology is written
# there; streamed from elsewhere, the GDS would lose its vias.
lefs=("$platform/lef/asap7_tech_1x_201209.lef")
for vt in L R SL; do
    lefs+=("$platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef")
done
lefs+=("$@")
echo "stream: technology for $level"
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$platform/KLayout/asap7.lyt" \
    --output "$build/klayout.lyt" \
    --lef-files "${lefs[@]}" \
    --reference-dir "$build"

# Merge the cells' and partitions' GDS into the routed DEF
# The kit's register files and SRAMs have no GDS and stay empty cells.
gds=""
for vt in L R SL; do
    gds="$gds $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds"
done
for extra in ${STREAM_GDS:-}; do
    gds="$gds $extra"
done
echo "stream: merging $level"
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name="$level" \
    -rd in_def="$build/final.def" \
    -rd in_files="$gds" \
    -rd seal_file="" \
    -rd out_file="$build/final.tmp.gds" \
    -rd tech_file="$build/klayout.lyt" \
    -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py"
mv "$build/final.tmp.gds" "$build/final.gds"
echo "stream: wrote $build/final.gds"
