#!/usr/bin/env bash
# Spare check faults
set -euo pipefail

database=${1:-build/fbr_band/results/asap7/fbr_band/base/4_place.odb}
out=build/spare_faults
mkdir -p "$out"
status=0

# Damage the placed band and expect the floorplan check to fail on the spares
for fault in missing:clusters moved:places; do
  name=${fault%%:*}
  item=${fault##*:}
  echo "spare-faults: $name cluster in $database"
  FAULT=$name DATABASE=$database OUT=$out/$name.odb \
    openroad -no_init -threads 2 -exit tests/spare_faults.tcl > "$out/$name.write.log" 2>&1
  if LEVEL=fbr_band DATABASE=$out/$name.odb \
      openroad -no_init -threads 2 -exit flow/check_floorplan.tcl > "$out/$name.log" 2>&1; then
    echo "spare-faults: FAIL, the check passed with a $name cluster"
    status=1
  elif grep -q "^FAIL  spare $item" "$out/$name.log"; then
    grep "^FAIL" "$out/$name.log" | cut -c1-160
    echo "spare-faults: pass, the $name cluster fails 'spare $item'"
  else
    echo "spare-faults: FAIL, the check failed without 'spare $item', see $out/$name.log"
    status=1
  fi
done
exit $status
