import argparse
import re
import sys

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--settings", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()


def fail(text):
    sys.exit(f"spare_plan: FAIL {text}")


# SETTINGS
settings = {}
for line in open(arguments.settings):
    match = re.match(r"^set (spare_\w+|macro_halo|root_gate_patterns|sparse_patterns) (.*?)\s*$", line)
    if match:
        settings[match.group(1)] = match.group(2).replace("{", " ").replace("}", " ").split()
needed = ["spare_prefix", "spare_pitch", "spare_bin", "spare_congested_share", "spare_least_share", "spare_dense", "spare_edge",
          "spare_gate_exclude", "macro_halo", "root_gate_patterns"]
for key in needed:
    if key not in settings:
        fail(f"{arguments.settings} sets no {key}")
prefix = settings["spare_prefix"][0]
pitch = float(settings["spare_pitch"][0])
bin_size = float(settings["spare_bin"][0])
congested_share = float(settings["spare_congested_share"][0])
halo = float(settings["macro_halo"][0])


def matcher(text):
    return re.compile("^" + re.escape(text).replace(r"\*", ".*") + "$")


gate_patterns = [matcher(text) for text in settings["root_gate_patterns"] if text.endswith("u_icg")]
gate_exclude = [matcher(text) for text in settings["spare_gate_exclude"]]

# MACRO SIZES
sizes = {}
for lef in arguments.lef:
    for master, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.M | re.S):
        sizes[master] = (float(width), float(height))

# LAYOUT
text = open(arguments.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
rows = [(float(x) / units, float(y) / units, int(count))
        for x, y, count in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1", text, re.M)]
if not rows:
    fail(f"{arguments.def_file} has no rows")
row_height = 0.27
site_width = 0.054
core = (min(r[0] for r in rows), min(r[1] for r in rows),
        max(r[0] + r[2] * site_width for r in rows), max(r[1] for r in rows) + row_height)

section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
if not section:
    fail(f"{arguments.def_file} has no components")
instances = {}
for name, master, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section.group(1), re.M):
    instances[name.replace("\\", "")] = (master, float(x) / units, float(y) / units)
if not instances:
    fail("no placed components were read")
macros = []
for name, (master, x, y) in instances.items():
    if master.startswith("fake"):
        if master not in sizes:
            fail(f"no LEF gives the size of {master}")
        width, height = sizes[master]
        macros.append((x - halo, y - halo, x + width + halo, y + height + halo))

section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
if not section:
    fail(f"{arguments.def_file} has no nets")
nets = {}
for block in section.group(1).split(";"):
    match = re.match(r"\s*- (\S+)", block)
    if not match:
        continue
    pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", block) if inst != "PIN"]
    nets[match.group(1)] = pins
if not nets:
    fail("no nets were read")

# CONGESTION ESTIMATE
# Each net's wire, half its bounding box's perimeter, is spread evenly over the box (RUDY), in bins of spare_bin.
columns = int(numpy.ceil(core[2] / bin_size)) + 1
rows_count = int(numpy.ceil(core[3] / bin_size)) + 1
demand = numpy.zeros((rows_count + 1, columns + 1))
for pins in nets.values():
    points = [instances[inst][1:] for inst, pin in pins if inst in instances]
    if len(points) < 2:
        continue
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    width = max(xs) - min(xs) + bin_size / 4
    height = max(ys) - min(ys) + bin_size / 4
    density = (width + height) / (width * height)
    c0, c1 = int(min(xs) // bin_size), int(max(xs) // bin_size) + 1
    r0, r1 = int(min(ys) // bin_size), int(max(ys) // bin_size) + 1
    demand[r0, c0] += density
    demand[r0, c1] -= density
    demand[r1, c0] -= density
    demand[r1, c1] += density
rudy = demand.cumsum(axis=0).cumsum(axis=1)[:rows_count, :columns]


def bin_box(row, column):
    return (column * bin_size, row * bin_size, (column + 1) * bin_size, (row + 1) * bin_size)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


free = numpy.zeros((rows_count, columns), dtype=bool)
for row in range(rows_count):
    for column in range(columns):
        box = bin_box(row, column)
        inside = box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3]
        free[row, column] = inside and not any(overlaps(box, macro) for macro in macros)
if not free.any():
    fail("no bin of the core is free of macros")
limit = numpy.quantile(rudy[free], 1 - congested_share)
usable = free & (rudy <= limit)

# A cluster serves logic around it, so bins whose neighbourhood holds few cells are left out.
occupancy = numpy.zeros((rows_count, columns))
for name, (master, x, y) in instances.items():
    if not master.startswith("fake") and not master.startswith("TAP"):
        occupancy[min(int(y // bin_size), rows_count - 1), min(int(x // bin_size), columns - 1)] += 1
padded = numpy.pad(occupancy, 1)
around = sum(padded[1 + dr:1 + dr + rows_count, 1 + dc:1 + dc + columns] for dr in (-1, 0, 1) for dc in (-1, 0, 1))
sparse_limit = float(settings["spare_least_share"][0]) * numpy.median(around[free])
usable &= around >= sparse_limit


# GUARD REGION
# The arbiter's cells, between their 10th and 90th percentiles, mark the region that the late change fills.
def cell_box(patterns):
    points = [(x, y) for name, (master, x, y) in instances.items() if any(p.match(name) for p in patterns)]
    if not points:
        return None
    xs = numpy.array([p[0] for p in points])
    ys = numpy.array([p[1] for p in points])
    return (numpy.percentile(xs, 10), numpy.percentile(ys, 10), numpy.percentile(xs, 90), numpy.percentile(ys, 90),
            xs.mean(), ys.mean(), len(points))


edge_specs = settings["spare_edge"]
guard_boxes = []
for index in range(0, len(edge_specs), 2):
    box = cell_box([matcher(edge_specs[index])])
    if box is None:
        fail(f"no cell matches {edge_specs[index]} of spare_edge")
    guard_boxes.append((edge_specs[index], int(edge_specs[index + 1]), box))
for name, count, box in guard_boxes:
    for row in range(rows_count):
        for column in range(columns):
            if overlaps(bin_box(row, column), box[:4]):
                usable[row, column] = False


def nearest_usable(x, y, radius, taken):
    best = None
    for row in range(rows_count):
        for column in range(columns):
            if not usable[row, column] or (row, column) in taken:
                continue
            cx, cy = (column + 0.5) * bin_size, (row + 0.5) * bin_size
            distance = abs(cx - x) + abs(cy - y)
            if distance <= radius and (best is None or distance < best[0]):
                best = (distance, row, column)
    return best


# ROOT GATES AND THEIR LEAVES
gates = {}
for name, (master, x, y) in instances.items():
    if any(p.match(name) for p in gate_patterns) and not any(p.match(name) for p in gate_exclude):
        gates[name] = []
for net, pins in nets.items():
    for inst, pin in pins:
        if inst in gates and pin == "GCLK":
            gates[inst] = [instances[other][1:] for other, other_pin in pins
                           if other != inst and other in instances]
for name, sinks in gates.items():
    if not sinks:
        fail(f"root gate {name} drives no sink")
if not gates:
    fail("no root clock gate was found")


def nearest_gate(x, y):
    best = None
    for name, sinks in gates.items():
        distance = min(abs(sx - x) + abs(sy - y) for sx, sy in sinks)
        if best is None or distance < best[0]:
            best = (distance, name)
    return best[1]


# CLUSTERS
clusters = []
taken = set()
report = []

dense_specs = settings["spare_dense"]
for index in range(0, len(dense_specs), 3):
    unit, count, gate = dense_specs[index], int(dense_specs[index + 1]), dense_specs[index + 2]
    if gate not in instances:
        fail(f"gate {gate} of spare_dense is not in the layout")
    box = cell_box([matcher(unit)])
    if box is None:
        fail(f"no cell matches {unit} of spare_dense")
    placed = 0
    for attempt in range(count):
        found = nearest_usable(box[4], box[5], 4 * pitch, taken)
        if found is None:
            fail(f"no usable bin near {unit} for its dense clusters")
        distance, row, column = found
        for near_row in range(row - 1, row + 2):
            for near_column in range(column - 1, column + 2):
                taken.add((near_row, near_column))
        clusters.append(("dense", (column + 0.5) * bin_size, (row + 0.5) * bin_size, gate, unit))
        placed += 1
    report.append(f"dense: {placed} clusters beside {unit} at ({box[4]:.1f}, {box[5]:.1f}), flops on {gate}")

for name, count, box in guard_boxes:
    x0, y0, x1, y1, mean_x, mean_y, cells = box
    sides = [(mean_x, y1 + bin_size), (mean_x, y0 - bin_size), (x0 - bin_size, mean_y), (x1 + bin_size, mean_y)]
    placed = 0
    for x, y in sides:
        if placed == count:
            break
        found = nearest_usable(x, y, pitch, taken)
        if found is None:
            continue
        distance, row, column = found
        taken.add((row, column))
        cx, cy = (column + 0.5) * bin_size, (row + 0.5) * bin_size
        clusters.append(("edge", cx, cy, nearest_gate(cx, cy), name))
        placed += 1
    if placed < count:
        fail(f"only {placed} of {count} edge clusters found room beside {name}")
    report.append(f"edge: {placed} clusters outside the {name} region "
                  f"({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f}) of {cells} cells")

grid = 0
skipped = 0
y = core[1] + pitch / 2
while y < core[3]:
    x = core[0] + pitch / 2
    while x < core[2]:
        grid += 1
        found = nearest_usable(x, y, pitch / 2, taken)
        if found is None:
            skipped += 1
        else:
            distance, row, column = found
            taken.add((row, column))
            cx, cy = (column + 0.5) * bin_size, (row + 0.5) * bin_size
            clusters.append(("grid", cx, cy, nearest_gate(cx, cy), ""))
        x += pitch
    y += pitch
report.append(f"grid: {grid - skipped} of {grid} points at a {pitch} um pitch, {skipped} without a usable bin "
              f"(macros, the guard region, the top {congested_share:.0%} of the congestion estimate or fewer than "
              f"{sparse_limit:.0f} cells around)")
report.append(f"congestion estimate: bins of {bin_size} um, limit {limit:.2f} against a median of "
              f"{numpy.median(rudy[free]):.2f} over {int(free.sum())} free bins")

# OUTPUT
with open(arguments.out, "w") as out:
    out.write(f"# Generated by flow/spare_plan.py from {arguments.def_file}\n")
    out.write("set spare_clusters {\n")
    for number, (kind, x, y, gate, unit) in enumerate(clusters):
        out.write(f"  {{{prefix}{number} {kind} {x:.3f} {y:.3f} {gate}}}\n")
    out.write("}\n")
kinds = {}
gates_used = {}
for kind, x, y, gate, unit in clusters:
    kinds[kind] = kinds.get(kind, 0) + 1
    gates_used[gate] = gates_used.get(gate, 0) + 1
report.append("clusters: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
report.append("flop gates: " + ", ".join(f"{gate} {count}" for gate, count in sorted(gates_used.items())))
with open(arguments.report, "w") as out:
    for line in report:
        out.write(f"spare_plan: {line}\n")
for line in report:
    print(f"spare_plan: {line}")
