#!/usr/bin/env python3
import argparse
import json
import re
import sys

STANDARD_GROUPS = ("Sequential", "Combinational", "Clock")
LEAST_ANNOTATED_PCT = 95.0


def fail(message):
    print(f"check-idle-power: FAIL {message}")
    sys.exit(1)


def annotated_pct(path):
    counts = {}
    try:
        for line in open(path):
            found = re.fullmatch(r"\s*(\w+)\s+(\d+)\s*", line)
            if found:
                counts[found.group(1)] = int(found.group(2))
            elif line.strip():
                fail(f"unreadable line in {path}: {line.strip()}")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if "unannotated" not in counts or len(counts) < 2:
        fail(f"no annotation counts in {path}")
    total = sum(counts.values())
    return 100.0 * (total - counts["unannotated"]) / total


def group_power(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    try:
        groups = {name: float(report[name]["total"]) for name in (*STANDARD_GROUPS, "Macro", "Pad", "Total")}
    except (KeyError, TypeError, ValueError):
        fail(f"{path} lacks a power group")
    standard = sum(groups[name] for name in STANDARD_GROUPS)
    if abs(standard + groups["Macro"] + groups["Pad"] - groups["Total"]) > 0.01 * groups["Total"]:
        fail(f"the groups of {path} do not add up to its total")
    return standard, groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    arguments = parser.parse_args()

    figures = {}
    for run in ("full", "idle"):
        share = annotated_pct(f"{arguments.dir}/{run}_annotation.rpt")
        if share < LEAST_ANNOTATED_PCT:
            fail(f"the {run} run annotates {share:.1f}% of pins, under {LEAST_ANNOTATED_PCT:g}%")
        standard, groups = group_power(f"{arguments.dir}/{run}_power.json")
        figures[run] = (standard, groups, share)

    print(f"check-idle-power: {'run':5s} {'pins':>7s} {'seq mW':>8s} {'comb mW':>8s} {'clock mW':>9s} "
          f"{'cells mW':>9s} {'macro mW':>9s}")
    for run, (standard, groups, share) in figures.items():
        print(f"check-idle-power: {run:5s} {share:6.1f}% {1e3 * groups['Sequential']:8.3f} "
              f"{1e3 * groups['Combinational']:8.3f} {1e3 * groups['Clock']:9.3f} {1e3 * standard:9.3f} "
              f"{1e3 * groups['Macro']:9.3f}")

    full = figures["full"][0]
    if full <= 0.0:
        fail("the full-load run shows no standard-cell power")
    ratio = 100.0 * figures["idle"][0] / full
    verdict = "PASS" if ratio <= arguments.limit_pct else "FAIL"
    print(f"check-idle-power: {verdict} idle standard-cell power {ratio:.1f}% of full load, "
          f"against at most {arguments.limit_pct:g}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
