#!/usr/bin/env python3
"""Run every bench run of a design file (design.json by default) side by side and count the passes."""
import json
import pathlib
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

binary, log_dir = sys.argv[1], pathlib.Path(sys.argv[2])
log_dir.mkdir(parents=True, exist_ok=True)
design = json.load(open(sys.argv[3] if len(sys.argv) > 3 else "design.json"))
period = design["clocks"][0]["period_ns"]
runs = design["bench"]["plusargs"]


def run(plusargs):
    name = plusargs.replace("+", "").replace(" ", ",")
    log = log_dir / f"{name}.log"
    with open(log, "w") as out:
        code = subprocess.call([binary, *plusargs.split(), f"+period_ns={period}"],
                               stdout=out, stderr=subprocess.STDOUT, timeout=300)
    lines = log.read_text().splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    figures = [line.split()[-1] for line in lines if line.startswith("FIGURE pass_overhead_cycles")]
    passed = code == 0 and verdicts and verdicts[-1] == "BENCH PASS" and not any(
        line.startswith("BENCH FAIL") for line in verdicts)
    return name, passed, verdicts[-1] if verdicts else "no verdict", figures


with ThreadPoolExecutor(max_workers=4) as pool:
    results = list(pool.map(run, runs))

for name, passed, verdict, figures in results:
    overhead = f"  overhead {' '.join(figures)}" if figures else ""
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {verdict}{overhead}")
failed = sum(1 for result in results if not result[1])
print(f"bench: {len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
