import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
import netlist as nl  # noqa: E402

# Spare types that the logic is mapped onto, as Yosys's internal gates, and their pins in order
SPARE_GATES = {
    "$_NOT_": ("INVx1_ASAP7_75t_R", ["A"], "Y"),
    "$_NAND_": ("NAND2x1_ASAP7_75t_R", ["A", "B"], "Y"),
    "$_NOR_": ("NOR2x1_ASAP7_75t_R", ["A", "B"], "Y"),
    "$_AOI3_": ("AOI21x1_ASAP7_75t_R", ["A1", "A2", "B"], "Y"),
    "$_OAI3_": ("OAI21x1_ASAP7_75t_R", ["A1", "A2", "B"], "Y"),
    "$_XOR_": ("XOR2x1_ASAP7_75t_R", ["A", "B"], "Y"),
}
GATE_PINS = {"$_NOT_": ["A"], "$_NAND_": ["A", "B"], "$_NOR_": ["A", "B"], "$_AOI3_": ["A", "B", "C"],
             "$_OAI3_": ["A", "B", "C"], "$_XOR_": ["A", "B"]}

parser = argparse.ArgumentParser()
parser.add_argument("--module", required=True, help="the patch's logic as a Verilog module")
parser.add_argument("--anchors", required=True, help="the module's inputs, registers and moved pins")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--plan", required=True)
parser.add_argument("--eco-netlist", required=True)
parser.add_argument("--liberty", required=True, nargs="+")
parser.add_argument("--work", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--rename", required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()
report_lines = []


def say(text):
    print(text)
    report_lines.append(text)


def fail(text):
    sys.exit(f"spare_map: FAIL {text}")


cells = nl.read_liberty(arguments.liberty)
prefix = nl.SPARE_PREFIX

# PATCH
# Module inputs stand for nets of the layout or for the new registers' outputs, outputs for the new registers' data
# or for base pins that the patch drives from now on.
anchored = {}
patch_registers = {}
base_pins = []
for number, line in enumerate(open(arguments.anchors), 1):
    words = line.split()
    if not words:
        continue
    if words[0] == "input" and len(words) >= 3:
        anchored[words[1]] = words[2:]
    elif words[0] == "register" and len(words) == 4:
        patch_registers[words[1]] = ("register", {"D": words[2], "QN": words[3]})
    elif words[0] == "pin" and len(words) == 4:
        base_pins.append((words[1], words[2], words[3]))
    else:
        fail(f"{arguments.anchors}:{number}: unread line '{line.strip()}'")
inputs = sorted(anchored)
say(f"patch: {len(anchored)} anchored inputs, {len(patch_registers)} registers, {len(base_pins)} base pins moved")

# MAPPING ONTO SPARE TYPES
os.makedirs(arguments.work, exist_ok=True)
mapped_file = os.path.join(arguments.work, "mapped.json")
# The module's logic (patch_free) is mapped onto the spare types. Its last gates (patch_gates) are written out as
# Yosys's internal gates and kept as they are, so that the reset stays ahead of the unknown mask.
script = (f"read_verilog -icells {arguments.module}; synth -flatten -top patch -noabc; "
          f"abc -g {','.join(gate[2:-1] for gate in SPARE_GATES if gate != '$_NOT_')} patch_free; "
          f"setattr -mod -unset keep_hierarchy; flatten; opt_clean -purge; "
          f"stat; write_json {mapped_file}")
result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                        env=dict(os.environ, TMPDIR="/tmp"))
if result.returncode != 0:
    fail(f"the mapping stopped: {result.stderr[-400:]}")
module = json.load(open(mapped_file))["modules"]["patch"]
register_outputs = {pins["QN"] for kind, pins in patch_registers.values()}
net_of_bit = {}
port_of_bit = {}
outputs = {}
for port, entry in module["ports"].items():
    bit = entry["bits"][0]
    if isinstance(bit, str):
        fail(f"port {port} is tied to the constant {bit}")
    if entry["direction"] == "input":
        if port in anchored:
            net_of_bit[bit] = anchored[port][0]
            port_of_bit[bit] = port
        elif port in register_outputs:
            net_of_bit[bit] = port
        else:
            fail(f"input {port} of the module has no anchor")
    else:
        outputs[port] = bit
for port in set(anchored) | register_outputs:
    if port not in module["ports"]:
        fail(f"anchor {port} is no port of the module")
gates = []
for name, entry in sorted(module["cells"].items()):
    kind = entry["type"]
    if kind not in SPARE_GATES:
        fail(f"the mapped logic holds a {kind}")
    connections = {pin: bits[0] for pin, bits in entry["connections"].items()}
    gates.append((kind, [connections[pin] for pin in GATE_PINS[kind]], connections["Y"]))
# FANOUT
# A spare x1 gate driving some sixteen loads across the clusters broke the 320 ps slew limit, so a gate with more
# than MAX_FANOUT readers is cloned, each copy reading the same inputs and driving its own group of readers.
MAX_FANOUT = 4
next_bit = 1 + max([bit for kind, ins, out in gates for bit in ins + [out] if isinstance(bit, int)] +
                   list(net_of_bit) + list(outputs.values()))
clones = 0
index = 0
while index < len(gates):
    kind, ins, out = gates[index]
    index += 1
    readers = [(reader, position) for reader, (other_kind, other_ins, other_out) in enumerate(gates)
               for position, bit in enumerate(other_ins) if bit == out]
    external = sum(1 for bit in outputs.values() if bit == out)
    if len(readers) + external <= MAX_FANOUT:
        continue
    # A clone adds readers to its inputs' drivers, which are looked at again.
    index = 0
    groups = [readers[start:start + MAX_FANOUT] for start in range(0, len(readers), MAX_FANOUT)]
    if external and len(groups[0]) + external > MAX_FANOUT:
        groups.insert(0, [])
    for group in groups[1:]:
        copy = next_bit
        next_bit += 1
        gates.append((kind, list(ins), copy))
        clones += 1
        for reader, position in group:
            gates[reader][1][position] = copy
say(f"fanout: {clones} gates cloned so that no mapped gate drives more than {MAX_FANOUT} loads")
counts = {}
for kind, ins, out in gates:
    counts[SPARE_GATES[kind][0]] = counts.get(SPARE_GATES[kind][0], 0) + 1
say(f"mapping: {len(gates)} gates (" + ", ".join(f"{count} {master}" for master, count in sorted(counts.items()))
    + f") for {len(outputs)} outputs")
new_nets = set()

# LAYOUT
text = open(arguments.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
if not section:
    fail(f"{arguments.def_file} has no components")
placed = {}
for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \)",
                                     section.group(1), re.M):
    placed[name.replace("\\", "")] = (master, float(x) / units, float(y) / units)
section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
if not section:
    fail(f"{arguments.def_file} has no nets")
net_pins = {}
pin_net = {}
for block in section.group(1).split(";"):
    match = re.match(r"\s*- (\S+)", block)
    if not match:
        continue
    net = match.group(1).replace("\\", "")
    pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", block)]
    net_pins[net] = pins
    for inst, pin in pins:
        pin_net[(inst, pin)] = net
for port, names in sorted(anchored.items()):
    for net in names:
        if net not in net_pins:
            fail(f"input {port} is anchored to {net}, which is no net of {arguments.def_file}")

clusters = {}
for name, kind, x, y, gate in re.findall(r"\{(\S+) (\S+) (\S+) (\S+) (\S+)\}", open(arguments.plan).read()):
    clusters[name] = gate
if not clusters:
    fail(f"{arguments.plan} lists no cluster")
spares = {}
for name, (master, x, y) in placed.items():
    if name.startswith(prefix) and not master.startswith("TIE"):
        cluster = re.match(rf"({re.escape(prefix)}\d+)_", name)
        if not cluster or cluster.group(1) not in clusters:
            fail(f"spare cell {name} belongs to no planned cluster")
        spares[name] = (master, x, y, clusters[cluster.group(1)])
for name, (master, x, y, gate) in spares.items():
    cell = cells[master]
    for pin in cell.inputs:
        net = pin_net.get((name, pin))
        expected = {"CLK": None, "SE": "scan_en", "SI": None}.get(pin, "tie")
        if expected == "tie" and (net is None or not net.startswith(prefix)):
            fail(f"spare {name} pin {pin} is on {net}, not on its cluster's tie: the layout's spares are not free")
say(f"spares: {len(spares)} free spare cells in {len(clusters)} clusters")


def location(instance):
    if instance not in placed:
        fail(f"{instance} is not placed in {arguments.def_file}")
    return placed[instance][1:]


def driver_location(net):
    for inst, pin in net_pins.get(net, []):
        if inst == "PIN":
            continue
        master = placed.get(inst, (None,))[0]
        if master in cells and pin in cells[master].outputs:
            return location(inst)
    return None


def nearest_net(candidates, point):
    def distance(net):
        place = driver_location(net)
        return (abs(place[0] - point[0]) + abs(place[1] - point[1]), net) if place else (float("inf"), net)
    return min(candidates, key=distance)


# Of several nets that carry one input, the one driven nearest the base cells that the patch changes is taken first,
# and after the assignment the one nearest the spare cells that read it.
changed_points = [location(instance) for instance, pin, net in base_pins]
if changed_points:
    middle = (sum(p[0] for p in changed_points) / len(changed_points),
              sum(p[1] for p in changed_points) / len(changed_points))
    for bit, port in port_of_bit.items():
        net_of_bit[bit] = nearest_net(anchored[port], middle)


# REGISTERS
# A new register goes on a spare flop of the root gate that clocks it in the new netlist.
eco = nl.Netlist(arguments.eco_netlist, cells)


def clock_gate_of(register):
    net = eco.instances[register][1].get("CLK")
    while net is not None:
        driver = eco.driver.get(net)
        if driver is None:
            return None
        master = eco.instances[driver[0]][0]
        if cells[master].clock_gate:
            return driver[0]
        ins = [eco.instances[driver[0]][1].get(pin) for pin in cells[master].inputs]
        net = ins[0] if len(ins) == 1 else None
    return None


nodes = {}
for name in patch_registers:
    if name not in eco.instances:
        fail(f"register {name} of the patch is not in {arguments.eco_netlist}")
    gate = clock_gate_of(name)
    if gate is None:
        fail(f"register {name} has no clock gate in {arguments.eco_netlist}")
    nodes[("register", name)] = {"gate": gate}

# PLACEMENT BY ATTRACTION
# Each gate and register is pulled to the mean place of what it connects to: base cells where they are, the others
# where the last pass put them.
neighbours = {key: [] for key in nodes}
for index in range(len(gates)):
    neighbours[("gate", index)] = []
bit_readers = {}
bit_driver = {}
for index, (kind, ins, out) in enumerate(gates):
    bit_driver[out] = ("gate", index)
    for bit in ins:
        bit_readers.setdefault(bit, []).append(("gate", index))
fixed = {}


def attach(key, point):
    if point is not None:
        neighbours[key].append(("fixed", point))


register_of_output = {pins["QN"]: name for name, (master, pins) in patch_registers.items()}
for index, (kind, ins, out) in enumerate(gates):
    key = ("gate", index)
    for bit in ins:
        if bit in bit_driver:
            neighbours[key].append(bit_driver[bit])
        elif bit in net_of_bit:
            net = net_of_bit[bit]
            if net in register_of_output:
                neighbours[key].append(("register", register_of_output[net]))
            else:
                attach(key, driver_location(net))
        else:
            fail(f"gate input bit {bit} has no source")
    for bit_reader in bit_readers.get(out, []):
        neighbours[key].append(bit_reader)
for net, bit in outputs.items():
    source = bit_driver.get(bit)
    if source is None:
        if bit not in net_of_bit:
            fail(f"output {net} is neither driven by a gate nor an input")
        continue
    for instance, pin, target in base_pins:
        if target == net:
            attach(source, location(instance))
    for name, (master, pins) in patch_registers.items():
        if pins["D"] == net:
            neighbours[source].append(("register", name))
            neighbours[("register", name)].append(source)
for name, (master, pins) in patch_registers.items():
    for instance, pin, target in base_pins:
        if target == pins["QN"]:
            attach(("register", name), location(instance))
    for index, (kind, ins, out) in enumerate(gates):
        if any(net_of_bit.get(bit) == pins["QN"] for bit in ins):
            neighbours[("register", name)].append(("gate", index))

anchors = [point for entries in neighbours.values() for kind, point in entries if kind == "fixed"]
if not anchors:
    fail("the patch touches no placed base cell")
centre = (sum(p[0] for p in anchors) / len(anchors), sum(p[1] for p in anchors) / len(anchors))
position = {key: centre for key in neighbours}


def settle(passes):
    for _ in range(passes):
        for key, entries in neighbours.items():
            if key in fixed or not entries:
                continue
            points = [point if kind == "fixed" else position[(kind, point)] for kind, point in entries]
            position[key] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        for key, point in fixed.items():
            position[key] = point


settle(50)


def assign(keys, candidates):
    pairs = []
    for key in keys:
        x, y = position[key]
        for spare in candidates(key):
            sx, sy = spares[spare][1:3]
            pairs.append((abs(sx - x) + abs(sy - y), key, spare))
    pairs.sort()
    chosen = {}
    used = set()
    for distance, key, spare in pairs:
        if key in chosen or spare in used:
            continue
        chosen[key] = (spare, distance)
        used.add(spare)
    missing = [key for key in keys if key not in chosen]
    if missing:
        fail(f"no free spare is left for {missing[0]}")
    return chosen


taken = set()
register_keys = [key for key in neighbours if key[0] == "register"]
chosen_registers = assign(register_keys, lambda key: [
    name for name, (master, x, y, gate) in spares.items()
    if name not in taken and cells[master].sequential and gate == nodes[key]["gate"]])
for key, (spare, distance) in chosen_registers.items():
    taken.add(spare)
    fixed[key] = spares[spare][1:3]
settle(50)
gate_keys = [key for key in neighbours if key[0] == "gate"]
chosen_gates = assign(gate_keys, lambda key: [
    name for name, (master, x, y, gate) in spares.items()
    if name not in taken and master == SPARE_GATES[gates[key[1]][0]][0]])

# The greedy assignment takes each gate's nearest spare in turn, so later gates can land far from their neighbours.
# Each gate then moves to a free spare of its type wherever that shortens its wires to its neighbours, in passes
# until none does. On the guarded layout of the RTL that lets a block's REs follow its block start, the mask packet's
# decode reached the mask flops through spare gates up to 74 um apart and missed setup (run meco-bs-5).
def place_of(key):
    if key in chosen_gates:
        return spares[chosen_gates[key][0]][1:3]
    return position[key]


def wire(key, point):
    total = 0.0
    for kind, other in neighbours[key]:
        there = other if kind == "fixed" else place_of((kind, other))
        total += abs(there[0] - point[0]) + abs(there[1] - point[1])
    return total


free_spares = {}
for name, (master, x, y, gate) in sorted(spares.items()):
    if name not in taken and not cells[master].sequential:
        free_spares.setdefault(master, set()).add(name)
for key, (spare, distance) in chosen_gates.items():
    free_spares[spares[spare][0]].discard(spare)
for improvement_pass in range(20):
    moved = 0
    for key in sorted(chosen_gates):
        spare, distance = chosen_gates[key]
        master = spares[spare][0]
        best = (wire(key, spares[spare][1:3]), spare)
        for other in sorted(free_spares[master]):
            length = wire(key, spares[other][1:3])
            if length < best[0] - 0.01:
                best = (length, other)
        if best[1] != spare:
            free_spares[master].add(spare)
            free_spares[master].discard(best[1])
            x, y = position[key]
            sx, sy = spares[best[1]][1:3]
            chosen_gates[key] = (best[1], abs(sx - x) + abs(sy - y))
            moved += 1
    if not moved:
        break
say(f"placement: {improvement_pass + 1} passes of moves to shorter wires")

readers = {}
for key, (spare, distance) in chosen_gates.items():
    for bit in gates[key[1]][1]:
        if bit in port_of_bit:
            readers.setdefault(bit, []).append(spares[spare][1:3])
for bit, points in readers.items():
    middle = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    net_of_bit[bit] = nearest_net(anchored[port_of_bit[bit]], middle)

# CONNECTIONS
lines = []
created = set()
net_name = {}
for bit, net in net_of_bit.items():
    net_name[bit] = net
register_nets = {}
for key, (spare, distance) in chosen_registers.items():
    name = key[1]
    output = pin_net.get((spare, "QN"))
    if output is None:
        fail(f"spare flop {spare} has no net on QN")
    register_nets[patch_registers[name][1]["QN"]] = output
for bit, net in list(net_name.items()):
    if net in register_nets:
        net_name[bit] = register_nets[net]
# An output that the mapping joined straight to an input is that input's net.
for net, bit in outputs.items():
    if bit not in bit_driver:
        net_name[bit] = net_name[bit] if bit in net_name else net_of_bit[bit]
for index, (kind, ins, out) in enumerate(gates):
    output_net = None
    for net, bit in outputs.items():
        if bit == out:
            output_net = f"meco_{re.sub(r'[^A-Za-z0-9_]', '_', net)}"
    if output_net is None:
        output_net = f"meco_net_{index}"
    net_name[out] = output_net
    created.add(output_net)
for net in sorted(created):
    lines.append(f"net {net}")
for key, (spare, distance) in sorted(chosen_gates.items()):
    kind, ins, out = gates[key[1]]
    master, pins, output_pin = SPARE_GATES[kind]
    for pin, bit in zip(pins, ins):
        if bit not in net_name:
            fail(f"gate input bit {bit} has no net")
        lines.append(f"pin {spare} {pin} {net_name[bit]}")
    lines.append(f"pin {spare} {output_pin} {net_name[out]}")
for key, (spare, distance) in sorted(chosen_registers.items()):
    data = patch_registers[key[1]][1]["D"]
    if data in outputs:
        lines.append(f"pin {spare} D {net_name[outputs[data]]}")
    else:
        lines.append(f"pin {spare} D {register_nets.get(data, data)}")
for instance, pin, net in base_pins:
    if net in outputs:
        lines.append(f"pin {instance} {pin} {net_name[outputs[net]]}")
    elif net in register_nets:
        lines.append(f"pin {instance} {pin} {register_nets[net]}")
    elif net in new_nets:
        fail(f"base pin {instance}/{pin} moves to {net}, which the mapped patch does not drive")
    else:
        lines.append(f"pin {instance} {pin} {net}")
with open(arguments.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")

# Each used spare flop stands for its register, for the netlist checks
with open(arguments.rename, "w") as handle:
    for key, (spare, distance) in sorted(chosen_registers.items()):
        handle.write(f"{spare} {key[1]}\n")

# REPORT
say("register to spare flop:")
for key, (spare, distance) in sorted(chosen_registers.items()):
    say(f"  {key[1]} -> {spare} ({spares[spare][0]}, gate {spares[spare][3]}), {distance:.1f} um from its pull")
say("gate to spare cell:")
for key, (spare, distance) in sorted(chosen_gates.items(), key=lambda item: item[0][1]):
    kind, ins, out = gates[key[1]]
    say(f"  {kind} {key[1]} -> {spare} ({spares[spare][0]}), {distance:.1f} um from its pull")
distances = [distance for spare, distance in list(chosen_registers.values()) + list(chosen_gates.values())]
say(f"used: {len(chosen_registers)} spare flops and {len(chosen_gates)} spare gates, mean distance "
    f"{sum(distances) / max(1, len(distances)):.1f} um, largest {max(distances, default=0):.1f} um")
with open(arguments.report, "w") as handle:
    handle.write("\n".join(report_lines) + "\n")
