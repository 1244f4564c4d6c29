#!/usr/bin/env bash
set -uo pipefail

usage() {
  cat >&2 <<'EOF'
usage: scripts/handoff/readback.sh [--break spef|liberty] FOLDER...

Reads every hand-off view of each level folder (build/handoff/dem_tile,
build/handoff/dem_top) back: the LEF in OpenROAD, the GDS in KLayout, and
each Liberty view with the netlists, the SPEF and every mode's SDC in sta.
The top's folder needs the tile's beside it. The last line is READBACK PASS
or READBACK FAIL.

--break spef     cuts the SPEF of the first folder after half its nets, in a copy
--break liberty  takes one pin out of the first folder's SS Liberty, in a copy
                 With --break the run must end in READBACK FAIL, and the
                 script exits 0 only then.

Logs go to $READBACK_WORK (default FOLDER/../readback), and READBACK_JOBS
sessions run at a time (default 2).
EOF
  exit 2
}

broken=
if [ "${1:-}" = "--break" ]; then
  broken=${2:-}
  case "$broken" in
    spef | liberty) ;;
    *) usage ;;
  esac
  shift 2
fi
[ $# -ge 1 ] || usage

folders=()
for folder in "$@"; do
  [ -d "$folder" ] || { echo "missing folder $folder"; echo "READBACK FAIL"; exit 1; }
  folders+=("$(cd "$folder" && pwd)")
done
work=${READBACK_WORK:-$(dirname "${folders[0]}")/readback}
jobs=${READBACK_JOBS:-2}
mkdir -p "$work"
work=$(cd "$work" && pwd)
cd "$(dirname "$0")/../.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# kit views, from the flow's own lists
print() {
  make -s -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/$1/config.mk" WORK_HOME="$work/flow" "print-$2" | sed "s/^$2: //"
}
declare -A kit_libs
for corner in slow typ fast; do
  kit_libs[$corner]=$(print dem_tile "${corner^^}_LIB_FILES")
done
kit_gds=$(print dem_tile GDS_FILES)
tech_lef=$(print dem_tile TECH_LEF)
ram_lib=$(print dem_top RAM_LIB)
for value in "${kit_libs[@]}" "$kit_gds" "$tech_lef" "$ram_lib"; do
  if [ -z "$value" ]; then
    echo "fail: the flow's kit lists could not be read"
    echo "READBACK FAIL"
    exit 1
  fi
done

# A damaged copy of the first folder: links to every view but the one broken.
if [ -n "$broken" ]; then
  original=${folders[0]}
  level=$(basename "$original")
  copy=$work/break-$broken/views/$level
  rm -rf "$copy"
  mkdir -p "$copy"
  for file in "$original"/*; do
    ln -s "$file" "$copy/"
  done
  case $broken in
    spef)
      rm "$copy/$level.spef"
      nets=$(grep -c '^\*D_NET' "$original/$level.spef")
      cut=$(grep -n '^\*D_NET' "$original/$level.spef" | sed -n "$(( nets / 2 + 1 ))p" | cut -d: -f1)
      head -n $(( cut - 1 )) "$original/$level.spef" > "$copy/$level.spef"
      echo "break: $level.spef cut after $(( nets / 2 )) of $nets nets"
      ;;
    liberty)
      rm "$copy/${level}_slow.lib"
      awk 'done == 0 && depth == 0 && /^[ \t]*pin\(/ { depth = 1; sub(/.*pin\("?/, ""); sub(/"?\).*/, ""); name = $0; next }
           depth > 0 { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) { done = 1; print "break: pin " name " taken out" > "/dev/stderr" } next }
           { print }' "$original/${level}_slow.lib" > "$copy/${level}_slow.lib"
      ;;
  esac
  folders[0]=$copy
  work=$work/break-$broken
fi

# the tile's views that the top is read with
tile=
for folder in "${folders[@]}"; do
  case $(basename "$folder") in
    dem_tile) tile=$folder ;;
    dem_top) [ -n "$tile" ] || tile=$(dirname "$(readlink -f "$folder/dem_top.lef")")/../dem_tile ;;
  esac
done

failed=0
fail() {
  echo "fail: $*"
  failed=1
}

# Each session's own failures come back as lines; warnings after its marker
# fail it too, since they mean a view that did not read cleanly.
session_result() {
  local log=$1 status=$2
  grep -E '^(lef|gds|dem_[a-z]+ [a-z]+ [a-z]+):|^fail:' "$log"
  sed -n '/^@@ views/,$p' "$log" | grep -iE '^(\[)?(warning|error)' | head -n 5 | sed 's/^/fail: /'
  if [ "$status" -ne 0 ] && ! grep -q '^fail:' "$log"; then
    echo "fail: $(basename "$log") ended with status $status"
  fi
  if sed -n '/^@@ views/,$p' "$log" | grep -qiE '^(\[)?(warning|error)' || [ "$status" -ne 0 ]; then
    return 1
  fi
}

for folder in "${folders[@]}"; do
  level=$(basename "$folder")
  [ "$level" = dem_tile ] || [ "$level" = dem_top ] || { fail "$folder is not a level's folder"; continue; }
  logs=$work/$level
  rm -rf "$logs"
  mkdir -p "$logs"
  echo "== $level ($folder)"

  missing=0
  for name in manifest.txt $level.gds $level.lef ${level}_slow.lib ${level}_typ.lib ${level}_fast.lib \
    $level.v ${level}_supply.v $level.spef ${level}_func.sdc ${level}_shift.sdc ${level}_flow.sdc; do
    [ -s "$folder/$name" ] || { fail "missing $name"; missing=1; }
  done
  if [ "$level" = dem_top ]; then
    for name in dem_tile.gds dem_tile_slow.lib dem_tile_typ.lib dem_tile_fast.lib; do
      [ -s "$tile/$name" ] || { fail "missing $tile/$name"; missing=1; }
    done
  fi
  [ $missing -eq 0 ] || continue

  # abstract
  READBACK_DESIGN=$level READBACK_LEF=$folder/$level.lef READBACK_TECH_LEF=$tech_lef READBACK_OUT=$logs \
    openroad -no_init -no_splash -exit -threads 1 scripts/handoff/readback_lef.tcl > "$logs/lef.log" 2>&1
  session_result "$logs/lef.log" $? || failed=1
  if [ ! -s "$logs/lef_pins.txt" ]; then
    fail "no pins read from $level.lef"
    continue
  fi
  read -r _ width height < <(grep '^size' "$logs/lef_pins.txt")

  # layout
  gds_options=(--design "$level" --size "$width" "$height" --kit $kit_gds)
  if [ "$level" = dem_top ]; then
    abstract=$(sed -n 's/^abstract only *\([^ :]*\).*/\1/p' "$folder/manifest.txt")
    gds_options+=(--abstract $abstract --tile-gds "$tile/dem_tile.gds")
  fi
  "${PYTHON_EXE:-python3}" scripts/handoff/readback_gds.py "$folder/$level.gds" "${gds_options[@]}" > "$logs/gds.log" 2>&1
  session_result "$logs/gds.log" $? || failed=1

  # timing views
  sessions=("slow func" "typ func" "fast func" "slow shift" "slow flow" "slow supply")
  for session in "${sessions[@]}"; do
    read -r corner mode <<< "$session"
    macro_libs=
    bare=
    kit=${kit_libs[$corner]}
    if [ "$level" = dem_top ]; then
      macro_libs=$tile/dem_tile_$corner.lib
      kit="$kit $ram_lib"
      bare=$abstract
    fi
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    (
      READBACK_DESIGN=$level READBACK_FOLDER=$folder READBACK_CORNER=$corner READBACK_MODE=$mode \
        READBACK_KIT_LIBS=$kit READBACK_MACRO_LIBS=$macro_libs READBACK_BARE_CELLS=$bare READBACK_PINS=$logs/lef_pins.txt \
        sta -threads 1 -no_splash -exit scripts/handoff/readback_timing.tcl > "$logs/${corner}_$mode.log" 2>&1
      echo $? > "$logs/${corner}_$mode.status"
    ) &
  done
  wait
  for session in "${sessions[@]}"; do
    read -r corner mode <<< "$session"
    session_result "$logs/${corner}_$mode.log" "$(cat "$logs/${corner}_$mode.status" 2>/dev/null || echo 1)" || failed=1
  done

  # both netlists hold the same instances
  plain=$(grep -o '[0-9]* instances' "$logs/slow_func.log" | head -n 1)
  supplied=$(grep -o '[0-9]* instances' "$logs/slow_supply.log" | head -n 1)
  if [ -z "$plain" ] || [ "$plain" != "$supplied" ]; then
    fail "$level.v has ${plain:-no count of} instances, ${level}_supply.v ${supplied:-no count of}"
  fi
done

if [ $failed -ne 0 ]; then
  echo "READBACK FAIL"
  [ -n "$broken" ] && exit 0
  exit 1
fi
echo "READBACK PASS"
[ -n "$broken" ] && exit 1
exit 0
