#!/usr/bin/env bash
set -uo pipefail

usage() {
  cat >&2 <<'EOF'
usage: scripts/handoff/boundary.sh [--tile DIR] [--top DIR] [--corner slow|fast] [--count N] [--out DIR]

Times the top's worst paths into and out of the tiles in the functional mode
with the tile's Liberty view, times the same paths flat with the tile's
netlist and SPEF, and prints both slacks and their difference (Liberty minus
flat, in ps). DIR defaults to build/handoff/dem_tile and build/handoff/dem_top.
The last line is BOUNDARY DONE or BOUNDARY FAIL.
EOF
  exit 2
}

caller=$PWD
given() {
  case $1 in
    /*) echo "$1" ;;
    *) echo "$caller/$1" ;;
  esac
}

cd "$(dirname "$0")/../.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
tile=$PWD/build/handoff/dem_tile
top=$PWD/build/handoff/dem_top
corners=(slow fast)
count=10
out=$PWD/build/handoff/boundary

while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case $1 in
    --tile) tile=$(given "$2") ;;
    --top) top=$(given "$2") ;;
    --corner) corners=("$2") ;;
    --count) count=$2 ;;
    --out) out=$(given "$2") ;;
    *) usage ;;
  esac
  shift 2
done

# inputs
missing=0
for file in "$top/dem_top.v" "$top/dem_top.spef" "$top/dem_top_func.sdc" "$tile/dem_tile.v" "$tile/dem_tile.spef"; do
  [ -s "$file" ] || { echo "missing $file"; missing=1; }
done
for corner in "${corners[@]}"; do
  [ -s "$tile/dem_tile_$corner.lib" ] || { echo "missing $tile/dem_tile_$corner.lib"; missing=1; }
done
if [ $missing -ne 0 ]; then
  echo "BOUNDARY FAIL"
  exit 1
fi
mkdir -p "$out"

print() {
  make -s -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/$1/config.mk" WORK_HOME="$out/flow" "print-$2" | sed "s/^$2: //"
}
ram_lib=$(print dem_top RAM_LIB)

# Both corners run side by side, first with the tile's Liberty view and then
# flat, since the flat run takes its paths from the other.
run() {
  local corner=$1 role=$2 libs=$3 netlists=$4
  BOUNDARY_ROLE=$role BOUNDARY_CORNER=$corner BOUNDARY_COUNT=$count BOUNDARY_LIBS=$libs BOUNDARY_NETLISTS=$netlists \
    BOUNDARY_TOP_SPEF=$top/dem_top.spef BOUNDARY_TILE_SPEF=$tile/dem_tile.spef BOUNDARY_SDC=$top/dem_top_func.sdc \
    BOUNDARY_PATHS=$out/$corner.paths BOUNDARY_OUT=$out/$corner.compared \
    sta -threads 1 -no_splash -exit scripts/handoff/boundary.tcl > "$out/${corner}_$role.log" 2>&1
  echo $? > "$out/${corner}_$role.status"
}
started=$(date +%s)
rm -f "$out"/*.paths "$out"/*.compared "$out"/*.status
for corner in "${corners[@]}"; do
  run "$corner" abstract "$(print dem_tile "${corner^^}_LIB_FILES") $ram_lib $tile/dem_tile_$corner.lib" "$top/dem_top.v" &
done
wait
for corner in "${corners[@]}"; do
  if [ -s "$out/$corner.paths" ]; then
    run "$corner" flat "$(print dem_tile "${corner^^}_LIB_FILES") $ram_lib" "$tile/dem_tile.v $top/dem_top.v" &
  fi
done
wait

failed=0
for corner in "${corners[@]}"; do
  for role in abstract flat; do
    status=$(cat "$out/${corner}_$role.status" 2>/dev/null || echo 1)
    if [ "$status" -ne 0 ]; then
      echo "$corner $role: failed, see $out/${corner}_$role.log"
      grep '^fail:' "$out/${corner}_$role.log"
      failed=1
    fi
  done
  [ -s "$out/$corner.compared" ] || { failed=1; continue; }

  printf '\n%s\n' "$corner, func"
  printf '%-5s %-4s %-34s %-52s %-64s %8s %8s %8s\n' check dir "tile pin" "top side" "tile side (flat)" liberty flat diff
  while IFS=$'\t' read -r check direction crossing outside inside liberty flat; do
    if [ "$flat" = none ] || [ "$liberty" = none ]; then
      difference=none
      failed=1
    else
      difference=$(awk -v a="$liberty" -v b="$flat" 'BEGIN { printf "%+.1f", a - b }')
    fi
    printf '%-5s %-4s %-34s %-52s %-64s %8s %8s %8s\n' "$check" "$direction" "$crossing" "$outside" "$inside" "$liberty" "$flat" "$difference"
  done < "$out/$corner.compared"

  # largest difference of each kind
  awk -F '\t' -v corner="$corner" '$6 != "none" && $7 != "none" {
         key = $1 " " $2; d = $6 - $7
         if (!(key in worst) || (d < 0 ? -d : d) > (worst[key] < 0 ? -worst[key] : worst[key])) worst[key] = d }
       END { for (key in worst) printf "largest difference %s %s: %+.1f ps\n", corner, key, worst[key] }' \
    "$out/$corner.compared" | sort
done
echo "$(( $(date +%s) - started )) s"

if [ $failed -ne 0 ]; then
  echo "BOUNDARY FAIL"
  exit 1
fi
echo "BOUNDARY DONE"
