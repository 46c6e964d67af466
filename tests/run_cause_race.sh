#!/bin/sh
# Error cause crossing around resets

set -u
cd "$(dirname "$0")/.."

build_dir=${BUILD_DIR:-build/cause_race}
rtl_dir=${RTL_DIR:-build/hdr_top_eco/src/rtl}
log="$build_dir/run.log"

# Take the clk period from PERIOD_PS, else from a +period_ps argument, else the bench's 909 ps
period_arg=""
if [ -n "${PERIOD_PS:-}" ]; then
  period_arg="+period_ps=$PERIOD_PS"
fi

# Check for the patched sources
if [ ! -f "$rtl_dir/top/hdr_cfg_cdc.sv" ]; then
  echo "no $rtl_dir/top/hdr_cfg_cdc.sv, run make eco-src first or set RTL_DIR"
  exit 1
fi
cdc="$rtl_dir/top/hdr_cfg_cdc.sv"

# With REARM_COUNT set, run a scratch copy of the crossing whose re-arm count loads that value
# (tests/run_cause_race_counts.sh sweeps it). The load must be found exactly once.
mkdir -p "$build_dir"
if [ -n "${REARM_COUNT:-}" ]; then
  loads=$(grep -c "rearm_count <= [0-9]*'d[0-9]*;" "$cdc")
  if [ "$loads" != 1 ]; then
    echo "found $loads re-arm count loads in $cdc, expected 1"
    exit 1
  fi
  sed -E "s/rearm_count <= ([0-9]+)'d[0-9]+;/rearm_count <= \1'd$REARM_COUNT;/" "$cdc" > "$build_dir/hdr_cfg_cdc.sv"
  cdc="$build_dir/hdr_cfg_cdc.sv"
  echo "re-arm count $(grep -o "rearm_count <= [0-9]*'d[0-9]*;" "$cdc") in a scratch copy"
fi

# Build the bench
echo "building from $rtl_dir in $build_dir"
rm -f "$build_dir/obj/Vcause_race_tb"
verilator --binary --timing --assert -O3 -j 4 -Wno-fatal -Wno-TIMESCALEMOD \
  --top-module cause_race_tb -Mdir "$build_dir/obj" \
  tests/cause_race_sync.sv "$rtl_dir"/common/hdr_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.sv \
  "$rtl_dir"/top/hdr_regs.sv "$cdc" tests/cause_race_tb.sv \
  > "$build_dir/build.log" 2>&1
if [ ! -x "$build_dir/obj/Vcause_race_tb" ]; then
  grep -m 20 '%Error' "$build_dir/build.log"
  echo "build failed, see $build_dir/build.log"
  exit 1
fi

# Run the sweep
# The design's own assertions report through the simulator's error count,
# which is raised so that a failing design still reaches the summary.
echo "running $period_arg $*"
start=$(date +%s)
# The synchronizers' resolutions are drawn from the simulator's seed, fixed so that a run repeats
"$build_dir/obj/Vcause_race_tb" +verilator+error+limit+1000000 +verilator+seed+${RACE_SEED:-1} $period_arg "$@" 2>&1 \
  | tee "$log"
echo "run took $(( $(date +%s) - start )) s, log in $log"

# Pass only on the bench's own verdict
# The simulator's closing report ("- " lines) follows the bench's last
# line, so it is left out.
verdict=$(grep -v '^- ' "$log" | tail -n 1)
if [ "$verdict" != "RACE PASS" ] || grep -q '%Error' "$log"; then
  echo "cause race: FAIL, the bench ended with: $verdict"
  exit 1
fi
echo "cause race: PASS"
