#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/../.."

usage() {
  echo "usage: scripts/xcheck/run.sh [--work DIR] [--netlist TOP_NETLIST TILE_NETLIST]" >&2
  exit 1
}

cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
work=build/xcheck
mode=rtl

while [ $# -gt 0 ]; do
  case "$1" in
    --work)
      [ $# -ge 2 ] || usage
      work=$2
      shift 2
      ;;
    --netlist)
      [ $# -ge 3 ] || usage
      mode=netlist
      sources=("$2" "$3")
      shift 3
      ;;
    *)
      usage
      ;;
  esac
done

mkdir -p "$work"

if [ "$mode" = netlist ]; then
  for file in "${sources[@]}"; do
    if [ ! -s "$file" ]; then
      echo "xcheck FAIL: netlist $file not found" >&2
      exit 1
    fi
  done
  kit=("$cells"/asap7sc7p5t_*_RVT_*.v "$cells/empty.v")
  models=("${kit[@]}")

  # The kit has models of the RVT cells only. The LVT and SLVT cells share
  # their function, so renamed copies are built here.
  for flavour in L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "${kit[@]}" > "$work/cells_$flavour.v"
    models+=("$work/cells_$flavour.v")
  done
else
  read -r -a sources < <(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  models=("$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v")
fi

iverilog -g2012 -s xcheck_tb -o "$work/$mode.vvp" \
  scripts/xcheck/xcheck_tb.sv scripts/xcheck/fakeram_256x64.v \
  "${sources[@]}" "${models[@]}" 2>&1 | tee "$work/$mode.compile.log"

vvp -n "$work/$mode.vvp" | tee "$work/$mode.log"
grep -q "^xcheck PASS" "$work/$mode.log"
