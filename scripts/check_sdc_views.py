#!/usr/bin/env python3
"""Compare worst slack by port group under the project's constraints and under the SDC views.

Port delays count from a reference register near the mean clock arrival,
which the view and a session of one corner may choose differently. Where a
port group's worst path counts from that register, the two registers' own
difference in arrival moves its slack, so a group's slacks must agree as
they are or with that difference taken out. The view's register must lie
within the tolerance of the mean at every corner.
"""

import argparse
import pathlib
import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
GROUPS = ("stream_inputs", "s_axis_tready", "register_inputs", "register_outputs",
          "test_inputs", "scan_out", "internal", "all")
TOLERANCE_PS = 1.0

# Clock and side of each port group, for the reference correction
PORT_GROUPS = {"stream_inputs": ("clk", "input"), "s_axis_tready": ("clk", "output"),
               "register_inputs": ("reg_clk", "input"), "register_outputs": ("reg_clk", "output"),
               "test_inputs": ("clk", "input"), "scan_out": ("clk", "output")}

NUMBER = r"(-?\d+\.\d+|none)"
GROUP_LINE = re.compile(rf"group (\w+) setup {NUMBER} hold {NUMBER}$")


def read_result(path, faults):
    """Header and group slacks of one session, or None when it cannot be read."""
    if not path.is_file():
        faults.append(f"{path}: missing")
        return None
    header = {}
    groups = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = GROUP_LINE.match(line)
        if match:
            name, setup, hold = match.groups()
            if name in groups:
                faults.append(f"{path}:{number}: group {name} twice")
            groups[name] = (setup, hold)
            continue
        match = re.match(r"(mode|corner|source) (\S+)$", line)
        if match:
            header[match.group(1)] = match.group(2)
            continue
        match = re.match(rf"reference (\S+) (\S+) early {NUMBER} late {NUMBER} mean {NUMBER}$", line)
        if match and "none" not in match.groups():
            clock, pin, early, late, mean = match.groups()
            header.setdefault("references", {})[clock] = (pin, float(early), float(late), float(mean))
            continue
        faults.append(f"{path}:{number}: unparsed line: {line}")
    for key in ("mode", "corner", "source"):
        if key not in header:
            faults.append(f"{path}: no {key} line")
            return None
    header["groups"] = groups
    return header


def constraint_messages(path, faults):
    """Warnings and errors that the timer gave while it read the constraints."""
    log = path.with_suffix(".log")
    if not log.is_file():
        faults.append(f"{log}: missing")
        return
    inside = False
    seen_end = False
    for line in log.read_text(errors="replace").splitlines():
        if line == "constraints-begin":
            inside = True
        elif line == "constraints-end":
            inside = False
            seen_end = True
        elif inside and re.match(r"(Warning|Error)", line):
            faults.append(f"{log.name}: {line}")
    if not seen_end:
        faults.append(f"{log.name}: the constraints were not read to the end")


def slack_text(value):
    return f"{value:>9}" if value == "none" else f"{float(value):9.3f}"


def compare(project, view, shift=0.0):
    """Difference in ps of two slacks, as they are or less the reference shift, whichever is smaller;
    None when both are unconstrained, or a fault text."""
    if project == "none" and view == "none":
        return None
    if "none" in (project, view):
        return "constrained in one only"
    difference = float(view) - float(project)
    return min(difference, difference - shift, key=abs)


def reference_shifts(group, project, view, faults, label):
    """Slack that the view's reference register adds over the project's, for setup and hold."""
    if group not in PORT_GROUPS:
        return (0.0, 0.0)
    clock, side = PORT_GROUPS[group]
    ours = project.get("references", {}).get(clock)
    theirs = view.get("references", {}).get(clock)
    if ours is None or theirs is None:
        faults.append(f"{label} {group}: no reference register of {clock}")
        return (0.0, 0.0)
    late = ours[2] - theirs[2]
    early = theirs[1] - ours[1]
    return (late, early) if side == "input" else (-late, -early)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("results", nargs="+", type=pathlib.Path,
                        help="slack files of the sessions, project and view for each mode and corner")
    args = parser.parse_args()

    faults = []
    sessions = {}
    for path in args.results:
        result = read_result(path, faults)
        constraint_messages(path, faults)
        if result is None:
            continue
        key = (result["mode"], result["corner"], result["source"])
        if key in sessions:
            faults.append(f"{path}: a second result for {' '.join(key)}")
        sessions[key] = result

    print("diff: view less project, as it is or less the shift that the view's reference register gives")
    print(f"{'mode':6} {'corner':6} {'group':17} {'setup project':>13} {'view':>9} {'diff':>7}"
          f" {'hold project':>13} {'view':>9} {'diff':>7}  result")
    failed_rows = 0
    for mode in MODES:
        for corner in CORNERS:
            project = sessions.get((mode, corner, "project"))
            view = sessions.get((mode, corner, "view"))
            if project is None or view is None:
                faults.append(f"{mode} {corner}: no {'project' if project is None else 'view'} result")
                continue
            for clock, (pin, early, late, mean) in view.get("references", {}).items():
                offset = (early + late) / 2 - mean
                if abs(offset) > TOLERANCE_PS:
                    faults.append(f"{mode} {corner}: the view's {clock} reference {pin} lies {offset:+.3f} ps from the mean")
            for group in GROUPS:
                if group not in project["groups"] or group not in view["groups"]:
                    faults.append(f"{mode} {corner} {group}: group missing")
                    continue
                cells = []
                verdicts = []
                shifts = reference_shifts(group, project, view, faults, f"{mode} {corner}")
                for index in (0, 1):
                    ours = project["groups"][group][index]
                    theirs = view["groups"][group][index]
                    difference = compare(ours, theirs, shifts[index])
                    if isinstance(difference, str):
                        verdicts.append(difference)
                        text = "    -"
                    elif difference is None:
                        text = "    -"
                    else:
                        text = f"{difference:7.3f}"
                        if abs(difference) > TOLERANCE_PS:
                            verdicts.append(f"{'setup' if index == 0 else 'hold'} differs")
                    cells.append(f"{slack_text(ours):>13} {slack_text(theirs)} {text:>7}")
                if all(value == "none" for value in project["groups"][group]):
                    verdicts.append("no constrained path")
                verdict = "PASS" if not verdicts else "FAIL (" + ", ".join(verdicts) + ")"
                failed_rows += bool(verdicts)
                print(f"{mode:6} {corner:6} {group:17} {cells[0]} {cells[1]}  {verdict}")

    for (mode, corner, source), result in sorted(sessions.items()):
        for clock, (pin, early, late, mean) in sorted(result.get("references", {}).items()):
            print(f"reference {mode} {corner} {source:7} {clock:7} {pin}: early {early:.3f} late {late:.3f}"
                  f" mean {mean:.3f} ps")
    for fault in faults:
        print(f"FAIL {fault}")
    if failed_rows or faults:
        print(f"FAIL: {failed_rows} rows differ by more than {TOLERANCE_PS} ps or miss a path, "
              f"{len(faults)} other faults")
        return 1
    print(f"PASS: worst setup and hold slack of every group agree within {TOLERANCE_PS} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
