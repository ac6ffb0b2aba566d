#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

if [[ $# -lt 4 ]]; then
  echo "usage: $0 LEVEL DEF SPARES CHAINS [--used LIST] [CHECK_OPTION...]" >&2
  exit 1
fi
level=$1
def=$2
record=$3
chains=$4
shift 4

# OPTIONS
used=
options=()
while [[ $# -gt 0 ]]; do
  if [[ $1 == --used ]]; then
    [[ $# -ge 2 ]] || { echo "--used needs a file" >&2; exit 1; }
    used=$2
    shift 2
  else
    options+=("$1")
    shift
  fi
done
for file in "$def" "$record" "$chains" ${used:+"$used"}; do
  [[ -f $file ]] || { echo "missing input: $file" >&2; exit 1; }
done

# CASES
rows=("spare kinds" "spare record" "spare spread" "spare ties" "spare outputs open" "spares out of chains"
      "every scan flop in one chain")
declare -A expected=(
  [output_load]="spare outputs open"
  [group_removed]="spare spread"
  [moved]="spare record"
  [resized]="spare record"
  [tie_fanout]="spare ties"
  [untied_input]="spare ties"
  [record_garbled]="spare record"
  [record_missing]="spare record"
  [chained]="spares out of chains"
)
if [[ $level == correlator ]]; then
  rows+=("feedthrough repeaters")
  expected[repeater_resized]="feedthrough repeaters"
fi
if [[ -n $used ]]; then
  rows+=("used spares")
  expected[used_unlisted]="spare outputs open"
  expected[used_moved]="used spares"
fi
# A routed top keeps no blockages, and its wires are held off the instances instead.
if [[ $level == refiner ]] && ! sed -n '/^BLOCKAGES/,/^END BLOCKAGES/p' "$def" | grep -q "LAYER"; then
  rows+=("no top wire over instances")
  expected[wire_over_instance]="no top wire over instances"
fi
cases=("${!expected[@]}")

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

check() {
  local folder=$1
  local list=()
  [[ -z $used ]] || list=(--used "$folder/used_spares.txt")
  python3 "$root/scripts/check_floorplan.py" "$level" --def "$folder/layout.def" --spares "$folder/spares.txt" \
    --chains "$folder/scan_chains.txt" "${list[@]}" "${options[@]}" >"$folder/check.log" || true
}

# GOOD INPUT
mkdir -p "$work/good"
ln -s "$(realpath "$def")" "$work/good/layout.def"
ln -s "$(realpath "$record")" "$work/good/spares.txt"
ln -s "$(realpath "$chains")" "$work/good/scan_chains.txt"
[[ -z $used ]] || ln -s "$(realpath "$used")" "$work/good/used_spares.txt"
check "$work/good"
faults=0
for row in "${rows[@]}"; do
  if ! grep -q "^PASS $row:" "$work/good/check.log"; then
    echo "failed good: $row"
    faults=$((faults + 1))
  fi
done
if [[ $faults -gt 0 ]]; then
  grep -E "^FAIL" "$work/good/check.log" || true
fi
[[ $faults -gt 0 ]] || echo "passed good: ${#rows[@]} rows"

# MUTANTS
python3 "$here/mutate.py" "$def" "$record" "$chains" "$work" "${cases[@]}" ${used:+--used "$used"}
for name in $(printf '%s\n' "${cases[@]}" | sort); do
  check "$work/$name"
  if grep -q "^FAIL ${expected[$name]}:" "$work/$name/check.log"; then
    echo "caught $name: ${expected[$name]}"
  else
    echo "missed $name"
    faults=$((faults + 1))
  fi
done
exit $((faults > 0))
