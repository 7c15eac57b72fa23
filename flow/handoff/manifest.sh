#!/bin/bash
# Hand-off manifest

set -o pipefail
handoff=build/handoff
manifest=$handoff/MANIFEST.txt
notes=$(mktemp)
cat "$handoff"/.manifest/* > "$notes" || exit 1

# Check that a job noted every file
status=0
for file in "$@"; do
  if [ ! -s "$file" ] || ! cut -f 1 "$notes" | grep -qxF "${file#$handoff/}"; then
    echo "manifest: no note of $file"
    status=1
  fi
done
if [ $status -ne 0 ]; then
  rm -f "$notes"
  exit 1
fi

# Write the files, then the verdicts of the checks
{
  echo "Dewas-FBR hand-off, written $(date -u '+%Y-%m-%d %H:%M UTC') at $(git rev-parse HEAD)"
  echo "Each file with the command that made it and the commit it was made at (dirty: the tree had changes)."
  echo "Paths are under build/handoff. One SPEF per level serves the slow, typical and fast corners,"
  echo "because ASAP7 has one extraction rule set. The SDC files source /opt/signoff/sdc.tcl (at_mean_arrival)."
  echo
  sort -t $'\t' -k 2,2 -k 1,1 "$notes" | awk -F '\t' '
    $2 != command { printf "\n%s\n  at %s\n", $2, $3; command = $2 }
    { printf "  %s\n", $1 }'
  echo
  echo "Verdicts"
  grep -h '^\(PASS\|FAIL\)' "$handoff"/reports/flat_timing/summary.txt "$handoff"/reports/clock_skew/*/summary.txt \
    "$handoff"/reports/ir/*.rpt
  awk '/^#/ || NR == 2 { next }
    { key = $1 "/" $2; if (!(key in worst) || $6 < worst[key]) { worst[key] = $6; line[key] = $3 " " $4 " ps used of " $5 } }
    END { for (key in worst) printf "%s  budget/%s  worst %s\n", worst[key] < 0 ? "FAIL" : "PASS", key, line[key] }' \
    "$handoff"/reports/budgets.rpt | sort -k 2
} > "$manifest"
rm -f "$notes"
echo "manifest: $# files in $manifest"
