#!/usr/bin/env bash
# Full-load power against the release bound

set -u
cd "$(dirname "$0")/.."

build_dir=${POWER_BUILD_DIR:-build/gate_sim/power}
log=$build_dir/workload.power.log
# Release 1.4 bound, 10% under release 1.3's 93.547 mW of standard cells
full_load_max_mw=84.192
min_coverage=0.90

# Read the workload run that tests/idle_power.sh measured
if [ ! -s "$log" ]; then
  echo "missing $log: run tests/idle_power.sh first"
  echo "FULL LOAD FAIL"
  exit 1
fi
echo "reading $log"

awk -v bound="$full_load_max_mw" -v min_coverage="$min_coverage" '
  /^COVERAGE/ { coverage = $2; seen_coverage = 1 }
  /^PARASITICS/ { parasitics = $0 }
  /^POWER total/ { power = $7; seen_power = 1 }
  END {
    if (!seen_power || !seen_coverage) { print "no power or coverage line"; print "FULL LOAD FAIL"; exit 1 }
    if (coverage < min_coverage) { printf "annotation coverage %.1f%% below %.0f%%\n", coverage * 100, min_coverage * 100; print "FULL LOAD FAIL"; exit 1 }
    if (parasitics != "") { print parasitics }
    full_load = power * 1e3
    printf "full load %.3f mW of standard cells, bound %.3f mW, memory macros left out\n", full_load, bound
    if (full_load > bound) { print "FULL LOAD FAIL"; exit 1 }
    print "FULL LOAD PASS"
  }
' "$log"
