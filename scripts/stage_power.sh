#!/usr/bin/env bash
# Stage power at the sign-off workload

set -u
set -o pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/stage_power.sh LEVEL DATABASE [--stage place|cts|grt|final] [--spef FILE] [--window run|sustained]
  LEVEL is fbr_band, fbr_synth or fbr_top. The activity is the whole workload
  run, or with --window sustained its throughput window only (full load). Without --stage the stage follows the
  database name (4_place, 5_cts, 6_1_global_route, 6_route, 7_eco, final and the
  top's place, cts, groute, route, eco). At final the SPEF beside the database is
  read unless --spef names one. STAGE_POWER_DIR sets the work folder, and at the
  top BAND_NETLIST and SYNTH_NETLIST give the partitions' final netlists."
if [ $# -lt 2 ]; then
  echo "$usage"
  exit 1
fi
level=$1
database=$2
shift 2
stage=""
spef=""
window=run
while [ $# -gt 0 ]; do
  case $1 in
    --stage) stage=${2:-}; shift 2 || { echo "$usage"; exit 1; } ;;
    --spef) spef=${2:-}; shift 2 || { echo "$usage"; exit 1; } ;;
    --window) window=${2:-}; shift 2 || { echo "$usage"; exit 1; } ;;
    *) echo "$usage"; exit 1 ;;
  esac
done

# Take the stage from the database name
if [ -z "$stage" ]; then
  case $(basename "$database" .odb) in
    4_place | place) stage=place ;;
    5_cts | cts) stage=cts ;;
    6_1_global_route | groute) stage=grt ;;
    6_route | 7_eco | final | route | eco) stage=final ;;
    *) echo "cannot tell the stage of $database, give --stage"; exit 1 ;;
  esac
fi
case $stage in
  place | cts | grt | final) ;;
  *) echo "$usage"; exit 1 ;;
esac
case $window in
  run | sustained) ;;
  *) echo "$usage"; exit 1 ;;
esac
if [ "$stage" = final ] && [ -z "$spef" ]; then
  spef=${database%.odb}.spef
fi

threads=4
min_coverage=0.99
period_ps=888
period_ns=$(awk -v ps=$period_ps 'BEGIN { printf "%.3f", ps / 1000 }')
case_root=tests/cases
bench=tb/fbr_tb.sv
work=${STAGE_POWER_DIR:-build/stage_power/$level-$stage-$window}
mkdir -p "$work"
work=$(cd "$work" && pwd)
models=$work/models
echo "stage power: $level at $stage from $database over the $window, work folder $work"

# Check the tools and inputs
for tool in openroad verilator yosys python3 /usr/bin/time; do
  if ! command -v "$tool" > /dev/null; then
    echo "$tool not found"
    exit 1
  fi
done
inputs=("$database" "$bench" "$case_root/workload/meta.hex" "flow/constraints/$level.func.sdc")
case $level in
  fbr_band | fbr_synth)
    inputs+=("designs/$level.json" rtl/top/fbr_top.sv)
    ;;
  fbr_top)
    band_netlist=${BAND_NETLIST:-build/fbr_band/final/final.v}
    synth_netlist=${SYNTH_NETLIST:-build/fbr_synth/final/final.v}
    inputs+=(design.json "$band_netlist" "$synth_netlist")
    ;;
  *)
    echo "$usage"
    exit 1
    ;;
esac
[ -n "$spef" ] && inputs+=("$spef")
for file in "${inputs[@]}"; do
  if [ ! -s "$file" ]; then
    echo "missing $file"
    exit 1
  fi
done

# Run one step with its time and peak memory
step() {
  local name=$1
  shift
  if ! /usr/bin/time -f "%e %M" -o "$work/$name.time" "$@" > "$work/$name.log" 2>&1; then
    tail -n 20 "$work/$name.log"
    echo "$name failed, see $work/$name.log"
    return 1
  fi
  read -r seconds kilobytes < <(tail -n 1 "$work/$name.time")
  printf '%s: %.0f s, %.0f MB\n' "$name" "$seconds" "$((kilobytes / 1024))"
  printf '%s %.1f %d\n' "$name" "$seconds" "$((kilobytes / 1024))" >> "$work/cost.txt"
}
: > "$work/cost.txt"

# Write the netlist of the database
netlist=$work/netlist.v
rm -f "$netlist"
DATABASE=$database NETLIST=$netlist step netlist openroad -no_init -no_splash -threads $threads -exit scripts/stage_netlist.tcl || exit 1
if ! grep -q "^module $level " "$netlist"; then
  echo "$netlist has no module $level"
  exit 1
fi

# Write the cell models into the work folder, so that two runs never share them
GATE_MODEL_DIR=$models step models bash tests/gate_models.sh || exit 1

# Collect the bench sources
# A partition's netlist takes the place of one instance, under a module name
# of its own, so the other instances of the level stay RTL. Every RTL file is
# kept out of the dump, except the bench and the copy of the top, which hold
# the instances that lead down to the netlist. Verilator leaves out of the
# dump every instance made in a file whose tracing is off.
trace_config=$work/trace.vlt
echo '`verilator_config' > "$trace_config"
if [ "$level" = fbr_top ]; then
  scope=fbr_tb/dut
  mapfile -t bench_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' design.json) || exit 1
  sources=(rtl/macros/*.sv "$band_netlist" "$synth_netlist" "$netlist" "${bench_files[@]}")
  # Keep the partitions' ports in the dump, which the top's power reads at the
  # partitions' pins, and leave out the rest of their netlists.
  for file in "$band_netlist" "$synth_netlist"; do
    first_wire=$(grep -n -m 1 '^ *wire ' "$file" | cut -d : -f 1)
    if [ -z "$first_wire" ]; then
      echo "$file declares no wire"
      exit 1
    fi
    echo "tracing_off -file \"$(realpath "$file")\" -lines $first_wire-$(wc -l < "$file")" >> "$trace_config"
  done
else
  instance=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["instance"])' "designs/$level.json") || exit 1
  instance=${instance#dut.}
  scope=fbr_tb/dut/$instance
  sed "s/^module $level (/module ${level}_netlist (/" "$netlist" > "$work/netlist_renamed.v"
  sed "s/^\( *\)$level $instance (/\1${level}_netlist $instance (/" rtl/top/fbr_top.sv > "$work/fbr_top.sv"
  if [ "$(grep -c "^module ${level}_netlist (" "$work/netlist_renamed.v")" -ne 1 ] || \
      [ "$(grep -c "${level}_netlist $instance (" "$work/fbr_top.sv")" -ne 1 ]; then
    echo "cannot put the netlist in place of $instance"
    exit 1
  fi
  mapfile -t rtl < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
for name in design["files"] + design["bench"]["files"]:
    print(name)
' "designs/$level.json") || exit 1
  sources=(rtl/macros/*.sv "$work/netlist_renamed.v" "$work/fbr_top.sv")
  for file in "${rtl[@]}"; do
    case $file in
      rtl/top/fbr_top.sv) ;;
      tb/*) sources+=("$file") ;;
      *)
        sources+=("$file")
        echo "tracing_off -file \"$(realpath "$file")\"" >> "$trace_config"
        ;;
    esac
  done
fi
sources+=(scripts/stage_power_dump.sv)
# Give every file by its absolute name, which the tracing rules are matched against
for index in "${!sources[@]}"; do
  if [ ! -s "${sources[$index]}" ]; then
    echo "missing ${sources[$index]}"
    exit 1
  fi
  sources[$index]=$(realpath "${sources[$index]}")
done

# Build the gate-level bench
# Most instances of the netlists have names that begin with an underscore, which
# Verilator leaves out of the dump unless told.
rm -rf "$work/obj"
step build verilator --binary --timing --trace --trace-underscore -j $threads -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module fbr_tb --Mdir "$work/obj" -o fbr_tb "$trace_config" \
  "$models/liberty_cells.v" "$models/special_cells.v" "${sources[@]}" || exit 1

# Take the dumped span from the case: every cycle, or the throughput window
# The dump opens a quarter period into its first cycle, as the idle-power
# check's does, so that no edge falls on either end.
meta_word() {
  printf '%d' "0x$(sed -n "$(($1 + 1))p" "$case_root/workload/meta.hex")"
}
if [ "$window" = run ]; then
  open_ps=0
  close_ps=0
else
  first=$(meta_word 3)
  last=$(meta_word 4)
  if [ "$last" -le "$first" ]; then
    echo "no throughput window in the workload: cycles $first to $last"
    exit 1
  fi
  open_ps=$((first * period_ps + period_ps / 4))
  close_ps=$((open_ps + (last - first + 1) * period_ps))
  echo "window: cycles $first to $last, $open_ps to $close_ps ps"
fi
open_ns=$(awk -v ps=$open_ps 'BEGIN { printf "%.3f", ps / 1000 }')

# Run the workload from time 0 and dump its activity
raw=$work/workload.raw.vcd
activity=$work/workload.vcd
rm -f "$raw" "$activity"
step simulate "$work/obj/fbr_tb" +test=workload +cases="$case_root" +period_ns=$period_ns +dump_file="$raw" \
  +dump_from_ns="$open_ns" || exit 1
grep -e '^DUMP' -e '^BENCH' -e '^FIGURE cycles' "$work/simulate.log"
if [ "$(grep -v -e '^- ' -e '^FIGURE ' -e '^DUMP' "$work/simulate.log" | tail -n 1)" != "BENCH PASS" ] || \
    ! grep -q "^DUMP open at $open_ns ns" "$work/simulate.log" || ! grep -q '^DUMP closed' "$work/simulate.log"; then
  echo "the workload did not pass with the dump open at $open_ns ns, see $work/simulate.log"
  exit 1
fi

# Escape the brackets in the scope names to match the names in the database,
# and drop the bench's real variables
# OpenSTA reads a real value's identifier as a token of its own, and one
# that begins with # is then taken for a time and stops the reader.
# In the window the dump must open at the window's first time and is closed a
# whole number of cycles later, with a time stamp of its own where no value
# changes then.
if ! awk -v open_ps="$open_ps" -v close_ps="$close_ps" '
  !header_done && /^ *\$scope/ { gsub(/\[/, "\\["); gsub(/\]/, "\\]") }
  !header_done && /^ *\$var real / { next }
  header_done && /^[rs]/ { next }
  /\$enddefinitions/ { header_done = 1 }
  close_ps > 0 && /^#[0-9]+$/ {
    now = substr($0, 2) + 0
    if (!seen_open && now != open_ps) { exit 1 }
    seen_open = 1
    if (now > close_ps) { print "#" close_ps; seen_close = 1; exit 0 }
    if (now == close_ps) { seen_close = 1 }
  }
  { print }
  END { if (!header_done || (close_ps > 0 && !seen_close)) exit 1 }
' "$raw" > "$activity"; then
  echo "$raw has no VCD header, or does not span $open_ps to $close_ps ps"
  exit 1
fi
rm -f "$raw"
echo "activity: $(du -h "$activity" | cut -f 1) in $activity"

# Report the power on the database itself
summary=$work/summary.txt
rm -f "$summary"
LEVEL=$level STAGE=$stage DATABASE=$database SPEF=$spef ACTIVITY=$activity SCOPE=$scope \
  MIN_COVERAGE=$min_coverage SUMMARY=$summary \
  step power openroad -no_init -no_splash -threads $threads -exit scripts/stage_power.tcl || exit 1
if grep -e '^STAGE POWER ERROR' -e '^\[ERROR' -e '^Error' "$work/power.log"; then
  echo "power failed, see $work/power.log"
  exit 1
fi
grep -e '^parasitics:' -e '^activity:' -e '^PARASITICS' "$work/power.log"

# Print the result
for key in level stage parasitics clock coverage unreached standard_cells_mw internal_mw switching_mw leakage_mw \
    clock_network_mw clock_network_cells registers_mw combinational_mw macros_mw macros memories; do
  if ! grep -q "^$key " "$summary" 2> /dev/null; then
    echo "no $key in $summary"
    exit 1
  fi
done
awk '
  { key = $1; $1 = ""; value[key] = substr($0, 2) }
  END {
    printf "%s at %s: standard cells %s mW (memories apart)\n", value["level"], value["stage"], value["standard_cells_mw"]
    printf "  internal %s, switching %s, leakage %s mW\n", value["internal_mw"], value["switching_mw"], value["leakage_mw"]
    printf "  clock network %s mW (%s cells), registers %s mW, combinational %s mW\n", value["clock_network_mw"],
      value["clock_network_cells"], value["registers_mw"], value["combinational_mw"]
    printf "  apart: %s mW in %s macros, %s of them memories\n", value["macros_mw"], value["macros"], value["memories"]
    printf "  parasitics: %s\n", value["parasitics"]
    printf "  clock: %s\n", value["clock"]
    printf "  activity coverage: %s, unreached by the analysis: %s\n", value["coverage"], value["unreached"]
  }
' "$summary"
awk '{ seconds += $2; if ($3 > peak) peak = $3 } END { printf "cost: %.0f s, peak %d MB\n", seconds, peak }' "$work/cost.txt"
echo "STAGE POWER PASS"
