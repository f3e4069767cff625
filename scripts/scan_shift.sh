#!/bin/sh
set -u
netlist=$1
work=$2
shift 2
mkdir -p "$work"
rm -f "$work/chains.txt" "$work/scan_shift.log"

# chain lengths and inversions from the netlist
python3 scripts/gate_netlist.py chains "$netlist" --models "$@" -o "$work/chains.txt" --flops "$work/flops.txt"
structure=$?
if [ ! -s "$work/chains.txt" ]; then
  echo "scan-shift: FAIL, no chain table for $netlist"
  exit 1
fi

# shift simulation
if ! iverilog -g2012 -s scan_shift_tb -o "$work/scan_shift.vvp" tests/scan_shift_tb.sv "$netlist" "$@" \
  >"$work/iverilog.log" 2>&1; then
  tail -20 "$work/iverilog.log"
  echo "scan-shift: FAIL, the bench does not compile"
  exit 1
fi
vvp -n "$work/scan_shift.vvp" +chains="$work/chains.txt" >"$work/scan_shift.log" 2>&1
simulation=$?
grep -E '^(PASS|FAIL|FATAL|scan-shift|scan_shift_tb)' "$work/scan_shift.log"

if [ $structure -ne 0 ] || [ $simulation -ne 0 ] || ! grep -q '^scan-shift: PASS' "$work/scan_shift.log"; then
  echo "scan-shift: FAIL on $netlist"
  exit 1
fi
