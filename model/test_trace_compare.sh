#!/bin/sh
set -u

work=build/trace/compare_check
rm -rf "$work"
mkdir -p "$work"
status=0

expect() {
  wanted=$1
  shift
  "$@" >"$work/out.txt" 2>&1
  got=$?
  if [ "$got" -ne "$wanted" ]; then
    echo "FAIL: '$*' exited $got, expected $wanted"
    cat "$work/out.txt"
    status=1
  fi
}

# reference trace of the first stimulus
stimulus=$(ls tests/cases/*.stim 2>/dev/null | head -1)
if [ -z "$stimulus" ]; then
  echo "FAIL: no stimulus in tests/cases"
  exit 1
fi
if ! python3 model/lahore_iommu_model.py "$stimulus" -o "$work/good.trace"; then
  echo "FAIL: the model did not run on $stimulus"
  exit 1
fi

# identical copy matches
cp "$work/good.trace" "$work/same.trace"
expect 0 python3 model/trace.py "$work/good.trace" "$work/same.trace"

# one value changed: out_valid of the first cycle that has a translated request
awk 'NR == 1 { for (i = 1; i <= NF; i++) if ($i == "out_valid") column = i }
     NR > 1 && !done && $column == "1" { $column = "0"; done = 1; print $1 > "/dev/stderr" }
     { print }' "$work/good.trace" >"$work/bad.trace" 2>"$work/bad_cycle.txt"
cycle=$(cat "$work/bad_cycle.txt")
if [ -z "$cycle" ]; then
  echo "FAIL: $stimulus has no translated request to corrupt"
  exit 1
fi
expect 1 python3 model/trace.py "$work/good.trace" "$work/bad.trace"
if ! grep -q "cycle $cycle, signal out_valid" "$work/out.txt"; then
  echo "FAIL: the compare did not name cycle $cycle and out_valid"
  cat "$work/out.txt"
  status=1
fi

# a shorter trace, a missing file and a line that does not parse
head -n 100 "$work/good.trace" >"$work/short.trace"
expect 1 python3 model/trace.py "$work/good.trace" "$work/short.trace"
expect 2 python3 model/trace.py "$work/good.trace" "$work/missing.trace"
sed '50s/ [0-9a-f]* / qq /' "$work/good.trace" >"$work/garbled.trace"
expect 2 python3 model/trace.py "$work/good.trace" "$work/garbled.trace"

if [ "$status" -eq 0 ]; then
  echo "trace compare check passed: a wrong value at cycle $cycle was found"
fi
exit $status
