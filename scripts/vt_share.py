#!/usr/bin/env python3
import argparse
import re
import sys

THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_(L|R|SL)$")
STANDARD = re.compile(r"\w+_ASAP7_75t_(L|R|SL)$")
MACROS = {"fakeram_256x64", "fakeregfile_128x64"}
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(rf"^\s*([A-Za-z_]\w*)\s+{NAME}\s*\(")


def fail(message):
    print(f"check-vt: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    arguments = parser.parse_args()

    try:
        text = open(arguments.netlist).read()
    except OSError as error:
        fail(f"cannot read {arguments.netlist}: {error}")
    body = re.search(r"\bmodule\s+\w+\s*\(.*?\);(.*)\bendmodule", text, re.S)
    if not body or re.search(r"\bmodule\b", body.group(1)):
        fail(f"{arguments.netlist} is not one flat module")

    # CELLS BY THRESHOLD
    counts = {name: 0 for name in THRESHOLDS.values()}
    physical = 0
    macros = 0
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in ("input", "output", "inout", "wire", "assign"):
            continue
        found = INSTANCE.match(statement)
        if not found:
            fail(f"unreadable statement in {arguments.netlist}: {statement[:120]}")
        master = found.group(1)
        if PHYSICAL.match(master):
            physical += 1
        elif master in MACROS:
            macros += 1
        elif STANDARD.match(master):
            counts[THRESHOLDS[STANDARD.match(master).group(1)]] += 1
        else:
            fail(f"{master} is neither a kit cell nor a known macro")

    total = sum(counts.values())
    if total == 0:
        fail(f"no standard cells in {arguments.netlist}")
    print(f"check-vt: {arguments.netlist}: {total} standard cells, {macros} macros, "
          f"{physical} tap, filler and decap cells left out")
    print(f"check-vt: {'threshold':9s} {'cells':>7s} {'share':>7s}")
    for name, count in counts.items():
        print(f"check-vt: {name:9s} {count:7d} {100.0 * count / total:6.1f}%")

    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if share <= arguments.limit_pct else "FAIL"
    print(f"check-vt: {verdict} SLVT share {share:.1f}% against at most {arguments.limit_pct:g}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
