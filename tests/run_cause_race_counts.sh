#!/bin/sh
# Error cause re-arm counts against the cause race

set -u
cd "$(dirname "$0")/.."

build_dir=${BUILD_DIR:-build/cause_race_counts}
rtl_dir=${RTL_DIR:-build/hdr_top_eco/src/rtl}
period_ps=${PERIOD_PS:-909}
hclk_period_ps=2500
jobs=${JOBS:-4}
cdc="$rtl_dir/top/hdr_cfg_cdc.sv"

# Find the chosen count in the design
if [ ! -f "$cdc" ]; then
  echo "no $cdc, build the sources first or set RTL_DIR"
  exit 1
fi
chosen=$(grep -o "rearm_count <= [0-9]*'d[0-9]*;" "$cdc" | sed -E "s/.*'d([0-9]+);/\1/")
if [ -z "$chosen" ] || [ "$(echo "$chosen" | wc -l)" != 1 ]; then
  echo "found no single re-arm count load in $cdc"
  exit 1
fi
counts=${COUNTS:-$(seq 0 "$chosen")}

# Hold launches until the acknowledge of a request that a core reset cut has reached the launch
# logic: two hclk periods from its capture to error_seen, then the acknowledge synchronizer
need_ps=${NEED_PS:-$(( 2 * hclk_period_ps + 3 * period_ps ))}
echo "re-arm count $chosen in $cdc, clk period $period_ps ps, need $need_ps ps"
echo "sweeping counts $(echo $counts), $jobs at a time"

# Run the race once a count, each in its own folder
rm -rf "$build_dir"
mkdir -p "$build_dir"
for count in $counts; do
  echo "$count"
done | xargs -P "$jobs" -I @ sh -c \
  "REARM_COUNT=@ PERIOD_PS=$period_ps BUILD_DIR=$build_dir/count_@ RTL_DIR=$rtl_dir \
     sh tests/run_cause_race.sh $* > $build_dir/count_@.log 2>&1; echo \"count @: exit \$?\""

# Tabulate. A count holds the launch for (count + 2) clk periods after an AHB reset, the
# synchronizer's two flops included.
status=0
largest_failing=none
printf '%6s  %9s  %6s  %s\n' count "hold (ns)" result "failed trials"
for count in $counts; do
  log="$build_dir/count_$count.log"
  hold_ps=$(( (count + 2) * period_ps ))
  hold=$(awk "BEGIN { printf \"%.2f\", $hold_ps / 1000 }")
  failed=$(sed -n -E 's/^[0-9]+ trials, [0-9]+ causes taken, ([0-9]+) trials failed$/\1/p' "$log")
  if grep -q '^cause race: PASS$' "$log"; then
    result=PASS
  elif [ -n "$failed" ] && [ "$failed" -gt 0 ]; then
    result=FAIL
    largest_failing=$count
  else
    result=ERROR
  fi
  printf '%6s  %9s  %6s  %s\n' "$count" "$hold" "$result" "${failed:-none}"

  # Judge the count: one that holds less than the need must fail, the chosen one must pass
  if [ "$result" = ERROR ]; then
    echo "  count $count did not reach the race's summary, see $log"
    status=1
  elif [ "$hold_ps" -lt "$need_ps" ] && [ "$result" != FAIL ]; then
    echo "  count $count holds $hold ns, under the need of $need_ps ps, and passes"
    status=1
  elif [ "$count" = "$chosen" ] && [ "$result" != PASS ]; then
    echo "  the chosen count $chosen fails"
    status=1
  fi
done
echo "largest failing count $largest_failing, chosen $chosen"

if [ "$status" != 0 ]; then
  echo "cause race counts: FAIL"
  exit 1
fi
echo "cause race counts: PASS"
