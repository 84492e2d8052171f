#!/usr/bin/env python3
"""Compare the port timing of the Liberty models with the routed design at each corner."""

import argparse
import pathlib
import re
import sys
from collections import defaultdict

CORNERS = ("slow", "fast")
TOLERANCE_PS = 2.0
KINDS = ("setup", "hold", "maxdelay", "late", "early")

# A model may only err to the safe side: a larger setup or hold, a later
# late output or an earlier early one. Such differences beyond the tolerance
# are listed, and any difference the other way fails.
PESSIMISTIC_SIGN = {"setup": 1, "hold": 1, "recovery": 1, "removal": 1, "maxdelay": 1, "late": 1, "early": -1}

INPUT_LINE = re.compile(r"input (\S+) (rise|fall) (setup|hold|recovery|removal|maxdelay) (\S+) (-?\d+\.\d+)$")
OUTPUT_LINE = re.compile(r"output (\S+) (rise|fall) (late|early) (\S+) (-?\d+\.\d+)$")


def read_figures(path, faults):
    """Role, corner and {(port, edge, kind, clock): ps} of one session."""
    if not path.is_file():
        faults.append(f"{path}: missing")
        return None
    header = {}
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = INPUT_LINE.match(line) or OUTPUT_LINE.match(line)
        if match:
            port, edge, kind, clock, value = match.groups()
            key = (port, edge, kind, clock)
            if key in figures:
                faults.append(f"{path}:{number}: {' '.join(key)} twice")
            figures[key] = float(value)
            continue
        match = re.match(r"(role|corner) (\S+)$", line)
        if match:
            header[match.group(1)] = match.group(2)
            continue
        match = re.match(r"untimed (\S+)$", line)
        if match:
            header.setdefault("untimed", []).append(match.group(1))
            continue
        faults.append(f"{path}:{number}: unparsed line: {line}")
    for key in ("role", "corner"):
        if key not in header:
            faults.append(f"{path}: no {key} line")
            return None
    log = path.with_suffix(".log")
    if not log.is_file():
        faults.append(f"{log}: missing")
    else:
        text = log.read_text(errors="replace")
        inside = re.search(r"^constraints-begin$(.*?)^constraints-end$", text, re.M | re.S)
        if not inside:
            faults.append(f"{log.name}: the constraints were not read to the end")
        else:
            for line in inside.group(1).splitlines():
                if re.match(r"(Warning|Error)", line):
                    faults.append(f"{log.name}: {line}")
    header["figures"] = figures
    return header


def bus(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("results", nargs="+", type=pathlib.Path,
                        help="figure files of the routed and the model sessions at each corner")
    args = parser.parse_args()

    faults = []
    sessions = {}
    for path in args.results:
        result = read_figures(path, faults)
        if result is None:
            continue
        key = (result["corner"], result["role"])
        if key in sessions:
            faults.append(f"{path}: a second {' '.join(key)} result")
        sessions[key] = result

    # Rows by corner, port and kind, with the worst bit and edge
    rows = {}
    pessimistic = []
    optimistic = []
    notes = []
    for corner in CORNERS:
        routed = sessions.get((corner, "routed"))
        model = sessions.get((corner, "model"))
        if routed is None or model is None:
            faults.append(f"{corner}: no {'routed' if routed is None else 'model'} result")
            continue
        untimed = (routed.get("untimed", []), model.get("untimed", []))
        if untimed[0] != untimed[1]:
            faults.append(f"{corner}: untimed ports differ: routed {' '.join(untimed[0]) or 'none'}, "
                          f"model {' '.join(untimed[1]) or 'none'}")
        elif untimed[0]:
            notes.append(f"{corner}: no arc in the model nor in the routed design at {' '.join(untimed[0])}")
        keys = set(routed["figures"]) | set(model["figures"])
        if not keys:
            faults.append(f"{corner}: no figures at all")
        for key in sorted(keys):
            port, edge, kind, clock = key
            row = rows.setdefault((corner, bus(port), kind), {
                "clock": clock, "worst": None, "bits": set(), "missing": [], "pessimistic": 0, "optimistic": 0})
            row["bits"].add(port)
            if key not in routed["figures"] or key not in model["figures"]:
                where = "model" if key not in model["figures"] else "routed design"
                row["missing"].append(f"{port} {edge} {kind} {clock}: not in the {where}")
                continue
            difference = model["figures"][key] - routed["figures"][key]
            if row["worst"] is None or abs(difference) > abs(row["worst"][0]):
                row["worst"] = (difference, model["figures"][key], routed["figures"][key], port, edge)
            if abs(difference) > TOLERANCE_PS:
                line = (f"{corner} {port} {edge} {kind} {clock}: model {model['figures'][key]:.2f}, "
                        f"routed {routed['figures'][key]:.2f}, difference {difference:+.2f} ps")
                if difference * PESSIMISTIC_SIGN[kind] > 0:
                    row["pessimistic"] += 1
                    pessimistic.append((abs(difference), line))
                else:
                    row["optimistic"] += 1
                    optimistic.append(line)

    print(f"{'corner':6} {'port':14} {'check':6} {'clock':8} {'bits':>4} {'model':>9} {'routed':>9}"
          f" {'diff':>7}  {'worst at':18} result")
    failed_rows = 0
    for (corner, port, kind), row in sorted(rows.items(), key=lambda item: (
            CORNERS.index(item[0][0]), item[0][1], KINDS.index(item[0][2]) if item[0][2] in KINDS else 9)):
        verdicts = []
        if row["missing"]:
            verdicts.append(f"{len(row['missing'])} arcs in one only")
        if row["optimistic"]:
            verdicts.append(f"{row['optimistic']} arcs optimistic by over {TOLERANCE_PS:g} ps")
        if row["pessimistic"]:
            verdicts.append(f"{row['pessimistic']} arcs pessimistic by over {TOLERANCE_PS:g} ps")
        if row["worst"] is None:
            numbers = f"{'-':>9} {'-':>9} {'-':>7}  {'-':18}"
        else:
            difference, ours, theirs, bit, edge = row["worst"]
            numbers = f"{ours:9.2f} {theirs:9.2f} {difference:+7.2f}  {bit + ' ' + edge:18}"
        if row["missing"] or row["optimistic"]:
            verdict = "FAIL (" + ", ".join(verdicts) + ")"
            failed_rows += 1
        elif verdicts:
            verdict = "PASS (" + ", ".join(verdicts) + ")"
        else:
            verdict = "PASS"
        print(f"{corner:6} {port:14} {kind:6} {row['clock']:8} {len(row['bits']):4} {numbers} {verdict}")
        for line in row["missing"]:
            print(f"       {line}")

    for note in notes:
        print(note)

    # Clock domains of the model's arcs
    for corner in CORNERS:
        model = sessions.get((corner, "model"))
        if model is None:
            continue
        clocks = defaultdict(set)
        # Bounds under set_max_delay are crossings, timed apart
        for port, edge, kind, clock in model["figures"]:
            if kind != "maxdelay":
                clocks[bus(port)].add(clock)
        crossing = sorted(port for port, found in clocks.items() if len(found) > 1)
        if crossing:
            faults.append(f"{corner}: model ports timed against both clocks: {', '.join(crossing)}")

    if pessimistic:
        print(f"\nArcs pessimistic by over {TOLERANCE_PS:g} ps, worst first:")
        for _, line in sorted(pessimistic, reverse=True):
            print(f"  {line}")
    if optimistic:
        print(f"\nArcs optimistic by over {TOLERANCE_PS:g} ps:")
        for line in optimistic:
            print(f"  FAIL {line}")
    for fault in faults:
        print(f"FAIL {fault}")
    if failed_rows or optimistic or faults:
        print(f"FAIL: {len(optimistic)} arcs optimistic by over {TOLERANCE_PS:g} ps, "
              f"{failed_rows} rows failed, {len(faults)} other faults")
        return 1
    worst = f", up to {max(pessimistic)[0]:.2f} ps" if pessimistic else ""
    print(f"PASS: no model arc optimistic by over {TOLERANCE_PS:g} ps; "
          f"{len(pessimistic)} arcs pessimistic by over {TOLERANCE_PS:g} ps{worst}")
    return 0

if __name__ == "__main__":
    sys.exit(main())
