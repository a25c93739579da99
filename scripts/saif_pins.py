#!/usr/bin/env python3
import argparse
import re
import sys

# The simulator writes the activity of each net of the flat netlist, while the timer annotates cell pins. Each
# net's record is therefore copied onto every cell pin on that net, inside an INSTANCE scope for the cell.

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(rf"^\s*([A-Za-z_]\w*)\s+({NAME})\s*\((.*)\)\s*$", re.S)
PIN = re.compile(rf"\.(\w+)\s*\(\s*({NAME})?\s*\)")
RECORD = re.compile(r"^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\)(?: \(TC \d+\))?(?: \(IG \d+\))?)\)$")


def fail(message):
    print(f"saif_pins: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Instance scopes take the timer's own form of a name, in which only brackets and the divider are escaped.
def escape(name):
    return re.sub(r"([\[\]/])", r"\\\1", name)


def read_pins(netlist_path):
    try:
        text = open(netlist_path).read()
    except OSError as error:
        fail(f"cannot read {netlist_path}: {error}")
    body = re.search(r"\bmodule\s+\w+\s*\(.*?\);(.*)\bendmodule", text, re.S)
    if not body:
        fail(f"no module in {netlist_path}")
    pins = {}
    cells = 0
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in ("input", "output", "inout", "wire", "assign"):
            continue
        found = INSTANCE.match(statement)
        if not found:
            fail(f"unreadable statement in {netlist_path}: {statement[:120]}")
        cells += 1
        instance = plain(found.group(2))
        for pin, net in PIN.findall(found.group(3)):
            if net:
                pins.setdefault(plain(net), []).append((instance, pin))
    return pins, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    pins, cells = read_pins(arguments.netlist)
    try:
        lines = open(arguments.saif).read().splitlines()
    except OSError as error:
        fail(f"cannot read {arguments.saif}: {error}")

    # HEADER AND NET RECORDS
    header = []
    records = {}
    depth = 0
    in_nets = False
    for line in lines:
        line = line.strip()
        record = RECORD.match(line)
        if in_nets and record:
            records[unescape(record.group(1))] = (record.group(1), record.group(2))
        elif line == "(NET":
            in_nets = True
        elif line == ")" and in_nets:
            in_nets = False
        elif line.startswith("(INSTANCE"):
            header.append(line)
            depth += 1
        elif line == ")":
            pass
        elif depth == 0:
            header.append(line)
        else:
            fail(f"unreadable line in {arguments.saif}: {line}")
    if depth == 0 or not records:
        fail(f"no net records in {arguments.saif}")

    # PIN RECORDS BY INSTANCE
    by_instance = {}
    for net, connections in pins.items():
        if net not in records:
            continue
        for instance, pin in connections:
            by_instance.setdefault(instance, []).append((pin, records[net][1]))
    missing = [net for net in pins if net not in records]

    with open(arguments.out, "w") as out:
        out.write("\n".join(header) + "\n(NET\n")
        for name, values in records.values():
            out.write(f"({name} {values})\n")
        out.write(")\n")
        for instance, entries in by_instance.items():
            out.write(f"(INSTANCE {escape(instance)}\n(NET\n")
            for pin, values in entries:
                out.write(f"({pin} {values})\n")
            out.write(")\n)\n")
        out.write(")\n" * (depth + 1))
    pin_count = sum(len(entries) for entries in by_instance.values())
    print(f"saif_pins: {len(records)} nets, {pin_count} pins on {len(by_instance)} of {cells} cells, "
          f"{len(missing)} netlist nets without a record")


if __name__ == "__main__":
    main()
