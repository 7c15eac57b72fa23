# N-well taps of the assembled top

import sys

import klayout.db as db

REACH_UM = 30.0
NWELL = (1, 0)

if len(sys.argv) != 2:
    print("usage: wells.py GDS")
    sys.exit(2)

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
dbu = layout.dbu
print(f"wells: reading {sys.argv[1]}, top cell {top.name}")

# Merge the n-wells of the whole hierarchy, partitions included
wells = db.Region(top.begin_shapes_rec(layout.layer(*NWELL))).merged()

# Collect every tap cell, partitions included
taps = db.Region()
taps.merged_semantics = False
count = 0
instances = top.begin_instances_rec()
while not instances.at_end():
    cell = instances.inst_cell()
    if cell.name.startswith("TAPCELL_"):
        taps.insert((instances.trans() * instances.inst_trans()) * cell.bbox())
        count += 1
    instances.next()
print(f"wells: {wells.count()} n-wells, {count} taps")

# Check that every point of each well lies within reach of a tap in it,
# along the row
failures = []
for well in wells.each():
    box = well.bbox()
    inside = sorted(tap.bbox().center().x for tap in taps.interacting(db.Region(well)).each())
    if not inside:
        failures.append((box, "no tap"))
        continue
    gaps = [inside[0] - box.left, box.right - inside[-1]]
    gaps += [(right - left) / 2 for left, right in zip(inside, inside[1:])]
    worst = max(gaps) * dbu
    if worst > REACH_UM:
        failures.append((box, f"{worst:.1f} um from a tap"))

for box, reason in failures[:20]:
    print(f"wells: FAIL n-well {box.left * dbu:.3f},{box.bottom * dbu:.3f} to "
          f"{box.right * dbu:.3f},{box.top * dbu:.3f}: {reason}")
if failures:
    print(f"wells: FAIL {len(failures)} of {wells.count()} n-wells reach no tap within {REACH_UM:g} um")
    sys.exit(1)
print(f"wells: PASS every one of {wells.count()} n-wells reaches a tap within {REACH_UM:g} um")
