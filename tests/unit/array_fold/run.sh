#!/bin/sh
# Out-of-range write to a negatively indexed array, in the bench simulator and in the four-state simulator.
# Each command comes from the tools include, with {filelist}, {top} and {work} to fill in. Passes only when both
# simulators ignore the write, as the language requires.

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/array_fold"
source_file="$root/tests/unit/array_fold/array_fold.sv"

if [ -z "$ARRAY_FOLD_BENCH_SIMULATOR" ] || [ -z "$ARRAY_FOLD_FOUR_STATE_SIMULATOR" ]; then
  echo "ARRAY_FOLD FAIL: ARRAY_FOLD_BENCH_SIMULATOR and ARRAY_FOLD_FOUR_STATE_SIMULATOR must be set (make array-fold)"
  exit 1
fi

rm -rf "$out"
mkdir -p "$out"

# run NAME COMMAND: prints the element values and leaves the result word in $out/NAME.result
run() {
  work="$out/$1"
  mkdir -p "$work"
  echo "$source_file" > "$work/files.f"
  command=$(echo "$2" | sed -e "s|{filelist}|$work/files.f|g" -e "s|{top}|array_fold_tb|g" -e "s|{work}|$work|g")
  sh -c "$command" > "$work/sim.log" 2>&1
  result=$(sed -n 's/^ARRAY_FOLD RESULT //p' "$work/sim.log" | head -n 1)
  if [ -z "$result" ]; then
    result=missing
    tail -n 20 "$work/sim.log"
  fi
  echo "$result" > "$out/$1.result"
  grep '^ARRAY_FOLD element' "$work/sim.log" | sed "s/^ARRAY_FOLD/$1:/"
}

run bench "$ARRAY_FOLD_BENCH_SIMULATOR"
run four_state "$ARRAY_FOLD_FOUR_STATE_SIMULATOR"

bench=$(cat "$out/bench.result")
four_state=$(cat "$out/four_state.result")
echo "bench simulator: $bench, four-state simulator: $four_state"
if [ "$bench" = dropped ] && [ "$four_state" = dropped ]; then
  echo "ARRAY_FOLD PASS"
  exit 0
fi
echo "ARRAY_FOLD FAIL bench=$bench four_state=$four_state"
exit 1
