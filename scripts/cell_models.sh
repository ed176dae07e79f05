#!/bin/bash
# Cell models for every threshold voltage

set -u -o pipefail
out=${1:?usage: scripts/cell_models.sh DIR}
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
sources=(
  "$kit/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$kit/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
)
for source in "${sources[@]}"; do
  [ -f "$source" ] || { echo "no cell model $source"; exit 1; }
done

# Copy the RVT models under each suffix, because the kit models RVT alone and the other flavours behave the same
mkdir -p "$out"
for vt in R L SL; do
  if [ ! -s "$out/asap7_$vt.v" ]; then
    cat "${sources[@]}" | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" > "$out/asap7_$vt.v.new"
    mv "$out/asap7_$vt.v.new" "$out/asap7_$vt.v"
    echo "wrote $out/asap7_$vt.v"
  fi
done
