#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

if [[ $# -lt 1 ]]; then
  echo "usage: $0 GDS [ALLOWED_LAYER...]" >&2
  exit 1
fi
gds=$1
shift
[[ -f $gds ]] || { echo "missing input: $gds" >&2; exit 1; }
allowed=("$@")
[[ ${#allowed[@]} -gt 0 ]] || allowed=(Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4)
work=${MASKS_WORK:-$root/build/masks_test}
mkdir -p "$work"

# CASES
# Each case gives the exit status, the layers listed and a line of the log.
declare -A status=(
  [itself]=0 [renamed]=0 [metal3]=0 [via_moved]=0
  [base_layer]=1
  [truncated]=2 [top_renamed]=2 [unnamed_layer]=2
)
declare -A layers=(
  [itself]="" [renamed]="" [metal3]="Metal3.drawing" [via_moved]="Metal3.drawing Via3.drawing Metal4.drawing"
  [base_layer]="Activ.drawing"
)
declare -A message=(
  [itself]="PASS no layer differs" [renamed]="PASS no layer differs"
  [metal3]="PASS 1 differing layer is allowed" [via_moved]="PASS 3 differing layers are allowed"
  [base_layer]="not allowed to change: Activ.drawing (1/0)"
  [truncated]="cannot read" [top_renamed]="top cells differ" [unnamed_layer]="without a name in the layer table"
)
order=(itself renamed metal3 via_moved base_layer truncated top_renamed unnamed_layer)

# The copies are large, so they are removed once compared.
copies=()
trap 'rm -f "${copies[@]}"' EXIT

# COPIES
for name in "${order[@]}"; do
  [[ $name == itself ]] || copies+=("$work/$name.gds")
done
python3 "$here/mutate.py" "$gds" "$work" "${order[@]:1}" | tee "$work/copies.log"

# COMPARISONS
faults=0
for name in "${order[@]}"; do
  copy=$work/$name.gds
  [[ $name == itself ]] && copy=$gds
  rm -f "$work/$name.txt"
  result=0
  python3 "$root/scripts/compare_masks.py" "$gds" "$copy" --allow "${allowed[@]}" --out "$work/$name.txt" \
    >"$work/$name.log" 2>&1 || result=$?
  listed=""
  if [[ -f $work/$name.txt ]]; then
    listed=$(awk 'NR > 1 && $2 ~ /^[0-9]+\/[0-9]+$/ { printf "%s%s", sep, $1; sep = " " }' "$work/$name.txt")
  fi
  problems=()
  [[ $result == "${status[$name]}" ]] || problems+=("exit $result, expected ${status[$name]}")
  if [[ -v layers[$name] && $listed != "${layers[$name]}" ]]; then
    problems+=("layers '$listed', expected '${layers[$name]}'")
  fi
  grep -qF "${message[$name]}" "$work/$name.log" || problems+=("no line '${message[$name]}'")
  if [[ ${#problems[@]} -eq 0 ]]; then
    echo "passed $name: exit $result, layers '${listed}'"
  else
    echo "failed $name: $(IFS=';'; echo "${problems[*]}")"
    sed 's/^/  /' "$work/$name.log"
    faults=$((faults + 1))
  fi
done
grep -h "^compared" "$work"/*.log | sed 's/^/  /' || true
exit $((faults > 0))
