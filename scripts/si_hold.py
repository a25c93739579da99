#!/usr/bin/env python3
"""Hold slack of the scan links as the sign-off's timer reports it.

Reads the endpoint slacks and clock sink arrivals of one sign-off timing run (timing/MODE/CORNER/sta.tsv in the
sign-off's output folder) and a chain file, and prints the hold slack at every scan input by kind of link, with the
worst links. A link is within one leaf when both clock pins hang on one net of the final netlist.

    python3 scripts/si_hold.py --tsv OUT/timing/shift/FF/sta.tsv --chains build/pnr/scan_chains.txt \
        --netlist build/pnr/final.v [--worst 5]
"""
import argparse
import re
import statistics
import sys


def fail(message):
    print(f"si-hold: FAIL {message}")
    sys.exit(1)


def read_chains(path):
    links = []
    previous = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        if re.fullmatch(r"chain scan_in\[\d+\] scan_out\[\d+\] \w+ \d+", line):
            previous = ("port", line.split()[1])
            continue
        member = re.fullmatch(r"  (\S+) -?[\d.]+ -?[\d.]+( lockup)?", line)
        if not member or previous is None:
            fail(f"{path}:{number}: unreadable line '{line}'")
        name = member.group(1).replace("\\", "")
        kind = "lockup" if member.group(2) else "flop"
        links.append((previous, (name, kind)))
        previous = (name, kind)
    if not links:
        fail(f"{path} lists no chain")
    return links


def clock_nets(path):
    # The net on each scan flop's and latch's clock pin, from the netlist's instance statements.
    nets = {}
    instance = re.compile(r"^\s*((?:SDF|DHL)\w+)\s+(\\\S+|\S+)\s*\((.*)$")
    current = None
    text = ""
    try:
        with open(path) as netlist:
            for line in netlist:
                found = instance.match(line)
                if found:
                    current = found.group(2).lstrip("\\")
                    text = found.group(3)
                elif current is not None:
                    text += line
                if current is not None and ";" in line:
                    clock = re.search(r"\.CLK\(\s*(\\\S+|[^)\s]+)\s*\)", text)
                    if not clock:
                        fail(f"{path}: {current} has no CLK connection")
                    nets[current] = clock.group(1).lstrip("\\")
                    current = None
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not nets:
        fail(f"{path} has no scan flop")
    return nets


def read_slacks(path):
    hold = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1:3] == ["min", "hold"]:
            if len(fields) < 7:
                fail(f"{path}: unreadable slack line '{line[:100]}'")
            hold[fields[5].replace("\\", "")] = (float(fields[4]), fields[6].replace("\\", ""))
    if not hold:
        fail(f"{path} has no hold slack lines")
    return hold


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--worst", type=int, default=5)
    arguments = parser.parse_args()
    links = read_chains(arguments.chains)
    nets = clock_nets(arguments.netlist)
    hold = read_slacks(arguments.tsv)

    kinds = {}
    rows = []
    for (start, start_kind), (end, end_kind) in links:
        pin = f"{end}/{'SI' if end_kind == 'flop' else 'D'}"
        if pin not in hold:
            fail(f"no hold slack for {pin} in {arguments.tsv}")
        slack, startpoint = hold[pin]
        if start == "port":
            kind = "from a port"
        elif start_kind == "lockup" or end_kind == "lockup":
            kind = "through a lockup latch"
        elif start not in nets or end not in nets:
            fail(f"no clock net for {start} or {end}")
        elif nets[start] == nets[end]:
            kind = "within one leaf"
        else:
            kind = "between leaves"
        kinds.setdefault(kind, []).append(slack)
        rows.append((slack, kind, startpoint, pin))
    print(f"si-hold: {len(rows)} scan inputs read in {arguments.tsv}")
    for kind in ("within one leaf", "between leaves", "through a lockup latch", "from a port"):
        values = sorted(kinds.get(kind, []))
        if not values:
            print(f"si-hold: {kind:24s} 0 links")
            continue
        print(f"si-hold: {kind:24s} {len(values):6d} links, hold slack min {1000 * values[0]:.1f}, median "
              f"{1000 * statistics.median(values):.1f} ps, {sum(value < 0.025 for value in values)} below 25 ps")
    for slack, kind, startpoint, pin in sorted(rows)[:arguments.worst]:
        print(f"si-hold: worst {1000 * slack:.1f} ps {startpoint} -> {pin} ({kind})")


if __name__ == "__main__":
    main()
