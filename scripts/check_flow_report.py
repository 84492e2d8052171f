#!/usr/bin/env python3
"""Hold the routed layout to the flow's own final reports.

usage: check_flow_report.py REPORTS_DIR LOGS_DIR [signoff/pending]

Fails on a router DRC marker, global-route overflow, negative setup or
hold slack, or a slew, capacitance or fanout violation in the final report
on extracted wires, unless signoff/pending lists the item under its key
(flow-drc, flow-overflow, flow-setup, flow-hold-slow, flow-hold-fast,
flow-electrical). A report that is missing or that cannot be
read fails as well.
"""
import pathlib
import re
import sys

reports, logs = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
pending_path = pathlib.Path(sys.argv[3] if len(sys.argv) > 3 else "signoff/pending")
pending = set()
if pending_path.exists():
    for line in pending_path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            pending.add(line.split()[0])


def read(path):
    if not path.exists():
        sys.exit(f"flow report: FAIL, {path} is missing")
    return path.read_text()


results = []

drc = read(reports / "5_route_drc.rpt")
markers = len(re.findall(r"violation type:", drc, re.I))
results.append(("flow-drc", markers == 0, f"{markers} router DRC markers"))

grt_log = read(logs / "5_1_grt.log")
finals = re.findall(r"Final congestion report:.*?^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", grt_log, re.S | re.M)
if not finals:
    sys.exit("flow report: FAIL, no final congestion report in the global route log")
overflow = int(finals[-1][2])
results.append(("flow-overflow", overflow == 0, f"{overflow} tracks of overflow in the final global route"))

corners = read(reports / "6_corners.rpt")
sections = re.split(r"^==== ", corners, flags=re.M)[1:]
found = {}
electrical = 0
for section in sections:
    title = section.splitlines()[0]
    # Slew, capacitance and fanout violators follow a corner's paths when
    # there are any; they are counted apart and kept out of its slack.
    limits = re.search(r"^max (slew|capacitance|fanout)\b", section, re.M)
    if limits:
        electrical += len(re.findall(r"\(VIOLATED\)", section[limits.start():]))
        section = section[:limits.start()]
    match = re.match(r"(max|min) paths at the (slow|fast) corner", title)
    if not match:
        continue
    slacks = [float(value) for value in re.findall(r"\s(-?\d+\.\d+) \((?:MET|VIOLATED)\)", section)]
    if not slacks:
        sys.exit(f"flow report: FAIL, no slack under '{title}'")
    found[match.groups()] = min(slacks)
for key, side, corner in (("flow-setup", "max", "slow"), ("flow-hold-slow", "min", "slow"), ("flow-hold-fast", "min", "fast")):
    if (side, corner) not in found:
        sys.exit(f"flow report: FAIL, no {side} paths at the {corner} corner")
    worst = found[(side, corner)]
    results.append((key, worst >= 0.0, f"worst {'setup' if side == 'max' else 'hold'} slack {worst:.2f} ps at the {corner} corner"))

results.append(("flow-electrical", electrical == 0, f"{electrical} slew, capacitance or fanout violations in the final report"))

failed = 0
for key, ok, text in results:
    if ok and key in pending:
        print(f"FAIL    {key}: {text}, but signoff/pending still lists it")
        failed += 1
    elif ok:
        print(f"PASS    {key}: {text}")
    elif key in pending:
        print(f"PENDING {key}: {text}")
    else:
        print(f"FAIL    {key}: {text}")
        failed += 1
print(f"flow report: {len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
