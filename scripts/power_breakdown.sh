#!/usr/bin/env bash
# Power breakdown of a release's final files

set -u
cd "$(dirname "$0")/.."

build=${POWER_BUILD:-build}
work=${POWER_WORK:-$build/power_breakdown}
tables=${POWER_TABLES:-$work/tables}
export BAND_NETLIST=${BAND_NETLIST:-$build/fbr_band/final/final.v}
export SYNTH_NETLIST=${SYNTH_NETLIST:-$build/fbr_synth/final/final.v}
export TOP_NETLIST=${TOP_NETLIST:-$build/fbr_top/final/final.v}
export BAND_SPEF=${BAND_SPEF:-$build/fbr_band/final/final.spef}
export SYNTH_SPEF=${SYNTH_SPEF:-$build/fbr_synth/final/final.spef}
export TOP_SPEF=${TOP_SPEF:-$build/fbr_top/final/final.spef}
export POWER_SDC=${POWER_SDC:-flow/constraints/fbr_top.func.sdc}
export POWER_SCOPE=${POWER_SCOPE:-fbr_tb/dut}
band_def=${BAND_DEF:-$build/fbr_band/final/final.def}
synth_def=${SYNTH_DEF:-$build/fbr_synth/final/final.def}
top_def=${TOP_DEF:-$build/fbr_top/final/final.def}
spares_used=${SPARES_USED:-}
top_signoff=${TOP_SIGNOFF:-fbr_top}
signoff=${SIGNOFF_DIR:-$build/signoff}
project_log=${PROJECT_POWER_LOG:-$build/gate_sim/power/workload.power.log}
export POWER_BENCH=${POWER_BENCH:-$build/gate_sim/power/obj/fbr_tb}
export POWER_CASES=${POWER_CASES:-tests/cases}
workload_vcd=${WORKLOAD_VCD:-$work/activity/workload.vcd}
sustained_vcd=${SUSTAINED_VCD:-$work/activity/sustained.vcd}
threads=${POWER_THREADS:-4}

for tool in sta python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "$tool not found"
    exit 1
  fi
done
for file in "$BAND_NETLIST" "$SYNTH_NETLIST" "$TOP_NETLIST" "$BAND_SPEF" "$SYNTH_SPEF" "$TOP_SPEF" "$POWER_SDC" \
    "$band_def" "$synth_def" "$top_def" ${spares_used:+"$spares_used"} "$project_log" \
    "$signoff/fbr_band/report.json" "$signoff/fbr_synth/report.json" "$signoff/$top_signoff/report.json"; do
  if [ ! -s "$file" ]; then
    echo "missing $file"
    exit 1
  fi
done

# Dump the workload over the whole run and over its throughput window
if [ ! -s "$workload_vcd" ]; then
  scripts/power_activity.sh workload run "$workload_vcd" || exit 1
fi
if [ ! -s "$sustained_vcd" ]; then
  scripts/power_activity.sh workload window "$sustained_vcd" || exit 1
fi

# Take each instance's power with STA
for run in workload sustained; do
  vcd=$workload_vcd
  [ "$run" = sustained ] && vcd=$sustained_vcd
  mkdir -p "$work/$run"
  echo "$run: power of every instance at TT from $vcd"
  start=$SECONDS
  POWER_ACTIVITY=$vcd POWER_OUT=$work/$run sta -no_init -no_splash -threads "$threads" -exit \
    scripts/power_breakdown.tcl > "$work/$run/sta.log" 2>&1
  grep -e '^PARASITICS' -e '^ANNOTATED' -e '^TOTAL' -e '^REGISTERS' -e 'ERROR' -e '^Error' "$work/$run/sta.log" |
    sed "s/^/$run: /"
  if ! grep -q '^POWER BREAKDOWN TABLES' "$work/$run/sta.log" || grep -q -e 'POWER BREAKDOWN ERROR' -e '^Error' "$work/$run/sta.log"; then
    echo "$run: STA failed, see $work/$run/sta.log"
    exit 1
  fi
  echo "$run: STA took $((SECONDS - start)) s"
done

# Break the power down and write the tables
python3 scripts/power_breakdown.py \
  --band-netlist "$BAND_NETLIST" --synth-netlist "$SYNTH_NETLIST" --top-netlist "$TOP_NETLIST" \
  --band-def "$band_def" --synth-def "$synth_def" --top-def "$top_def" ${spares_used:+--spares-used "$spares_used"} \
  --activity "workload=$workload_vcd=$work/workload" --activity "sustained=$sustained_vcd=$work/sustained" \
  --signoff-report "fbr_band=$signoff/fbr_band/report.json" \
  --signoff-report "fbr_synth=$signoff/fbr_synth/report.json" \
  --signoff-report "top=$signoff/$top_signoff/report.json" \
  --project-log "$project_log" --out "$tables" --detail "$work/detail"
