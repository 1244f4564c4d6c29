#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: scripts/handoff/manifest.sh BLOCK BUILD_DIR HANDOFF_DIR" >&2
  exit 2
fi
block=$1
build=$(cd "$2" && pwd)
folder=$(cd "$3" && pwd)
cd "$(dirname "$0")/../.."

final=$build/results/asap7/$block/eco
logs=$build/logs/asap7/$block
stamp() { date -u -r "$1" '+%Y-%m-%d %H:%M UTC'; }
sha() { sha1sum "$1" | cut -d' ' -f1; }

# commit
commit=$(git rev-parse HEAD)
describe=$(git describe --always --dirty)
changed=$(git status --porcelain --untracked-files=no | awk '{print $2}')

# corners of the Liberty views
corner_line() {
  local file=$folder/${block}_$1.lib
  local voltage temperature
  voltage=$(sed -n 's/^ *nom_voltage *: *\([0-9.]*\).*/\1/p' "$file")
  temperature=$(sed -n 's/^ *nom_temperature *: *\([0-9.-]*\).*/\1/p' "$file")
  printf '  %-4s %-3s %5s V %6s C  %s\n' "$1" "$2" "$voltage" "$temperature" "$(basename "$file")"
}

{
  echo "# written by scripts/handoff/manifest.sh"
  echo "level      $block"
  echo "commit     $commit ($describe)"
  if [ -z "$changed" ]; then
    echo "checkout   clean"
  else
    echo "checkout   dirty, $(echo "$changed" | wc -l) tracked files changed:"
    echo "$changed" | sed 's/^/  /'
  fi
  echo "written    $(date -u '+%Y-%m-%d %H:%M UTC')"
  echo
  echo "run        $build"
  echo "database   results/asap7/$block/eco/6_final.odb, $(stamp "$final/6_final.odb"), sha1 $(sha "$final/6_final.odb")"
  if [ -r "$logs/base/eco.log" ]; then
    echo "eco step   logs/asap7/$block/base/eco.log, $(stamp "$logs/base/eco.log"):"
    sed -n '/^after the eco/,$p' "$logs/base/eco.log" | grep -E '^(worst slack|tns)' | sed 's/^/  /'
  else
    echo "eco step   no log at logs/asap7/$block/base/eco.log"
  fi

  # The tile views that the top's final layout was built and timed with.
  if [ "$block" = dem_top ]; then
    echo
    tile_gds=$(grep -o '/[^ ]*\.gds' "$logs/eco/6_1_merge.log" 2>/dev/null | grep -v '/platforms/' | head -n 1 || true)
    handed=$build/../handoff/dem_tile/dem_tile.gds
    if [ -z "$tile_gds" ]; then
      echo "tile layout   not named in logs/asap7/$block/eco/6_1_merge.log"
    elif [ ! -r "$tile_gds" ]; then
      echo "tile layout   merged from $tile_gds, which is gone"
    elif [ -r "$handed" ] && cmp -s "$tile_gds" "$handed"; then
      echo "tile layout   merged from $tile_gds, the same as handoff/dem_tile/dem_tile.gds"
    else
      echo "tile layout   merged from $tile_gds (sha1 $(sha "$tile_gds")), NOT the tile's hand-off GDS"
    fi
    timed=$(grep -o 'read_liberty -corner [a-z]* [^ ]*/dem_tile_[a-z]*\.lib' "$logs/base/eco.log" 2>/dev/null | awk '{print $3, $4}' || true)
    echo "tile timing   as read by the eco step:"
    echo "${timed:-none found}" | sed 's/^/  /'
    empty=$(sed -n 's/.*GDS_ALLOW_EMPTY=\(.*\)/\1/p' "$logs/eco/6_1_merge.log" 2>/dev/null | head -n 1 || true)
    echo "abstract only ${empty:-none}: an empty cell in $block.gds, to be replaced by the memory's own layout"
  fi

  echo
  echo "corners"
  corner_line slow SS
  corner_line typ TT
  corner_line fast FF
  echo "           The Liberty views are the flow's own. Their setup and hold arcs include the 5%"
  echo "           on-chip variation of the functional constraints as tables over the data pin's"
  echo "           transition, each clocked output has a second arc from its shortest path, and"
  echo "           a tile's clock pin is timed with the edge that the top drives (flow/lib/view_ocv.tcl)."
  echo "           Their delay arcs are nominal, to be derated by the integrator like any cell's."
  echo "parasitics $block.spef for SS, TT and FF. Sign-off extracts every corner with the kit's one rule"
  echo "           set (rcx_patterns.rules, model 0), so the three corners share one extraction."
  echo
  echo "modes"
  echo "  func   ${block}_func.sdc   constraints/${block}_func.sdc, as resolved on the final layout"
  echo "  shift  ${block}_shift.sdc  constraints/${block}_shift.sdc, as resolved on the final layout"
  echo "  flow   ${block}_flow.sdc   func with the flow's additions, which the steps from the clock tree on were repaired against"
  echo
  echo "files"
  for file in "$folder"/*; do
    name=$(basename "$file")
    [ "$name" = manifest.txt ] || [ "$name" = manifest.part ] && continue
    printf '  %s %11d  %s\n' "$(sha "$file")" "$(stat -c %s "$file")" "$name"
  done
} > "$folder/manifest.part"
mv "$folder/manifest.part" "$folder/manifest.txt"
