#!/bin/sh
set -eu

status=0
for depth in "$@"; do
  work=build/bench_depths/$depth
  rm -rf "$work"
  mkdir -p "$work"

  # top level copy with the depth as its default
  sed "s/parameter int PENDING_DEPTH = [0-9]*\b/parameter int PENDING_DEPTH = $depth/" rtl/lahore_iommu.sv > "$work/lahore_iommu.sv"
  if ! grep -q "parameter int PENDING_DEPTH = $depth\b" "$work/lahore_iommu.sv"; then
    echo "bench_depths: cannot set PENDING_DEPTH in rtl/lahore_iommu.sv"
    exit 1
  fi

  files=$(python3 -c '
import json, sys
design = json.load(open("design.json"))
rtl = [f if f != "rtl/lahore_iommu.sv" else sys.argv[1] for f in design["files"]]
print(" ".join(rtl + design["bench"]["files"]))
' "$work/lahore_iommu.sv")
  tests=$(python3 -c '
import json
print(" ".join(p.replace(" ", ",") for p in json.load(open("design.json"))["bench"]["plusargs"]))
')

  verilator --binary --timing -j 2 -Wno-fatal -Irtl --top-module lahore_iommu_tb \
    -Mdir "$work/obj" -o bench $files tb/models/*.v > "$work/build.log" 2>&1 || {
    tail -20 "$work/build.log"
    echo "bench_depths: depth $depth does not build"
    exit 1
  }

  for test in $tests; do
    name=$(echo "$test" | tr -d '+' | tr '=,' '_-')
    "$work/obj/bench" $(echo "$test" | tr ',' ' ') > "$work/$name.log" 2>&1 || true
    # Verilator's own report follows the bench's last line.
    verdict=$(grep -v '^- ' "$work/$name.log" | tail -1)
    if [ "$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^%Error' "$work/$name.log"; then
      echo "depth $depth $test: pass"
    else
      echo "depth $depth $test: FAIL (see $work/$name.log)"
      status=1
    fi
  done
done
exit $status
