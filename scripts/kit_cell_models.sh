#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# kit_cell_models.sh
# Run-time cell models for the LVT and SLVT flavours
# ------------------------------------------------------------------------------
# The kit ships simulation models under the RVT names only. The wrappers and
# netlists use LVT and SLVT cells, whose function is the same, so renamed
# copies are written into the build folder. Nothing here is committed.
set -euo pipefail

out="${1:?usage: kit_cell_models.sh OUT_DIR}"
source_dir="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell"
mkdir -p "${out}"

found=0
for model in "${source_dir}"/asap7sc7p5t_*_RVT_TT_*.v; do
  [ -f "${model}" ] || continue
  found=$((found + 1))
  name=$(basename "${model}" .v)
  for flavour in L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "${model}" >"${out}/${name}_${flavour}.v"
  done
done

if [ "${found}" -eq 0 ]; then
  echo "kit_cell_models: no cell models in ${source_dir}" >&2
  exit 1
fi
