#!/usr/bin/env bash
# Gate-level activity of one bench case

set -u

usage="usage: scripts/power_activity.sh CASE run|window VCD"
if [ $# -ne 3 ] || { [ "$2" != run ] && [ "$2" != window ]; }; then
  echo "$usage"
  exit 1
fi
case_name=$1
span=$2
vcd=$3
bench=${POWER_BENCH:-build/gate_sim/power/obj/fbr_tb}
case_root=${POWER_CASES:-tests/cases}
period_ps=888
period_ns=$(awk -v ps=$period_ps 'BEGIN { printf "%.3f", ps / 1000 }')

for file in "$bench" "$case_root/$case_name/meta.hex"; do
  if [ ! -s "$file" ]; then
    echo "missing $file"
    exit 1
  fi
done

# Take the span from the case: every cycle, or its throughput window
meta_word() {
  printf '%d' "0x$(sed -n "$(($1 + 1))p" "$case_root/$case_name/meta.hex")"
}
if [ "$span" = run ]; then
  first=0
  last=$(($(meta_word 0) - 1))
else
  first=$(meta_word 3)
  last=$(meta_word 4)
fi
if [ "$last" -le "$first" ]; then
  echo "no cycles to dump in $case_name: $first to $last"
  exit 1
fi

# Simulate the flat netlist
mkdir -p "$(dirname "$vcd")"
raw=$vcd.raw
log=${vcd%.vcd}.log
echo "$case_name: simulating cycles $first to $last with $bench"
start=$SECONDS
"$bench" +test="$case_name" +cases="$case_root" +period_ns="$period_ns" +window_first="$first" \
  +window_last="$last" +dump_file="$raw" > "$log" 2>&1
grep -e '^WINDOW' -e '^BENCH' -e '^%Error' "$log"
if [ "$(grep -v -e '^- ' -e '^FIGURE ' -e '^WINDOW' "$log" | tail -n 1)" != "BENCH PASS" ] || \
    ! grep -q '^WINDOW closed' "$log"; then
  echo "$case_name: gate-level run failed, see $log"
  exit 1
fi
echo "$case_name: simulated in $((SECONDS - start)) s"

# Crop the dump to whole cycles
# The bench opens the dump a quarter period into the first cycle, so no edge
# falls on either end. Brackets of instance names are escaped to match STA.
open_ps=$((first * period_ps + period_ps / 4))
close_ps=$((open_ps + (last - first + 1) * period_ps))
awk -v open_ps="$open_ps" -v close_ps="$close_ps" '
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
  echo "$case_name: cannot crop $raw to $open_ps..$close_ps ps"
  exit 1
fi
rm -f "$raw"
echo "$case_name: $((last - first + 1)) cycles, $open_ps to $close_ps ps, $(du -h "$vcd" | cut -f 1) in $vcd"
