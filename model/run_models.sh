#!/usr/bin/env bash
# Model-checks the owner update protocol, and checks that each broken variant fails.
set -euo pipefail

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
build=${MODEL_BUILD_DIR:-$(mktemp -d "${TMPDIR:-/tmp}/hte-model.XXXXXX")}
mkdir -p "$build"
time_limit=280

for tool in rumur gcc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_models: $tool not found" >&2
    exit 2
  fi
done

failures=0

# check NAME MODEL DEADLOCK THREADS EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass" or a line that the failing run must print.
check() {
  local name=$1 model=$2 deadlock=$3 threads=$4 expect=$5
  shift 5
  local source=$build/$name.m
  local log=$build/$name.log
  cp "$here/$model.m" "$source"

  local setting key value
  for setting in "$@"; do
    key=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $key *: " "$source"; then
      echo "FAIL  $name: $model.m has no constant $key"
      failures=$((failures + 1))
      return
    fi
    sed -i "s/^\(  $key *: *\)[^;]*;/\1$value;/" "$source"
  done

  rumur --quiet --threads "$threads" --deadlock-detection "$deadlock" \
    --colour off --output "$build/$name.c" "$source"
  gcc -std=gnu11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

  local status=0
  local start end
  start=$(date +%s)
  timeout "$time_limit" "$build/$name" > "$log" 2>&1 || status=$?
  end=$(date +%s)

  local explored
  explored=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 || true)
  local summary="$name: ${explored:-no state count}, $((end - start)) s"

  if [ "$status" -eq 124 ]; then
    echo "FAIL  $summary, time limit of $time_limit s reached"
    failures=$((failures + 1))
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
      echo "PASS  $summary"
    else
      echo "FAIL  $summary, expected no error (exit $status, see $log)"
      failures=$((failures + 1))
    fi
  else
    if [ "$status" -ne 0 ] && grep -qF -- "$expect" "$log"; then
      echo "PASS  $summary, fails as expected: $expect"
    else
      echo "FAIL  $summary, expected the error \"$expect\" (exit $status, see $log)"
      failures=$((failures + 1))
    fi
  fi
}

echo "run_models: working in $build"

# update messages
check messages update_messages stuck 2 pass
check messages_early_result update_messages stuck 1 \
  'search after a result saw an older bucket' EARLY_RESULT=true
check messages_early_wake update_messages stuck 1 \
  'invariant "one update of a bucket in its read-modify-write" failed' EARLY_WAKE=true
check messages_no_wake_on_error update_messages stuck 1 \
  'invariant "waiter linked to the previous update of its bucket" failed' NO_WAKE_ON_ERROR=true
check messages_no_wake_on_error_deadlock update_messages stuck 1 \
  'deadlock' NO_WAKE_ON_ERROR=true LINK_CHECK=false
check messages_split_done update_messages stuck 1 \
  'unexpected acknowledgement' SPLIT_DONE=true

# owner pipeline
check pipeline owner_pipeline stuttering 2 pass
check pipeline_compare_released owner_pipeline stuttering 1 \
  'invariant "waiter linked to the previous update of its index" failed' COMPARE_RELEASED=true
check pipeline_compare_released_deadlock owner_pipeline stuttering 1 \
  'deadlock' COMPARE_RELEASED=true LINK_CHECK=false ARRIVALS=2
check pipeline_free_at_release owner_pipeline stuttering 1 \
  'result queue overflow' FREE_AT_RELEASE=true

if [ "$failures" -ne 0 ]; then
  echo "run_models: $failures runs gave an unexpected result"
  exit 1
fi
echo "run_models: all results as expected"
