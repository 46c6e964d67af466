#!/usr/bin/env bash
# Bench findings of one release
#
#   scripts/bench_findings.sh RELEASE SOURCE_DIR BUILD_DIR 'PLUSARGS'
#
# SOURCE_DIR holds the release's rtl/ and tb/. Releases 1.2 and 2.0 must
# pass. Releases 1.0 and 1.1 still issue a vector read with the previous
# lane-row's address, so they must fail, and the first error says whether it
# is the port check's report of that read or something else.

set -u -o pipefail

release=${1:?usage: scripts/bench_findings.sh RELEASE SOURCE_DIR BUILD_DIR PLUSARGS}
source_dir=${2:?}
build_dir=${3:?}
plusargs=${4:?}
mkdir -p "$build_dir"
build_dir=$(cd "$build_dir" && pwd)
cases=$(pwd)/tests/cases/top

# Run the release's own bench on its own RTL
echo "release $release: $plusargs"
log=$build_dir/run1.log
rm -f "$log"
BUILD_DIR=$build_dir TOP_BENCH_RUNS="$plusargs +case_dir=$cases" sh "$source_dir/tb/run_top_bench.sh"
status=$?
if [ ! -s "$log" ]; then
  echo "bench-findings: release $release: no run log, the bench did not run"
  exit 1
fi

# Judge the outcome by the first error, leaving out the lines that report error causes
first_error=$(grep -E -e ' ERROR[ :]' -e '%Error' "$log" | grep -v ' cause: ' | head -n 1)
if [ "$release" = 1.2 ] || [ "$release" = 2.0 ]; then
  if [ "$status" -eq 0 ]; then
    echo "bench-findings: release $release: PASS"
    exit 0
  fi
  echo "bench-findings: release $release: FAIL: $first_error"
  exit 1
fi
if [ "$status" -eq 0 ]; then
  echo "bench-findings: release $release: the run passed, so it no longer meets the stale vector read"
elif echo "$first_error" | grep -q 'ERROR port check: .*vector read at 0x[0-9a-f]* repeats lane'; then
  echo "bench-findings: release $release: FAIL as expected, at the stale vector read:"
  grep -m 2 'ERROR port check: .*vector read' "$log" | sed 's/^/    /'
else
  echo "bench-findings: release $release: FAIL other than the stale vector read: $first_error"
fi
exit 1
