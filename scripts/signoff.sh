#!/bin/bash
# Rebuilds every level to GDS, runs the signoff command on each level and
# the project's own checks, and prints one line per item and a closing
# count. Exits 1 if anything failed. Logs go to build/signoff-all/.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/signoff-all
mkdir -p "$log_dir"
# Each level pins its own thread count in its settings (flow/levels), since
# the routing stages are keyed on it and a different count would route
# again; no make below sets one.
jobs=${SIGNOFF_JOBS:-8}
passed=0
failed=0
failures=()

run_item() {
  local name=$1
  local command=$2
  local start=$SECONDS
  if bash -c "$command" > "$log_dir/$name.log" 2>&1; then
    echo "pass  $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL  $name ($((SECONDS - start)) s), see $log_dir/$name.log"
    tail -n 5 "$log_dir/$name.log" | sed 's/^/      /'
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# The verdict line of a signoff run is its result: PASS passes, OPEN and
# FAIL fail here, since only SIGNOFF PASS is signed off.
run_signoff() {
  local level=$1
  run_item "signoff_$level" "signoff run signoff/$level.toml -j $jobs > $log_dir/signoff_$level.out 2>&1;
    tail -n 1 $log_dir/signoff_$level.out; tail -n 1 $log_dir/signoff_$level.out | grep -qx 'SIGNOFF PASS'"
}

# partitions side by side, then the top
for level in flt_lane sta_stats; do
  run_item "build_$level" "make LEVEL=$level gds views" > "$log_dir/build_$level.result" &
done
wait
for level in flt_lane sta_stats; do
  cat "$log_dir/build_$level.result"
  if grep -q '^pass' "$log_dir/build_$level.result"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("build_$level")
  fi
done
run_item build_ifw_top "make LEVEL=ifw_top gds"

# signoff, partitions first, since the top's levels check reads their runs
run_signoff flt_lane
run_signoff sta_stats
run_signoff ifw_top

# the project's own checks
run_item reserved_tracks "make LEVEL=flt_lane reserved-tracks"
for level in flt_lane sta_stats ifw_top; do
  run_item "targets_$level" "make LEVEL=$level CHECK_DB=build/$level/6_final.odb floorplan-check"
  run_item "scan_shift_$level" "make LEVEL=$level SCAN_DB=build/$level/6_final.odb scan-shift"
done
run_item fourstate_rtl "make fourstate"
run_item fourstate_netlist "make fourstate-netlist FOURSTATE_NETLIST=6_final.v"
run_item flat_timing "make flat-timing"
run_item ir_budget "make ir-budget"

echo "$passed passed, $failed failed${failures:+: ${failures[*]}}"
[ "$failed" -eq 0 ]
