#!/usr/bin/env python3
import json
import sys

path = sys.argv[1]
try:
    report = json.load(open(path))
    comparison = report["comparison"]
    designs = report["designs"]
    claim = report["claim"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"eqcheck_complete: cannot read {path}: {error}")

faults = []
if report.get("verdict") != "EQUIVALENT" or report.get("exit_code") != 0:
    faults.append(f"verdict {report.get('verdict')}, exit {report.get('exit_code')}")
if report.get("reasons"):
    faults.append(f"reasons given: {report['reasons']}")
if comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
    faults.append(f"{comparison['compare_points_compared']} of {comparison['compare_points_comparable']} points compared")
if comparison["differences_found"] or comparison["sat_result"] != "UNSAT":
    faults.append(f"{comparison['differences_found']} differences, solver {comparison['sat_result']}")

# Every point of both designs must be common and decided, and none skipped
for design in designs:
    points = design["compare_points"]
    for key in ("one_sided", "agreed_open", "open", "broken", "cell_mismatch"):
        if points[key]:
            faults.append(f"{design['role']}: {points[key]} points {key}")
    for key, count in points["skipped"].items():
        if count:
            faults.append(f"{design['role']}: {count} points skipped ({key})")

if "the Lean checker accepted the certificate" not in claim:
    faults.append("no checked certificate")

golden = designs[0]["compare_points"]
summary = (f"{comparison['compare_points_compared']} of {comparison['compare_points_comparable']} compare points proved "
           f"({golden['top_outputs']} outputs, {golden['other']} macro pins, {golden['sequential_inputs']} sequential inputs), "
           f"wall {report['resources']['wall_s']:.0f} s at {report['resources']['hardware_threads']} threads")
if faults:
    print(f"equivalence incomplete: {summary}")
    for fault in faults:
        print(f"  {fault}")
    sys.exit(1)
print(f"equivalence complete: {summary}")
