#!/usr/bin/env python3
# Partition states at the edges that each root gate passes

import sys

if len(sys.argv) != 2:
    sys.exit("usage: root_gate_states.py WORKLOAD_VCD")

bands = [f"u_band{band}" for band in range(4)]
wanted = {(band, name) for band in bands for name in ("clk", "band_en", "sub_valid")}
wanted |= {("u_synth", name) for name in ("clk", "syn_valid", "sub0_valid", "sub1_valid", "sub2_valid", "sub3_valid")}

# Find the partitions' port signals under the bench's dut
scopes = []
codes = {}
dump = open(sys.argv[1])
for line in dump:
    if line.startswith("$enddefinitions"):
        break
    fields = line.split()
    if not fields:
        continue
    if fields[0] == "$scope":
        scopes.append(fields[2])
    elif fields[0] == "$upscope":
        scopes.pop()
    elif fields[0] == "$var" and len(scopes) >= 2 and scopes[-2] == "dut":
        key = (scopes[-1], fields[4])
        if key in wanted and key not in codes:
            codes[key] = fields[3]
missing = wanted - set(codes)
if missing:
    sys.exit(f"not in the dump: {sorted(missing)}")
signals = {}
for key, code in codes.items():
    signals.setdefault(code, []).append(key)

# Count each partition's state at every rising edge of its gated clock
value = {key: "x" for key in codes}
counts = {}
for line in dump:
    if not line or line[0] not in "01xz":
        continue
    code = line[1:].strip()
    for key in signals.get(code, ()):
        unit, name = key
        if name == "clk" and line[0] == "1" and value[key] == "0":
            if unit == "u_synth":
                inputs = any(value[(unit, f"sub{band}_valid")] == "1" for band in range(4))
                state = ("input valid" if inputs else "no input valid",
                         "output valid" if value[(unit, "syn_valid")] == "1" else "no output valid")
            else:
                state = ("enabled" if value[(unit, "band_en")] == "1" else "disabled",
                         "output valid" if value[(unit, "sub_valid")] == "1" else "no output valid")
            counts.setdefault(unit, {}).setdefault(state, 0)
            counts[unit][state] += 1
        value[key] = line[0]

for unit in bands + ["u_synth"]:
    if unit not in counts:
        sys.exit(f"no clock edge of {unit} in the dump")
    total = sum(counts[unit].values())
    print(f"{unit}: {total} edges")
    for state, count in sorted(counts[unit].items()):
        print(f"  {state[0]}, {state[1]}: {count}")
