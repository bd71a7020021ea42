#!/bin/sh
# Standard cell models for gate-level runs
set -eu

out=${1:?usage: cell_models.sh OUTPUT}
models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

# Rename copies of the RVT models for the LVT and SLVT cells
# The kit has behavioural models for its RVT cells only, and the other threshold voltages have the same functions.
files=$(ls "$models"/asap7sc7p5t_*_RVT_TT_*.v)
if [ "$(echo "$files" | wc -l)" -ne 5 ]; then
  echo "expected five RVT model files in $models, found: $files" >&2
  exit 1
fi
mkdir -p "$(dirname "$out")"
for vt in L SL; do
  for file in $files; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file"
  done
done > "$out.new"
mv "$out.new" "$out"
echo "cell models: $(grep -c '^module' "$out") modules in $out"
