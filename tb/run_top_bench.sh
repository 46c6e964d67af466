#!/bin/sh
# Top-level testbench runs

set -u
cd "$(dirname "$0")/.."

build_dir=${BUILD_DIR:-build/top_tb}
period_ns=0.909

# Runs, one plusargs entry a line, unless TOP_BENCH_RUNS gives others
default_runs='+case=top_workload +latency=100
+case=top_first
+case=top_multi
+case=top_edges
+case=top_multi +backpressure=40 +seed=5 +error=1 +wstall=100
+case=top_edges +backpressure=70 +latency=7 +seed=2
+case=top_edges +reset=core +backpressure=20 +seed=3
+case=top_first +reset=ahb
+case=top_first +reset=start
+case=top_workload +backpressure=25 +latency=300 +seed=4
+case=top_first +latency=1 +backpressure=50 +seed=6
+case=top_bright +wstall=100 +pace_lane=1 +pace_read=25'
runs=${TOP_BENCH_RUNS:-$default_runs}

# Build the bench
echo "building in $build_dir"
mkdir -p "$build_dir"
rm -f "$build_dir/obj/Vhdr_top_tb"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-TIMESCALEMOD \
  --top-module hdr_top_tb -Mdir "$build_dir/obj" \
  rtl/common/*.sv tb/models/*.sv rtl/lane/*.sv rtl/top/*.sv tb/hdr_top_tb*.sv \
  > "$build_dir/build.log" 2>&1
if [ ! -x "$build_dir/obj/Vhdr_top_tb" ]; then
  grep -m 20 '%Error' "$build_dir/build.log"
  echo "build failed, see $build_dir/build.log"
  exit 1
fi

# Run each entry
passed=0
failed=0
number=0
total_start=$(date +%s.%N)
echo "$runs" > "$build_dir/runs.txt"
while IFS= read -r plusargs; do
  number=$((number + 1))
  log="$build_dir/run$number.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$build_dir/obj/Vhdr_top_tb" $plusargs +period_ns=$period_ns > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v -e '^- ' -e '^FIGURE ' -e '^$' "$log" | tail -n 1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    passed=$((passed + 1))
    printf 'PASS %5.1f s  %s\n' "$seconds" "$plusargs"
  else
    failed=$((failed + 1))
    printf 'FAIL %5.1f s  %s\n' "$seconds" "$plusargs"
    grep -m 3 -e 'ERROR' -e 'mismatch' -e '%Error' "$log" | sed 's/^/    /'
  fi
  grep '^FIGURE ' "$log" | sed 's/^/    /'
done <<EOF
$runs
EOF

total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'all runs took %.1f s\n' "$total"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
