#!/usr/bin/env bash
# Static IR drop of the routed block at several phases of the bump grid.
# Usage: scripts/ir_phases.sh [-j PARALLEL] X:Y ...   (phases as fractions of the pitch)
# Each phase gets its own feed-point file and its own sign-off output folder;
# the table at the end gives both nets' drop, or FAIL where a run gave none.
set -u
cd "$(dirname "$0")/.."

parallel=4
if [ "${1:-}" = "-j" ]; then
  parallel=$2
  shift 2
fi
[ $# -gt 0 ] || { echo "usage: $0 [-j N] X:Y ..."; exit 2; }

DEF=${DEF:-build/dwb/eco/dwb.def}
WORK=build/ir_phases
mkdir -p "$WORK"

run_phase() {
  local x=$1 y=$2 tag=$3
  python3 scripts/ir_sources.py "$DEF" --x-phase "$x" --y-phase "$y" --output "$WORK/$tag.toml" || return 1
  signoff run signoff/dwb.toml --only power,ir -v -D bump_map="$WORK/$tag.toml" --out "build/signoff/ir_$tag" \
    > "$WORK/$tag.log" 2>&1
}

for phase in "$@"; do
  x=${phase%:*}
  y=${phase#*:}
  tag="x${x}_y${y}"
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
    wait -n
  done
  echo "phase $phase: build/signoff/ir_$tag"
  run_phase "$x" "$y" "$tag" &
done
wait

# Table of the drops, from each run's report lines
status=0
printf '%-8s %-8s %-34s %-34s %s\n' "x phase" "y phase" "VDD" "VSS" "bumps (VDD; VSS)"
for phase in "$@"; do
  x=${phase%:*}
  y=${phase#*:}
  tag="x${x}_y${y}"
  row=()
  for net in VDD VSS; do
    line=$(grep -E "^\s+(pass|fail) drop/$net: " "$WORK/$tag.log" 2>/dev/null | head -1)
    if [ -z "$line" ]; then
      row+=("FAIL: no figure")
      status=1
    else
      row+=("$(echo "$line" | sed -E 's/^\s+(pass|fail) drop\/[A-Z]+: ([0-9.]+) %.*/\2 % \1/')")
      echo "$line" | grep -q "^\s*fail" && status=1
    fi
  done
  counts=$(grep -h -o -E "^# (VDD|VSS): [0-9]+ bumps" "$WORK/$tag.toml" 2>/dev/null | awk '{print $3}' | paste -sd ';')
  printf '%-8s %-8s %-34s %-34s %s\n' "$x" "$y" "${row[0]}" "${row[1]}" "$counts"
done
exit $status
