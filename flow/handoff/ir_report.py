#!/usr/bin/env python3
# Static IR drop of one level from its sign-off run

import hashlib
import json
import re
import sys
from pathlib import Path

level, run_dir, out_file = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
database = sys.argv[4] if len(sys.argv) > 4 else f"build/{level}/final/final.odb"


def fail(message):
    print(f"ir: {message}")
    sys.exit(1)


# Take the run only if it judged ir on this level's final database
report_file = run_dir / "report.json"
if not report_file.is_file():
    fail(f"{report_file} is missing: run signoff on {level} first (make signoff-levels)")
report = json.loads(report_file.read_text())
check = report.get("checks", {}).get("ir")
if not isinstance(check, dict) or not check.get("items"):
    fail(f"{report_file} has no ir result")
recorded = report.get("inputs", {}).get(database)
digest = hashlib.sha256(Path(database).read_bytes()).hexdigest()
if recorded != digest:
    fail(f"{report_file} was run on another {database}: run signoff on {level} again")

# Write each rail's worst drop with the solver's average and power
lines = [f"# Static IR drop of {level} from {run_dir} (signoff verdict {report.get('verdict')}), "
         f"database sha256 {digest[:12]}"]
for item in check["items"]:
    net = item["name"].split("/")[-1]
    log = run_dir / "ir" / f"{net}.log"
    if not log.is_file():
        fail(f"{log} is missing")
    solver = log.read_text()
    average = re.search(r"Average IR drop\s*:\s*(\S+)", solver)
    power = re.search(r"Total power\s*:\s*(\S+)", solver)
    if not average or not power:
        fail(f"{log} has no average drop or total power")
    status = "PASS" if item["status"] == "pass" else "FAIL"
    partial = " (a partial run)" if report.get("verdict") == "PARTIAL" else ""
    lines.append(f"{status}  ir/{level}/{net}  {item['text']}; average "
                 f"{float(average.group(1)) * 1e3:.2f} mV at {float(power.group(1)) * 1e3:.1f} mW{partial}")
for note in check.get("notes", []):
    lines.append(f"note: {note}")
out_file.parent.mkdir(parents=True, exist_ok=True)
out_file.write_text("\n".join(lines) + "\n")
print("\n".join(lines))
