#!/bin/bash
# Lane testbench runs

set -u

cd "$(dirname "$0")/.."
build_dir=${BUILD_DIR:-build/lane_tb}

runs=(
  "+case=lane_workload +latency=100"
  "+case=lane_first"
  "+case=lane_long"
  "+case=lane_short"
  "+case=lane_edge_west +backpressure=30 +gaps=20 +seed=1"
  "+case=lane_edge_east +backpressure=60 +gaps=30 +seed=2"
  "+case=lane_bfp_max"
  "+case=lane_short +latency=1 +backpressure=80 +seed=3"
  "+case=lane_long +reset=1"
  "+case=lane_narrow_west +late_tile=16 +late_latency=1"
  "+case=lane_narrow_east +latency=1 +gaps=10 +backpressure=50 +reset=2 +reset_tile=3 +seed=6"
  "+case=lane_narrow_west +latency=600"
)

# Build the bench
echo "building hdr_lane_tb in $build_dir/obj"
mkdir -p "$build_dir"
if ! verilator --binary --timing --assert -j 4 -Wno-fatal --timescale 1ns/1ps \
    --top-module hdr_lane_tb -Mdir "$build_dir/obj" -o hdr_lane_tb \
    rtl/common/*.sv tb/models/*.sv rtl/lane/*.sv tb/hdr_lane_tb*.sv \
    > "$build_dir/build.log" 2>&1; then
  grep -E -A4 '%Error' "$build_dir/build.log" | head -40
  echo "build failed, see $build_dir/build.log"
  exit 1
fi

# Run every entry
passed=0
failed=0
total=${#runs[@]}
number=0
for plusargs in "${runs[@]}"; do
  number=$((number + 1))
  name=$(echo "$plusargs" | sed -e 's/+//g' -e 's/ /,/g')
  log="$build_dir/run_$number.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  timeout 300 "$build_dir/obj/hdr_lane_tb" $plusargs +period_ns=0.909 > "$log" 2>&1
  status=$?
  milliseconds=$((($(date +%s%N) - start) / 1000000))
  seconds=$(printf '%d.%02d' $((milliseconds / 1000)) $((milliseconds % 1000 / 10)))
  last=$(grep -v '^- ' "$log" | tail -n 1)
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | paste -sd ' ' -)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    passed=$((passed + 1))
    printf 'run %d/%d %-60s pass %6s s  %s\n' "$number" "$total" "$name" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    printf 'run %d/%d %-60s FAIL %6s s  see %s\n' "$number" "$total" "$name" "$seconds" "$log"
    grep -E -A4 '^MISMATCH|BENCH FAIL' "$log" | head -12 | sed 's/^/    /'
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
