#!/bin/bash
# ======================================================================
# sim_models.sh
# Kit cell models for gate-level simulation
# ======================================================================

set -euo pipefail

kit_models=$1
out_dir=$(realpath -m "$2")

mkdir -p "$out_dir"
rm -f "$out_dir"/*.v

# The kit models only the regular threshold. The low and super-low
# thresholds behave alike, so their models are renamed copies. Flop
# outputs get 10 ps, so that in these zero-delay models no flop behind a
# deeper branch of the clock tree can take its neighbour's new value on
# the same edge.
for model in "$kit_models"/asap7sc7p5t_*_RVT_*.v; do
  name=$(basename "$model" .v)
  for vt in R L SL; do
    if [[ $name == *_SEQ_* ]]; then
      sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
             -e 's/^(\s*)buf \((QN?),/\1buf #0.01 (\2,/' \
             "$model" > "$out_dir/${name}_$vt.v"
    else
      sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$out_dir/${name}_$vt.v"
    fi
  done
done

# Tap, fill and decap cells
for vt in R L SL; do
  sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$kit_models/empty.v" > "$out_dir/empty_$vt.v"
done

# File list
ls "$out_dir"/*.v > "$out_dir/models.f"
