#!/bin/sh
# Differential bench of revision 3 against the speed grade: prefixed copies of both RTLs, one Verilator build
# and one run per seed
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD:-$root/build/fast_compare}
revision3=${REVISION3_RTL:-$root/build/rev3/src/rtl}
patches=${GRADE_PATCHES:-$root/eco/7_fast_rtl.patch}
seeds=${SEEDS:-1 2 3 4 5 6}
frames=${FRAMES:-150}
jobs=${JOBS:-4}
limit=${RUN_TIMEOUT:-120}
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
sram="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
warnings="-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY"

if [ ! -f "$revision3/kiowa_rgbir.sv" ]; then
  echo "FAIL: no revision 3 sources in $revision3 (make rev3-sources)"
  exit 1
fi

# Copies: revision 3 as it is, and revision 3 with the grade's patches in order
rm -rf "$build/revision3" "$build/grade" "$build/models" "$build/obj"
mkdir -p "$build/revision3/rtl" "$build/grade/rtl" "$build/models"
cp "$revision3"/*.sv "$build/revision3/rtl/"
cp "$revision3"/*.sv "$build/grade/rtl/"
for file in $patches; do
  patch -p1 --no-backup-if-mismatch -d "$build/grade" < "$file" > "$build/grade/patch.log" 2>&1 || {
    cat "$build/grade/patch.log"
    echo "FAIL: $file does not apply to revision 3"
    exit 1
  }
done

# Both sets name the same modules, so every module name and instantiation gets its set's prefix. The kit's
# macro and clock gate cell are shared and keep their names.
prefix_set() {
  names=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$1"/rtl/*.sv | tr '\n' '|' | sed 's/|$//')
  sed -E -i "s/\\b($names)\\b/$2\\1/g" "$1"/rtl/*.sv
}
prefix_set "$build/revision3" r3_
prefix_set "$build/grade" gr_

# The kit's SRAM model, quiet
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$sram" > "$build/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
models="$build/models/sky130_sram_2kbyte_1rw1r_32x512_8.v -v $cells/primitives.v -v $cells/sky130_fd_sc_hd.v"

# Each copy must still build alone
for set in revision3:r3_ grade:gr_; do
  folder=${set%%:*}
  prefix=${set##*:}
  verilator --lint-only --timing --timescale 1ns/1ps $warnings -DFUNCTIONAL -DUNIT_DELAY= \
    --top-module "${prefix}kiowa_rgbir" $models "$build/$folder"/rtl/*.sv > "$build/$folder/lint.log" 2>&1 || {
    tail -20 "$build/$folder/lint.log"
    echo "FAIL: the $folder copy does not build alone"
    exit 1
  }
done

# Both sets with the bench
verilator --binary --timing -j "$jobs" --timescale 1ns/1ps $warnings -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique --top-module fast_compare_tb --Mdir "$build/obj" -o fast_compare \
  $models "$build"/revision3/rtl/*.sv "$build"/grade/rtl/*.sv "$here/fast_compare_tb.sv" \
  > "$build/build.log" 2>&1 || {
  tail -30 "$build/build.log"
  echo "FAIL: the bench does not build"
  exit 1
}

# Seeds, up to $jobs at a time; a run that crashes, times out or prints no verdict fails
mkdir -p "$build/runs"
running=0
for seed in $seeds; do
  ( timeout "$limit" "$build/obj/fast_compare" +seed="$seed" +frames="$frames" +verilator+seed+"$seed" \
      +verilator+rand+reset+2 > "$build/runs/seed$seed.log" 2>&1
    echo $? > "$build/runs/seed$seed.status" ) &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait
    running=0
  fi
done
wait

status=0
for seed in $seeds; do
  log="$build/runs/seed$seed.log"
  line=$(grep '^COMPARE ' "$log" | tail -1)
  if [ "$(cat "$build/runs/seed$seed.status")" = 0 ] && echo "$line" | grep -q '^COMPARE PASS'; then
    echo "$line"
  else
    echo "${line:-COMPARE FAIL seed=$seed: no verdict, exit $(cat "$build/runs/seed$seed.status")} (see $log)"
    grep -m 5 '^MISMATCH' "$log" || true
    status=1
  fi
done

if [ "$status" = 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit $status
