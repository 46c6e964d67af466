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

# Build the bench
echo "building from $rtl_dir in $build_dir"
mkdir -p "$build_dir"
rm -f "$build_dir/obj/Vcause_race_tb"
verilator --binary --timing --assert -O3 -j 4 -Wno-fatal -Wno-TIMESCALEMOD \
  --top-module cause_race_tb -Mdir "$build_dir/obj" \
  "$rtl_dir"/common/hdr_sync.sv "$rtl_dir"/common/hdr_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.sv \
  "$rtl_dir"/top/hdr_regs.sv "$rtl_dir"/top/hdr_cfg_cdc.sv tests/cause_race_tb.sv \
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
"$build_dir/obj/Vcause_race_tb" +verilator+error+limit+1000000 $period_arg "$@" 2>&1 | tee "$log"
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
