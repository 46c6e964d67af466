#!/usr/bin/env bash
# Request gap probe runs of the top bench
#
#   tests/run_gap_probe.sh SOURCE_DIR BUILD_DIR RUN...
#   tests/run_gap_probe.sh --scan FIRST LAST SOURCE_DIR BUILD_DIR RUN...
#
# RUN is one plusargs entry. PERIOD_NS sets the core clock (0.8 unless given)
# and JOBS the runs at a time (4).

set -u -o pipefail
cd "$(dirname "$0")/.."

scan=0
if [ "${1:-}" = --scan ]; then
  scan=1
  first=${2:?usage: tests/run_gap_probe.sh --scan FIRST LAST SOURCE_DIR BUILD_DIR RUN...}
  last=${3:?}
  shift 3
fi
source_dir=${1:?usage: tests/run_gap_probe.sh SOURCE_DIR BUILD_DIR RUN...}
build_dir=${2:?}
shift 2
if [ $# -eq 0 ]; then
  echo "gap probe: no runs given"
  exit 1
fi
period_ns=${PERIOD_NS:-0.8}
jobs=${JOBS:-4}
cases=$(pwd)/tests/cases/top
mkdir -p "$build_dir"

# Build the top bench with the probe bound into hdr_vectors
echo "building $source_dir with the probe in $build_dir"
rm -f "$build_dir/obj/Vhdr_top_tb"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-TIMESCALEMOD \
  --top-module hdr_top_tb -Mdir "$build_dir/obj" \
  "$source_dir"/rtl/common/*.sv "$source_dir"/tb/models/*.sv "$source_dir"/rtl/lane/*.sv \
  "$source_dir"/rtl/top/*.sv "$source_dir"/tb/hdr_top_tb*.sv tests/gap_probe.sv \
  > "$build_dir/build.log" 2>&1
if [ ! -x "$build_dir/obj/Vhdr_top_tb" ]; then
  grep -m 20 '%Error' "$build_dir/build.log"
  echo "gap probe: build failed, see $build_dir/build.log"
  exit 1
fi

# Run one entry and print its verdict and start count. The period comes
# first, since the bench takes the first match of a plusarg.
run() {
  local log=$1
  local plusargs=$2
  local start verdict count seconds result
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$build_dir/obj/Vhdr_top_tb" +period_ns=$period_ns $plusargs +case_dir=$cases > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v -e '^- ' -e '^FIGURE ' -e '^$' -e 'gap probe: ' "$log" | tail -n 1)
  count=$(sed -n 's/^gap probe: \([0-9]*\) starts at request gap 1$/\1/p' "$log")
  result=PASS
  if [ "$verdict" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    result=FAIL
  fi
  if [ -z "$count" ]; then
    result=FAIL
    count=none
  fi
  printf '%s %5.1f s  %4s starts  %s\n' "$result" "$seconds" "$count" "$plusargs"
}

# Probe: every run must pass and meet at least one start at gap 1
if [ "$scan" -eq 0 ]; then
  failed=0
  number=0
  for plusargs in "$@"; do
    number=$((number + 1))
    log=$build_dir/probe$number.log
    line=$(run "$log" "$plusargs")
    if [ "${line%% *}" != PASS ]; then
      failed=$((failed + 1))
      echo "$line"
      grep -e ' ERROR[ :]' -e '%Error' "$log" | grep -v ' cause: ' | head -n 3 | sed 's/^/    /'
    elif ! grep -q ' gap probe: lane' "$log"; then
      failed=$((failed + 1))
      echo "FAIL${line#PASS}"
      echo "    the bench passed, but no lane-row started at request gap 1"
    else
      echo "$line"
      grep ' gap probe: lane' "$log" | sed 's/^/    /'
    fi
  done
  if [ "$failed" -ne 0 ]; then
    echo "gap probe: FAIL, $failed of $number runs at ${period_ns} ns failed or met no start at gap 1"
    exit 1
  fi
  echo "gap probe: PASS, $number runs at ${period_ns} ns each meet request gap 1"
  exit 0
fi

# Scan: each run with every vector latency from FIRST to LAST, JOBS at a time
echo "scanning vector latency $first to $last at ${period_ns} ns, $jobs runs at a time"
for latency in $(seq "$first" "$last"); do
  number=0
  for template in "$@"; do
    number=$((number + 1))
    plusargs="$(echo "$template" | sed -E 's/ *\+vector_latency=[0-9]+//') +vector_latency=$latency"
    run "$build_dir/scan_${latency}_$number.log" "$plusargs" > "$build_dir/scan_${latency}_$number.txt" &
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
  done
  echo "started vector latency $latency"
done
wait

# Tabulate the starts at gap 1 by latency
failed=0
echo
printf 'latency'
for number in $(seq 1 $#); do
  printf '  run %d' "$number"
done
echo
for latency in $(seq "$first" "$last"); do
  printf '%7d' "$latency"
  for number in $(seq 1 $#); do
    line=$(cat "$build_dir/scan_${latency}_$number.txt")
    count=$(echo "$line" | awk '{print $4}')
    if [ "${line%% *}" != PASS ]; then
      failed=$((failed + 1))
      count="$count!"
    fi
    printf '  %5s' "$count"
  done
  echo
done
number=0
for template in "$@"; do
  number=$((number + 1))
  echo "run $number: $template"
done
if [ "$failed" -ne 0 ]; then
  echo "gap scan: FAIL, $failed runs failed (marked !), see $build_dir/scan_*.log"
  exit 1
fi
echo "gap scan: done"
