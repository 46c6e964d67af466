#!/bin/sh
# Full-frame rate run

set -u
cd "$(dirname "$0")/.."

build_dir=${BUILD_DIR:-build/framerate}
rtl_dir=${RTL_DIR:-rtl}
log="$build_dir/run.log"

# Build the bench
echo "building in $build_dir"
mkdir -p "$build_dir"
rm -f "$build_dir/obj/Vhdr_top_framerate_tb"
verilator --binary --timing --assert -O3 -j 4 -Wno-fatal -Wno-TIMESCALEMOD \
  --top-module hdr_top_framerate_tb -Mdir "$build_dir/obj" \
  "$rtl_dir"/common/*.sv tb/models/*.sv "$rtl_dir"/lane/*.sv "$rtl_dir"/top/*.sv tests/hdr_top_framerate_tb.sv \
  > "$build_dir/build.log" 2>&1
if [ ! -x "$build_dir/obj/Vhdr_top_framerate_tb" ]; then
  grep -m 20 '%Error' "$build_dir/build.log"
  echo "build failed, see $build_dir/build.log"
  exit 1
fi

# Run with the given plusargs, for example +rows=4
echo "running $*"
start=$(date +%s)
"$build_dir/obj/Vhdr_top_framerate_tb" "$@" 2>&1 | tee "$log"
echo "run took $(( $(date +%s) - start )) s, log in $log"

# Pass only on the bench's own verdict
# The simulator's closing report ("- " lines) follows the bench's last
# line, so it is left out.
verdict=$(grep -v '^- ' "$log" | tail -n 1)
if [ "$verdict" != "BENCH PASS" ] || grep -q '%Error' "$log"; then
  echo "frame rate: FAIL, the bench ended with: $verdict"
  exit 1
fi
echo "frame rate: PASS"
