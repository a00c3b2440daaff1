#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run_summary.py
# One row of the run table from a build folder
# -----------------------------------------------------------------------------
import re
import sys
from pathlib import Path

build = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow")
logs = build / "pnr/logs/asap7/rideau_tnr/base"
reports = build / "pnr/reports/asap7/rideau_tnr/base"


def read(path):
    if not path.exists():
        sys.exit(f"ERROR: {path} is missing")
    return path.read_text(errors="replace")


# Stage reached
stages = [("6_report.log", "final"), ("5_2_route.log", "route"), ("4_1_cts.log", "cts"),
          ("3_3_place_gp.log", "place")]
stage = next((name for log, name in stages if (logs / log).exists()), None)
if stage is None:
    sys.exit("ERROR: no stage log found")

# Timing
timing_log = {"final": "timing_final.log", "route": "timing_final.log", "cts": "timing_cts.log"}.get(stage)
setup = hold = tns = "n/a"
if timing_log:
    text = read(build / timing_log)
    blocks = re.findall(r"^(slow|fast) (setup|hold)\n.*?\nclk\s+(-?[\d.]+)", text, re.M | re.S)
    values = {(corner, kind): value for corner, kind, value in blocks}
    if ("slow", "setup") not in values or ("fast", "hold") not in values:
        sys.exit(f"ERROR: slack summary not found in {timing_log}")
    setup = values[("slow", "setup")]
    hold = values[("fast", "hold")]
    match = re.search(r"^tns max (-?[\d.]+)", text, re.M)
    if not match:
        sys.exit(f"ERROR: setup TNS not found in {timing_log}")
    tns = match.group(1)

# Global route overflow
overflow = "n/a"
if stage in ("route", "final"):
    found = re.findall(r"Overflow: (\d+) tracks", read(logs / "5_1_grt.log"))
    if not found:
        sys.exit("ERROR: overflow not found in the global route log")
    overflow = found[-1]

# Router violations
drc = "n/a"
if stage in ("route", "final"):
    report = reports / "5_route_drc.rpt"
    drc = str(sum(1 for line in read(report).splitlines() if line.startswith("violation type")))

# Area
area = "n/a"
for log in ("6_report.log", "5_2_route.log", "4_1_cts.log", "3_3_place_gp.log"):
    if (logs / log).exists():
        found = re.findall(r"Design area (\d+) um\^2 (\d+)% utilization", read(logs / log))
        if found:
            area = f"{found[-1][0]} ({found[-1][1]}%)"
            break

print(f"{stage:8s} setup {setup:>7s}  tns {tns:>8s}  hold {hold:>6s}  overflow {overflow:>4s}  drc {drc:>4s}  area {area}")
