#!/usr/bin/env bash
# Checks of every landing

set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

# Run one named step and count its result
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name started"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of build/ci/$name.log:"
    tail -25 "build/ci/$name.log"
  fi
}

# Sign-off of the sources at both levels, side by side with the lane flow
step_background() {
  local name=$1
  shift
  ( "$@" > "build/ci/$name.log" 2>&1; echo $? > "build/ci/$name.status" ) &
}

# Release 1.2's sources: release 1.1's patches and its own applied to a
# copy, whose lane RTL the lane's sign-off reads
echo "ci: patched sources of release 1.2"
rm -f build/ci/*.status
step vec-sources make vec-src

echo "ci: sign-off of sources at both levels, in the background"
step_background lane-signoff signoff run signoff/hdr_lane.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/ci_lane
step_background top-signoff signoff run signoff/hdr_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_top

# Release 1.1's sources: the patches applied to a copy, then its sign-off
echo "ci: patched sources of release 1.1"
step eco-sources make eco-src
# Draw the mutants as make eco-signoff does
step_background eco-signoff signoff run signoff/hdr_top_eco.toml --only lock,design,bench,coverage,mutants --seed 2 -j 4 --out build/signoff/ci_eco

# Release 1.2's checks of the sources, and its sign-off on the default draw
step cause-race make cause-race
step cause-race-counts make cause-race-counts
step_background vec-signoff signoff run signoff/hdr_top_eco_vectors.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_vectors

# Release 2.0's sources: release 1.2's copy with the grade's patch, and its
# design descriptions at 0.8 ns, signed off as make GRADE=1250 does
echo "ci: sources of release 2.0, the 1.25 GHz grade"
step grade-sources make GRADE=1250 grade-src
step grade-cause-race make GRADE=1250 cause-race
step grade-cause-race-counts make GRADE=1250 cause-race-counts
step_background grade-lane-signoff signoff run signoff/hdr_lane_1250.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/ci_lane_1250
step_background grade-top-signoff signoff run signoff/hdr_top_1250.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_top_1250

step model python3 -m pytest -q model
step xcheck make xcheck
step lane-flow make lane-ci
step top-flow make top-ci
step memories make check-memories
step grade-lane-flow make GRADE=1250 lane-ci
step grade-top-flow make GRADE=1250 top-ci
step grade-memories make GRADE=1250 check-memories

# Collect the background steps
wait
for name in lane-signoff top-signoff eco-signoff vec-signoff grade-lane-signoff grade-top-signoff; do
  status=$(cat "build/ci/$name.status" 2>/dev/null || echo 1)
  tail -6 "build/ci/$name.log"
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED"
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
