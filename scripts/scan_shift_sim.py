#!/usr/bin/env python3
"""Chain lengths for the scan shift testbench, and a netlist with one chain link cut."""

import argparse
import re
import sys

CHAINS = 8
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_[A-Z]+$")
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def cells(text):
    """Cell instances of a flat netlist as (master, name, {pin: net})."""
    body = text[text.index(");") + 2:]
    for statement in body.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        master, name, pins = match.groups()
        yield master, name, dict(PIN.findall(pins))


def planned_lengths(total):
    # Chain k takes the k-th eighth of the scan flops, as the stitch does
    return [(k + 1) * total // CHAINS - k * total // CHAINS for k in range(CHAINS)]


def write_lengths(args):
    with open(args.netlist) as handle:
        # Spare flops have their scan inputs tied and stay out of the chains
        total = sum(1 for master, name, _ in cells(handle.read())
                    if SCAN_FLOP.match(master) and not name.startswith("spare_"))
    lengths = planned_lengths(total)
    with open(args.output, "w") as handle:
        for chain, length in enumerate(lengths):
            handle.write(f"+chain_length{chain}={length}\n")
    print(f"scan: {total} scan flops, chains of {' '.join(map(str, lengths))}")
    return 0


def cut_link(args):
    with open(args.netlist) as handle:
        text = handle.read()

    # Loads of each net by kind: scan flops by SI, lockup latches by D, and
    # buffers and inverters, which repair may have put on a chain net beside
    # its other loads (an inverter pair stands for a buffer)
    scan_loads = {}
    latch_loads = {}
    buffer_loads = {}
    outputs = {}
    flops = set()
    for master, name, pins in cells(text):
        if SCAN_FLOP.match(master):
            scan_loads.setdefault(pins.get("SI"), []).append(name)
            outputs[name] = pins.get("QN")
            flops.add(name)
        elif master.startswith("DLL"):
            latch_loads.setdefault(pins.get("D"), []).append(name)
            outputs[name] = pins.get("Q")
        elif master.startswith(("BUF", "HB", "INV")):
            buffer_loads.setdefault(pins.get("A"), []).append(name)
            outputs[name] = pins.get("Y")

    def leads_on(net, depth=0):
        if net in scan_loads or net in latch_loads:
            return True
        return depth < 8 and any(leads_on(outputs[buffer], depth + 1) for buffer in buffer_loads.get(net, []))

    def next_cell(net):
        following = scan_loads.get(net, []) or latch_loads.get(net, [])
        if not following:
            following = [buffer for buffer in buffer_loads.get(net, []) if leads_on(outputs[buffer])]
        return following[0] if len(following) == 1 else None

    # Walk half of the chain and leave the SI pin of the flop there open
    net = f"scan_in[{args.chain}]"
    walked = []
    while len(walked) < args.flops or walked[-1] not in flops:
        following = next_cell(net)
        if following is None:
            print(f"scan: chain {args.chain} branches or ends after {len(walked)} cells", file=sys.stderr)
            return 1
        walked.append(following)
        net = outputs[following]
    victim = walked[-1]

    pattern = re.compile(r"(\s" + re.escape(victim) + r"\s*\([^;]*?\.SI\()\s*[^()]*?\s*(\))", re.S)
    cut, count = pattern.subn(r"\1\2", text, count=1)
    if count != 1:
        print(f"scan: no SI pin found on {victim}", file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        handle.write(cut)
    print(f"scan: chain {args.chain} cut at the SI pin of {victim.strip()}, cell {len(walked)} of the chain")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    lengths = commands.add_parser("lengths", help="write the testbench's chain lengths as plusargs")
    lengths.add_argument("netlist")
    lengths.add_argument("output")
    lengths.set_defaults(run=write_lengths)

    cut = commands.add_parser("cut", help="copy the netlist with one SI pin left open")
    cut.add_argument("netlist")
    cut.add_argument("output")
    cut.add_argument("--chain", type=int, default=3)
    cut.add_argument("--flops", type=int, default=900, help="cells from scan_in to the cut")
    cut.set_defaults(run=cut_link)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
