#!/usr/bin/env bash
# Idle-power ratio from gate-level activity

set -u
cd "$(dirname "$0")/.."

usage="usage: tests/idle_power.sh [--no-spef] [--reuse-activity]"
use_spef=1
reuse=0
for option in "$@"; do
  case $option in
    --no-spef) use_spef=0 ;;
    --reuse-activity) reuse=1 ;;
    *) echo "$usage"; exit 1 ;;
  esac
done

export BAND_NETLIST=${BAND_NETLIST:-build/fbr_band/final/final.v}
export SYNTH_NETLIST=${SYNTH_NETLIST:-build/fbr_synth/final/final.v}
export TOP_NETLIST=${TOP_NETLIST:-build/fbr_top/final/final.v}
export BAND_SPEF=${BAND_SPEF:-build/fbr_band/final/final.spef}
export SYNTH_SPEF=${SYNTH_SPEF:-build/fbr_synth/final/final.spef}
export TOP_SPEF=${TOP_SPEF:-build/fbr_top/final/final.spef}
export POWER_SDC=${POWER_SDC:-flow/constraints/fbr_top.func.sdc}
export POWER_SCOPE=${POWER_SCOPE:-fbr_tb/dut}
export POWER_SPEF=$use_spef
build_dir=${POWER_BUILD_DIR:-build/gate_sim/power}
bench=${BENCH:-tb/fbr_tb.sv}
case_root=${CASE_ROOT:-tests/cases}
period_ps=888
period_ns=$(awk -v ps=$period_ps 'BEGIN { printf "%.3f", ps / 1000 }')
idle_frames=48
frame_cycles=32
target=0.15
min_coverage=0.90
mkdir -p "$build_dir"

# check the inputs
inputs=("$BAND_NETLIST" "$SYNTH_NETLIST" "$TOP_NETLIST" "$POWER_SDC" "$bench"
        "$case_root/workload/meta.hex" "$case_root/idle/meta.hex")
if [ "$use_spef" -eq 1 ]; then
  inputs+=("$BAND_SPEF" "$SYNTH_SPEF" "$TOP_SPEF")
fi
for file in "${inputs[@]}"; do
  if [ ! -s "$file" ]; then
    echo "missing $file"
    [ "$use_spef" -eq 1 ] && [[ $file == *.spef ]] && echo "use --no-spef for an estimate without parasitics"
    exit 1
  fi
done
for tool in verilator sta yosys; do
  if ! command -v "$tool" > /dev/null; then
    echo "$tool not found"
    exit 1
  fi
done

# Find the measured window of each run in its case. The workload case gives its
# throughput window, and the idle case ends with its idle frames.
meta_word() {
  printf '%d' "0x$(sed -n "$(($2 + 1))p" "$case_root/$1/meta.hex")"
}
workload_first=$(meta_word workload 3)
workload_last=$(meta_word workload 4)
idle_cycles=$(meta_word idle 0)
idle_first=$((idle_cycles - idle_frames * frame_cycles))
idle_last=$((idle_cycles - 1))
if [ "$workload_last" -le "$workload_first" ] || [ "$idle_first" -le 0 ]; then
  echo "no measured window: workload $workload_first to $workload_last, idle $idle_first to $idle_last"
  exit 1
fi
echo "windows: workload cycles $workload_first to $workload_last, idle cycles $idle_first to $idle_last"

# simulate the flat netlist and crop each dump to its window
simulate() {
  local run=$1 first=$2 last=$3
  local raw=$build_dir/$run.raw.vcd vcd=$build_dir/$run.vcd log=$build_dir/$run.log
  echo "$run: simulating"
  local start=$SECONDS
  "$build_dir/obj/fbr_tb" +test="$run" +cases="$case_root" +period_ns="$period_ns" +window_first="$first" \
    +window_last="$last" +dump_file="$raw" > "$log" 2>&1
  grep -e '^WINDOW' -e '^BENCH' -e '^%Error' "$log"
  if [ "$(grep -v -e '^- ' -e '^FIGURE ' -e '^WINDOW' "$log" | tail -n 1)" != "BENCH PASS" ] || \
      ! grep -q '^WINDOW closed' "$log"; then
    echo "$run: gate-level run failed, see $log"
    return 1
  fi
  echo "$run: simulated in $((SECONDS - start)) s, $(du -h "$raw" | cut -f 1) of activity"

  # Escape the brackets of instance names to match the STA names, and stop at the
  # closing time of the window.
  local open=$((first * period_ps + period_ps / 4))
  local close=$((open + (last - first + 1) * period_ps))
  awk -v open_ps="$open" -v close_ps="$close" '
    /^\$timescale/ { timescale = 1 }
    timescale && /ps/ { unit = 1 }
    /\$end/ { timescale = 0 }
    /^ *\$scope/ { gsub(/\[/, "\\["); gsub(/\]/, "\\]") }
    /^#[0-9]+$/ {
      now = substr($0, 2) + 0
      if (!seen_open) { if (now != open_ps) { print "first time " now ", expected " open_ps > "/dev/stderr"; exit 1 }; seen_open = 1 }
      if (now > close_ps) { exit 0 }
      if (now == close_ps) { seen_close = 1 }
    }
    { print }
    END { if (!unit || !seen_close) { print "no 1ps timescale or no time " close_ps > "/dev/stderr"; exit 1 } }
  ' "$raw" > "$vcd"
  if [ $? -ne 0 ]; then
    echo "$run: cannot crop $raw to $open..$close ps"
    return 1
  fi
  rm -f "$raw"
  echo "$run: window $open to $close ps in $vcd"
}

if [ "$reuse" -eq 1 ] && [ -s "$build_dir/workload.vcd" ] && [ -s "$build_dir/idle.vcd" ]; then
  echo "reusing $build_dir/workload.vcd and $build_dir/idle.vcd"
else
  bash tests/gate_models.sh || exit 1
  echo "building the gate-level bench"
  # Most instances of the netlists have names that begin with an underscore, which
  # Verilator leaves out of the dump unless told.
  start=$SECONDS
  if ! verilator --binary --timing --trace --trace-underscore -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module fbr_tb --Mdir "$build_dir/obj" -o fbr_tb \
      build/gate_sim/models/liberty_cells.v build/gate_sim/models/special_cells.v rtl/macros/*.sv \
      "$BAND_NETLIST" "$SYNTH_NETLIST" "$TOP_NETLIST" "$bench" tests/idle_power_window.sv \
      > "$build_dir/build.log" 2>&1; then
    tail -n 20 "$build_dir/build.log"
    echo "build failed, see $build_dir/build.log"
    exit 1
  fi
  echo "built in $((SECONDS - start)) s"
  simulate workload "$workload_first" "$workload_last" || exit 1
  simulate idle "$idle_first" "$idle_last" || exit 1
fi

# report the power of each window
for run in workload idle; do
  echo "$run: power at TT"
  POWER_ACTIVITY=$build_dir/$run.vcd sta -no_init -no_splash -threads 2 -exit tests/idle_power.tcl \
    > "$build_dir/$run.power.log" 2>&1
  grep -e '^COVERAGE' -e '^PARASITICS' -e '^POWER' -e '^Total' -e '^Macro' -e 'memory instances' -e '^\[ERROR' -e '^Error' \
    "$build_dir/$run.power.log" | sed "s/^/$run: /"
done

# compare idle with workload
awk -v target="$target" -v min_coverage="$min_coverage" -v spef="$use_spef" -v dir="$build_dir" '
  FNR == 1 { run = FILENAME; sub(/.*\//, "", run); sub(/\.power\.log$/, "", run) }
  /^COVERAGE/ { coverage[run] = $2 }
  /^POWER total/ { power[run] = $7 }
  END {
    status = 0
    for (r = 1; r <= 2; r++) {
      run = r == 1 ? "workload" : "idle"
      if (!(run in power) || !(run in coverage)) { printf "%s: no power result, see %s/%s.power.log\n", run, dir, run; status = 1; continue }
      printf "%-10s standard cells %.4f mW, annotation coverage %.1f%%\n", run, power[run] * 1e3, coverage[run] * 100
      if (coverage[run] < min_coverage) { printf "%s: coverage below %.0f%%\n", run, min_coverage * 100; status = 1 }
    }
    if (!("workload" in power) || !("idle" in power) || power["workload"] <= 0) {
      print "IDLE POWER FAIL: no ratio"
      exit 1
    }
    ratio = power["idle"] / power["workload"]
    kind = spef ? "" : " (estimate without parasitics)"
    printf "idle/workload %.2f%%, target at most %.0f%%%s\n", ratio * 100, target * 100, kind
    printf "memory macros are left out of both sums\n"
    if (status || ratio > target) { print "IDLE POWER FAIL"; exit 1 }
    print "IDLE POWER PASS"
  }
' "$build_dir/workload.power.log" "$build_dir/idle.power.log"
