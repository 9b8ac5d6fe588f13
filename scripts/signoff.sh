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

# An item run in the background writes its line to a result file, which
# collect then prints and counts.
run_background() {
  local name=$1
  local command=$2
  run_item "$name" "$command" > "$log_dir/$name.result" &
}
collect() {
  local name
  for name in "$@"; do
    cat "$log_dir/$name.result"
    if grep -q '^pass' "$log_dir/$name.result"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("$name")
    fi
  done
}

# The partitions side by side, with the top's synthesis, which reads no
# partition view, beside them.
for level in flt_lane sta_stats; do
  run_background "build_$level" "make LEVEL=$level gds views"
done
run_background synth_ifw_top "make LEVEL=ifw_top synth"
wait
collect build_flt_lane build_sta_stats synth_ifw_top

# Then the top, with the partitions' sign-off runs beside it at half the
# jobs each. The top's own run comes last, since its levels check reads the
# partitions' runs.
run_background build_ifw_top "make LEVEL=ifw_top gds"
for level in flt_lane sta_stats; do
  run_background "signoff_$level" "signoff run signoff/$level.toml -j $(( (jobs + 1) / 2 )) > $log_dir/signoff_$level.out 2>&1;
    tail -n 1 $log_dir/signoff_$level.out; tail -n 1 $log_dir/signoff_$level.out | grep -qx 'SIGNOFF PASS'"
done
wait
collect build_ifw_top signoff_flt_lane signoff_sta_stats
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
