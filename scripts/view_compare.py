#!/usr/bin/env python3
"""Compare the timing models of two revisions' hand-off views, first table entry by first table entry."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reference", help="Liberty view of the reference revision")
parser.add_argument("other", help="Liberty view of the revision compared with it")
parser.add_argument("--tolerance-ps", type=float, default=0.5)
arguments = parser.parse_args()


def fail(text):
    sys.exit(f"view-compare: FAIL {text}")


def read_view(path):
    entries = {}
    pin = None
    related = None
    kind = None
    arc = 0
    table = None
    for line in open(path):
        text = line.strip()
        match = re.match(r'pin\("([^"]+)"\)', text)
        if match:
            pin, arc = match.group(1), 0
            continue
        if text.startswith("timing()"):
            arc += 1
            related = kind = None
            continue
        match = re.match(r'related_pin : "([^"]+)"', text)
        if match:
            related = match.group(1)
            continue
        match = re.match(r"timing_type : (\w+)", text)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r"(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\(", text)
        if match:
            table = match.group(1)
            continue
        match = re.match(r'values\("([^",]+)', text)
        if match and pin is not None and table is not None:
            key = (pin, related, kind, arc, table)
            if key in entries:
                fail(f"{path}: {key} twice")
            entries[key] = float(match.group(1))
            table = None
    if not entries:
        fail(f"{path}: no timing table read")
    return entries


reference = read_view(arguments.reference)
other = read_view(arguments.other)
if set(reference) != set(other):
    only = sorted(set(reference) ^ set(other), key=str)
    fail(f"the views hold different arcs, first {only[0]} ({len(only)} in all)")

groups = {}
for key, value in reference.items():
    difference = other[key] - value
    if abs(difference) <= arguments.tolerance_ps:
        continue
    pin, related, kind, arc, table = key
    group = re.sub(r"\[\d+\]$", "", pin)
    entry = groups.setdefault((group, kind), {"arcs": 0, "pins": set(), "least": difference, "most": difference})
    entry["arcs"] += 1
    entry["pins"].add(pin)
    entry["least"] = min(entry["least"], difference)
    entry["most"] = max(entry["most"], difference)

print(f"view-compare: {len(reference)} first table entries, {sum(e['arcs'] for e in groups.values())} differ by more "
      f"than {arguments.tolerance_ps} ps")
for (group, kind), entry in sorted(groups.items()):
    print(f"view-compare: {group} {kind}: {entry['arcs']} entries of {len(entry['pins'])} pins, "
          f"{entry['least']:+.1f} to {entry['most']:+.1f} ps")
