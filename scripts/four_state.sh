#!/bin/sh
set -u
netlist=$1
work=$2
shift 2
mkdir -p "$work"
rm -f "$work/four_state.log" "$work/memory_probes.sv"

if ! python3 scripts/gate_netlist.py memory-probes "$netlist" --models "$@" -o "$work/memory_probes.sv"; then
  echo "four-state: FAIL, no memory probes for $netlist"
  exit 1
fi
if ! iverilog -g2012 -s four_state_tb -s four_state_memories -o "$work/four_state.vvp" tests/four_state_tb.sv \
  "$work/memory_probes.sv" "$netlist" "$@" >"$work/iverilog.log" 2>&1; then
  tail -20 "$work/iverilog.log"
  echo "four-state: FAIL, the bench does not compile"
  exit 1
fi
vvp -n "$work/four_state.vvp" >"$work/four_state.log" 2>&1
simulation=$?
grep -E '^(FAIL|four-state|FATAL)' "$work/four_state.log"

if [ $simulation -ne 0 ] || ! grep -q '^four-state: PASS' "$work/four_state.log"; then
  echo "four-state: FAIL on $netlist"
  exit 1
fi
