#!/usr/bin/env bash
# Flat sta runs of both levels in every mode and corner, four at a time
#
#   scripts/flat_run.sh SCRIPT.tcl [--slice DB] [--chip DB] [--modes "func shift capture"]
#                       [--corners "slow fast"] [--out DIR] [--constraints DIR]
#
# The databases default to FLAT_SLICE_DB and FLAT_CHIP_DB, else to each level's latest stage.
# Exit 1 when a run closes with RESULT MISS, 2 when a run or its inputs fail.
set -uo pipefail
cd "$(dirname "$0")/.."

script=${1:?usage: scripts/flat_run.sh SCRIPT.tcl [--slice DB] [--chip DB] [--modes M] [--corners C] [--out DIR]}
shift
slice_db=${FLAT_SLICE_DB:-}
chip_db=${FLAT_CHIP_DB:-}
modes="func shift capture"
corners="slow fast"
out=${FLAT_OUT:-build/checks_c/flat}
while [ $# -gt 0 ]; do
  case $1 in
    --slice) slice_db=$2; shift 2 ;;
    --chip) chip_db=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --constraints) export FLAT_CONSTRAINTS=$2; shift 2 ;;
    *) echo "flat_run: unknown option $1" >&2; exit 2 ;;
  esac
done
for tool in sta openroad; do
  command -v $tool >/dev/null || { echo "flat_run: $tool is not installed" >&2; exit 2; }
done
[ -f "$script" ] || { echo "flat_run: no script $script" >&2; exit 2; }
for corner in $corners; do
  case $corner in slow|fast|typ) ;; *) echo "flat_run: unknown corner $corner" >&2; exit 2 ;; esac
done

export FLAT_VIEWS=$out/views
mkdir -p "$FLAT_VIEWS"

# latest database of a level
# The top's setup fix after its timing ECO, or else the ECO, where it exists, is the final
# database.
latest() {
  local variant
  for variant in eco_fix eco; do
    local final=build/flow/$1/results/ihp-sg13g2/$1/$variant/6_final.odb
    if [ -f "$final" ]; then echo "$final"; return; fi
  done
  local results=build/flow/$1/results/ihp-sg13g2/$1/base
  for stage in 6_final 5_route 5_1_grt 4_cts 3_place; do
    if [ -f "$results/$stage.odb" ]; then echo "$results/$stage.odb"; return; fi
  done
  echo "flat_run: $1 has no placed database under $results" >&2
  return 1
}

# RC corners
# Each routed level is extracted again as sign-off extracts it (scripts/slice_extract.tcl: the
# flow's rules, the kit's cut resistances, capacitance 12% up for max RC at slow and down for
# min RC at fast), so that flat timing and sign-off read the same parasitics.
rules=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/rcx_patterns.rules
[ -f "$rules" ] || { echo "flat_run: no extraction rules $rules" >&2; exit 2; }

# views
# The databases are copied first, since the flow may rewrite them while we read.
# FLAT_KEEP_VIEWS=1 reuses the last run's views, so that several checks see the same ones.
if [ "${FLAT_KEEP_VIEWS:-0}" != 1 ]; then
  [ -n "$slice_db" ] || slice_db=$(latest search_slice) || exit 2
  [ -n "$chip_db" ] || chip_db=$(latest peafowl_chip) || exit 2
  for db in "$slice_db" "$chip_db"; do
    [ -f "$db" ] || { echo "flat_run: no database $db" >&2; exit 2; }
  done
  rm -f "$FLAT_VIEWS"/*
  for level in search_slice peafowl_chip; do
    db=$([ $level = search_slice ] && echo "$slice_db" || echo "$chip_db")
    stage=$(basename "$db" .odb)
    cp "$db" "$FLAT_VIEWS/$level.odb"
    spef=$(dirname "$db")/6_final.spef
    [ "$stage" = 6_final ] && [ -f "$spef" ] && cp "$spef" "$FLAT_VIEWS/$level.spef"
    sdc=$(dirname "$db")/$stage.sdc
    [ -f "$sdc" ] && cp "$sdc" "$FLAT_VIEWS/$level.sdc"
    sha256sum "$FLAT_VIEWS/$level.odb" | cut -d' ' -f1 > "$FLAT_VIEWS/$level.sha256"
    echo "$stage" > "$FLAT_VIEWS/$level.stage"
    echo "$db" > "$FLAT_VIEWS/$level.source"
    if [ -f "$FLAT_VIEWS/$level.spef" ]; then
      VIEW_DB=$FLAT_VIEWS/$level.odb VIEW_SOURCE=$db VIEW_SDC=$FLAT_VIEWS/$level.sdc VIEW_OUT=$FLAT_VIEWS VIEW_SKIP_PARASITICS=1 \
        openroad -no_init -exit scripts/level_views.tcl > "$FLAT_VIEWS/$level.log" 2>&1 || { cat "$FLAT_VIEWS/$level.log" >&2; exit 2; }
      EXTRACT_DB=$FLAT_VIEWS/$level.odb EXTRACT_OUT=$FLAT_VIEWS/$level EXTRACT_RULES=$rules \
        openroad -no_splash -threads 4 -exit scripts/slice_extract.tcl > "$FLAT_VIEWS/$level.extract.log" 2>&1 \
        || { tail "$FLAT_VIEWS/$level.extract.log" >&2; exit 2; }
      : > "$FLAT_VIEWS/$level.parasitics"
      for corner in slow fast typ; do
        [ -s "$FLAT_VIEWS/${level}_$corner.spef" ] || { echo "flat_run: extraction wrote no $corner SPEF for $level" >&2; exit 2; }
        echo "$corner: extracted from $db as at sign-off, $(grep -m1 '^\*C_UNIT' "$FLAT_VIEWS/${level}_$corner.spef")" >> "$FLAT_VIEWS/$level.parasitics"
      done
      rm "$FLAT_VIEWS/$level.spef"
    else
      # Without a routed SPEF the views come from placement estimates, slow and fast only.
      VIEW_DB=$FLAT_VIEWS/$level.odb VIEW_SOURCE=$db VIEW_SDC=$FLAT_VIEWS/$level.sdc VIEW_OUT=$FLAT_VIEWS \
        openroad -no_init -exit scripts/level_views.tcl > "$FLAT_VIEWS/$level.log" 2>&1 || { cat "$FLAT_VIEWS/$level.log" >&2; exit 2; }
    fi
    rm "$FLAT_VIEWS/$level.odb"
  done
fi
for level in search_slice peafowl_chip; do
  for file in $level.v $level.stage $level.source $level.sha256 $level.parasitics; do
    [ -s "$FLAT_VIEWS/$file" ] || { echo "flat_run: no $FLAT_VIEWS/$file" >&2; exit 2; }
  done
  for corner in $corners; do
    [ -s "$FLAT_VIEWS/${level}_$corner.spef" ] || { echo "flat_run: no $corner parasitics for $level in $FLAT_VIEWS" >&2; exit 2; }
  done
  echo "DATABASE $level $(cat "$FLAT_VIEWS/$level.source") sha256 $(cat "$FLAT_VIEWS/$level.sha256")"
done

# Clocks propagate once both levels have their trees.
export FLAT_PROPAGATED=1
for level in search_slice peafowl_chip; do
  case $(cat "$FLAT_VIEWS/$level.stage") in
    4_*|5_*|6_*) ;;
    *) FLAT_PROPAGATED=0 ;;
  esac
done
echo "CLOCKS $([ $FLAT_PROPAGATED = 1 ] && echo propagated || echo ideal, a level has no clock tree yet)"
echo "CONSTRAINTS ${FLAT_CONSTRAINTS:-constraints}"

# runs
name=$(basename "$script" .tcl)
runs=()
for mode in $modes; do
  for corner in $corners; do runs+=("$mode $corner"); done
done
rm -f "$out/${name}"_*.log "$out/${name}"_*.rc
printf '%s\n' "${runs[@]}" | xargs -P 4 -L 1 bash -c '
  FLAT_MODE=$0 FLAT_CORNER=$1 sta -no_init -no_splash -exit "'"$script"'" > "'"$out/$name"'_$0_$1.log" 2>&1
  echo $? > "'"$out/$name"'_$0_$1.rc"'

status=0
for run in "${runs[@]}"; do
  set -- $run
  log=$out/${name}_$1_$2.log
  rc=$(cat "$out/${name}_$1_$2.rc" 2>/dev/null || echo none)
  grep -E '^[A-Z]+ ' "$log" | grep -vE '^(Warning|Error|PARASITICS|RESULT) ' || true
  result=$(grep -E '^RESULT (PASS|MISS)$' "$log" | tail -1)
  if [ "$rc" != 0 ] || [ -z "$result" ]; then
    status=2
    echo "FAILED $1 $2: sta exited $rc without a result (see $log)"
    grep -E '^Error' "$log" | head -3
  elif [ "$result" = "RESULT MISS" ]; then
    [ $status = 2 ] || status=1
    echo "MISS $1 $2 (see $log)"
  fi
done
grep -h '^PARASITICS ' "$out/${name}"_*.log 2>/dev/null | sort -u
exit $status
