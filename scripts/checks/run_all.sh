#!/bin/sh
# Runs the project's own checks and prints one summary line for each

cd "$(dirname "$0")/../.." || exit 1
out=${CHECK_OUT:-build/checks}
design=${CHECK_DESIGN:-design.json}
export CHECK_OUT="$out"
mkdir -p "$out"
openroad=${OPENROAD:-openroad}
python=${PYTHON:-python3}
checks=scripts/checks
summary=$out/summary.txt
: > "$summary"

missing() {
  echo "CHECK $1 FAIL missing:$2" >> "$summary"
}

run() {
  name=$1
  shift
  log=$out/$name.log
  echo "running $name" >&2
  "$@" > "$log" 2>&1
  result=$(grep '^CHECK ' "$log" | tail -n 1)
  if [ -z "$result" ]; then
    result="CHECK $name FAIL no-result:$log"
  fi
  echo "$result" >> "$summary"
}

# Simulations, with the simulator command, netlist and layout set by the make include
if [ -z "$CHECK_SIMULATOR" ]; then
  missing reset_x CHECK_SIMULATOR
  missing scan_shift CHECK_SIMULATOR
else
  run reset_x "$python" $checks/reset_x.py --design "$design" --out "$out/reset_x"
  if [ -n "$CHECK_NETLIST" ] && [ -f "$CHECK_NETLIST" ]; then
    run reset_x_netlist "$python" $checks/reset_x.py --netlist "$CHECK_NETLIST" --out "$out/reset_x_netlist"
    run scan_shift "$python" $checks/scan_shift.py --netlist "$CHECK_NETLIST" --out "$out/scan_shift"
  else
    missing scan_shift "CHECK_NETLIST=${CHECK_NETLIST}"
  fi
fi

# Layout
if [ -n "$CHECK_DEF" ] && [ -f "$CHECK_DEF" ]; then
  run clock_slew "$openroad" -no_init -exit $checks/clock_slew.tcl
  run clock_nets "$python" $checks/clock_nets.py --out "$out/clock_nets"
  run aging_slack "$openroad" -no_init -exit $checks/aging_slack.tcl
  run signal_layers "$python" $checks/signal_layers.py --out "$out/signal_layers"
else
  for name in clock_slew clock_nets aging_slack signal_layers; do
    missing $name "CHECK_DEF=${CHECK_DEF}"
  done
fi

cat "$summary"
if grep -qv '^CHECK [a-z_]* PASS ' "$summary"; then
  exit 1
fi
