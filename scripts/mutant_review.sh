#!/usr/bin/env bash
# Review draws of the mutants: the sign-off's default draw and seeds 1 to 8
# of each configuration, sources, benches and mutants only, each draw in its
# own output folder. Draws run side by side at a pinned thread count.
#
#   scripts/mutant_review.sh OUT_DIR [CONFIG ...]
#
# Environment: REVIEW_SEEDS (default "default 1 2 3 4 5 6 7 8"), REVIEW_JOBS
# (draws at once, default 3), REVIEW_THREADS (cores per draw, default 4).
# A draw's folder is OUT_DIR/NAME_SEED with its log beside it. The summary
# (scripts/mutant_review.py) fails when a draw left no mutant table.

set -u -o pipefail

out=${1:?usage: scripts/mutant_review.sh OUT_DIR [CONFIG ...]}
shift
configs=("$@")
if [ ${#configs[@]} -eq 0 ]; then
  configs=(signoff/hdr_lane.toml signoff/hdr_top.toml signoff/hdr_top_eco.toml)
fi
seeds=${REVIEW_SEEDS:-default 1 2 3 4 5 6 7 8}
jobs=${REVIEW_JOBS:-3}
threads=${REVIEW_THREADS:-4}

mkdir -p "$out"
list=$out/draws.txt
: > "$list"
for config in "${configs[@]}"; do
  for seed in $seeds; do
    echo "$config $seed" >> "$list"
  done
done

draw() {
  local config=$1 seed=$2 out=$3 threads=$4
  local name seed_option folder
  name=$(basename "$config" .toml)
  folder=$out/${name}_${seed}
  seed_option=()
  if [ "$seed" != default ]; then
    seed_option=(--seed "$seed")
  fi
  local start=$SECONDS
  signoff run "$config" --only design,bench,mutants -j "$threads" "${seed_option[@]}" --out "$folder" \
    > "$folder.log" 2>&1
  local status=$?
  echo "$name seed $seed: exit $status, $((SECONDS - start)) s, $(tail -n 1 "$folder.log")"
  return 0
}
export -f draw

xargs -P "$jobs" -L 1 bash -c 'draw "$0" "$1" "'"$out"'" "'"$threads"'"' < "$list"
python3 scripts/mutant_review.py "$out" $(for config in "${configs[@]}"; do basename "$config" .toml; done)
