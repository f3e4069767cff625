#!/bin/sh
# usage: model/murphi/run.sh [--selftest]
set -u

case "${1:-}" in
  ""|--selftest) ;;
  *) echo "usage: $0 [--selftest]" >&2; exit 2 ;;
esac

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${MURPHI_WORK:-$root/build/murphi}
threads=4
limit=300

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "run.sh: $tool not found (apt-get install rumur gcc coreutils)" >&2
    exit 2
  fi
done
mkdir -p "$work" || exit 2

# configurations: name, model, constant overrides
configs="
translation iommu_messages
keys iommu_messages TABLE_CHANGES=0 KEY_CHANGES=1 TRACK_REFERENCE=true WALK_CACHE=false
notices iommu_key_pipeline
writes iommu_key_pipeline FRAMES=2 WRITES=true LOCK_CHANGES=false
"

# rule switches cleared by --selftest, each with the configuration that shows the failure
variants="
keys JOIN_RETURNED_READY
keys FREE_WHEN_UNNAMED
translation NO_JOIN_MARKED
translation OLDEST_WAITER_FIRST
translation OLDEST_READY_FIRST
translation MARK_RETURNED_WALKS
translation REWALK_STALE_KEY_ONLY
translation WALK_CACHE_BYPASS
translation TLB_FIRST_HIT
keys SET_ONLY_WRITEBACK
keys NOTICE_TO_WALKERS
keys REPLAY_RESERVES_WRITEBACK
keys PARK_RESERVED
notices KWB_FORWARD
notices DRAIN_VISIBLE
notices DRAIN_KEEPS_UPDATED
notices FILL_WAY_HOLDING_FRAME
notices RESERVE_KR_USERS
notices NOTICE_TO_WALKER
notices WALKER_BYPASS
notices NOTICE_TO_INCOMING_FILL
writes WRITE_NEEDS_CHANGE
"

config_line() {
  echo "$configs" | awk -v name="$1" '$1 == name'
}

# write the model of one configuration with overrides applied; prints its path
prepare() {
  name=$1
  shift
  set -- $(config_line "$name") "$@"
  model=$2
  shift 2
  source="$here/$model.m"
  target="$work/$name${variant:+_$variant}.m"
  cp "$source" "$target" || return 1
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    grep -q "^  $constant: " "$target" || { echo "run.sh: no constant $constant in $model.m" >&2; return 1; }
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$target"
  done
  echo "$target"
}

# compile and run one model file; sets status, states and seconds
check() {
  model_file=$1
  base=${model_file%.m}
  status=broken
  states=-
  seconds=-
  rumur --threads "$threads" --deadlock-detection stuttering --output "$base.c" "$model_file" >"$base.rumur.log" 2>&1 || return
  cc -O2 -mcx16 -o "$base" "$base.c" -lpthread >"$base.cc.log" 2>&1 || return
  start=$(date +%s)
  timeout "$limit" "$base" >"$base.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .* rules fired.*/\1/p' "$base.log" | tail -n 1)
  states=${states:--}
  if [ "$code" -eq 124 ]; then
    status=timeout
  elif [ "$code" -eq 0 ] && grep -q "No error found" "$base.log"; then
    status=pass
  elif grep -q "error(s) found" "$base.log"; then
    status=error
  fi
}

failed=0

if [ "${1:-}" = "--selftest" ]; then
  printf '%-13s %-28s %-8s %s\n' run rule result "first error"
  while read -r name rule; do
    [ -n "$name" ] || continue
    variant=$rule
    file=$(prepare "$name" "RULE_$rule=false") || exit 2
    check "$file"
    first=$(grep -m 1 -A 2 "error trace for the error" "${file%.m}.log" | sed -n '3p' | sed -e 's/^[[:space:]]*//' -e 's/^Assertion failed: [^ ]*: //')
    if [ "$status" = error ]; then
      result=caught
    else
      result=MISSED
    fi
    printf '%-13s %-28s %-8s %s\n' "$name" "$rule" "$result" "$first"
    [ "$result" = caught ] || failed=1
  done <<EOF
$variants
EOF
  if [ "$failed" -ne 0 ]; then
    echo "selftest: a broken variant was not caught" >&2
    exit 1
  fi
  echo "selftest: every broken variant was caught"
  exit 0
fi

printf '%-13s %-20s %-8s %12s %8s\n' run model result states seconds
total_messages=0
total_pipeline=0
for name in translation keys notices writes; do
  variant=
  file=$(prepare "$name") || exit 2
  check "$file"
  model=$(config_line "$name" | awk '{print $2}')
  printf '%-13s %-20s %-8s %12s %8s\n' "$name" "$model" "$status" "$states" "$seconds"
  [ "$status" = pass ] || failed=1
  if [ "$seconds" != - ]; then
    if [ "$model" = iommu_messages ]; then
      total_messages=$((total_messages + seconds))
    else
      total_pipeline=$((total_pipeline + seconds))
    fi
  fi
done

for total in $total_messages $total_pipeline; do
  if [ "$total" -gt "$limit" ]; then
    echo "run.sh: a model took ${total} s, over the ${limit} s limit" >&2
    failed=1
  fi
done

exit $failed
