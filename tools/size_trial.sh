#!/bin/bash
# slice size against its lane count: the slice and each of its units synthesized alone with the
# flow's synthesis script, at every lane count given; writes OUT/cells.csv
set -euo pipefail

out=${1:?usage: size_trial.sh OUT [LANES...]}
shift
lane_counts=${*:-2 3 4}
threads=${THREADS:-4}
sdc=flow/constraints/cfe_slice.sdc
slice_units="cfe_slice cfe_sig_lanes cfe_seed_queue cfe_grower cfe_label_xbar cfe_merge cfe_accum cfe_output cfe_table_port cfe_slice_ctrl"
top_units="cfe_reset cfe_ingress cfe_bmerge cfe_sorter cfe_egress cfe_ahb_bridge cfe_skid_buffer"

cells_of() {
  awk '$1 == "cells" { print $2 }' "$1/synth_results.txt"
}

synthesize() {
  local top=$1 folder=$2 constraints=$3
  shift 3
  mkdir -p "$folder"
  if ! gatesyn tools/synth.tcl top "$top" out "$folder" sdc "$constraints" threads "$threads" \
      files "$*" blackbox "" extra_libs "" > "$folder/synth.log" 2>&1; then
    echo "size trial: synthesis of $top failed, see $folder/synth.log" >&2
    exit 1
  fi
}

mkdir -p "$out"
echo "level,lanes,unit,cells" > "$out/cells.csv"

for lanes in $lane_counts; do
  source_copy=$out/L$lanes/rtl
  rm -rf "$source_copy"
  mkdir -p "$source_copy"
  cp -r rtl/common rtl/slice rtl/top "$source_copy/"
  sed -i -E "s/^(  parameter int LANES = )[0-9]+/\1$lanes/" "$source_copy"/slice/*.sv
  files="$(ls "$source_copy"/common/*.sv "$source_copy"/slice/*.sv | tr '\n' ' ')"
  for unit in $slice_units; do
    synthesize "$unit" "$out/L$lanes/$unit" "$sdc" $files
    echo "slice,$lanes,$unit,$(cells_of "$out/L$lanes/$unit")" >> "$out/cells.csv"
  done
done

# the top's units do not depend on the lane count
files="$(ls rtl/common/*.sv rtl/top/*.sv | grep -v cfe_top.sv | tr '\n' ' ')"
for unit in $top_units; do
  synthesize "$unit" "$out/top/$unit" flow/constraints/cfe_top.sdc $files
  echo "top,-,$unit,$(cells_of "$out/top/$unit")" >> "$out/cells.csv"
done

column -s, -t "$out/cells.csv"
