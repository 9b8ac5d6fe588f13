#!/bin/bash
# Runs the checks of every landing side by side and prints one line per
# check and a closing count. Logs go to build/check/.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/check
rm -rf "$log_dir"
mkdir -p "$log_dir"
jobs=${CHECK_JOBS:-4}

# name and command of each check
checks=(
  "lock|signoff lock"
  "model|python3 tests/test_model.py"
  "cases|make cases-check"
  "fourstate|make fourstate"
  "sel_bytes_12|scripts/sel_bytes.sh 12"
  "sel_bytes_20|scripts/sel_bytes.sh 20"
  "function_ifw_top|make bench-ifw_top BENCH_CHECKS=lock,design,bench,coverage,mutants SIGNOFF_JOBS=$jobs"
  "function_flt_lane|make bench-flt_lane BENCH_CHECKS=lock,design,bench,coverage,mutants SIGNOFF_JOBS=$jobs"
  "function_sta_stats|make bench-sta_stats BENCH_CHECKS=lock,design,bench,coverage,mutants SIGNOFF_JOBS=$jobs"
  "flow_flt_lane|make flow-ci"
  "synth_sta_stats|make LEVEL=sta_stats synth"
  "synth_ifw_top|make LEVEL=ifw_top synth"
)

run_check() {
  local name=$1
  local command=$2
  local start=$SECONDS
  if bash -c "$command" > "$log_dir/$name.log" 2>&1; then
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    echo "FAIL  $name ($((SECONDS - start)) s), see $log_dir/$name.log"
    tail -n 20 "$log_dir/$name.log" | sed 's/^/      /'
    return 1
  fi
}

# first wave: independent checks, three at a time
passed=0
failed=0
pids=()
names=()
for entry in "${checks[@]}"; do
  name=${entry%%|*}
  command=${entry#*|}
  run_check "$name" "$command" > "$log_dir/$name.result" &
  pids+=($!)
  names+=("$name")
  while [ "$(jobs -rp | wc -l)" -ge 3 ]; do
    sleep 2
  done
done
for index in "${!pids[@]}"; do
  if wait "${pids[$index]}"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  cat "$log_dir/${names[$index]}.result"
done

# second wave: what needs the placed lane and the synthesized netlists
second=(
  "early_flt_lane|signoff run signoff/flt_lane.toml --early build/flt_lane/3_1_global_place.odb --out build/signoff/flt_lane.early"
  "early_sta_stats|signoff run signoff/sta_stats.toml --early build/sta_stats/1_synth.v --out build/signoff/sta_stats.early"
  "early_ifw_top|signoff run signoff/ifw_top.toml --early build/ifw_top/1_synth.v --out build/signoff/ifw_top.early"
)
for entry in "${second[@]}"; do
  name=${entry%%|*}
  command=${entry#*|}
  if run_check "$name" "$command"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
