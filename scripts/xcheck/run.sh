#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/../.."

cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
work=build/xcheck
mkdir -p "$work"

if [ "${1:-}" = "--netlist" ]; then
  shift
  mode=netlist
  sources=("$@")
  kit=("$cells"/asap7sc7p5t_*_RVT_*.v "$cells/empty.v")
  models=("${kit[@]}")

  # The kit has models of the RVT cells only. The LVT and SLVT cells share
  # their function, so renamed copies are built here.
  for flavour in L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "${kit[@]}" > "$work/cells_$flavour.v"
    models+=("$work/cells_$flavour.v")
  done
else
  mode=rtl
  read -r -a sources < <(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  models=("$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v")
fi

if [ ${#sources[@]} -eq 0 ]; then
  echo "usage: scripts/xcheck/run.sh [--netlist FILE...]" >&2
  exit 1
fi

iverilog -g2012 -s xcheck_tb -o "$work/$mode.vvp" \
  scripts/xcheck/xcheck_tb.sv scripts/xcheck/fakeram_256x64.v \
  "${sources[@]}" "${models[@]}" 2>&1 | tee "$work/$mode.compile.log"

vvp -n "$work/$mode.vvp" | tee "$work/$mode.log"
grep -q "^xcheck PASS" "$work/$mode.log"
