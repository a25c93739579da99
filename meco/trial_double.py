import argparse
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
import netlist as nl  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--patch", required=True, help="the committed patch module")
parser.add_argument("--anchors", required=True, help="the committed patch's anchors")
parser.add_argument("--def", dest="def_file", required=True, help="the guarded layout")
parser.add_argument("--plan", required=True)
parser.add_argument("--eco-netlist", required=True)
parser.add_argument("--liberty", required=True, nargs="+")
parser.add_argument("--work", required=True)
parser.add_argument("--copies", type=int, choices=(1, 2), default=2)
parser.add_argument("--region", help="module:NAME (its cells' 10th to 90th percentiles) or box:X0,Y0,X1,Y1 in um")
parser.add_argument("--register-gate", default="patch",
                    help="root clock gate of the patch's registers, or 'patch' to keep the committed registers")
parser.add_argument("--keep-input", nargs="*", default=["reset"], help="inputs whose nets stay where they are")
parser.add_argument("--seed", type=int, default=6)
arguments = parser.parse_args()


def fail(text):
    sys.exit(f"trial_double: FAIL {text}")


for path in [arguments.patch, arguments.anchors, arguments.def_file, arguments.plan, arguments.eco_netlist] + \
        arguments.liberty:
    if not os.path.isfile(path):
        fail(f"missing input {path}")
cells = nl.read_liberty(arguments.liberty)
prefix = nl.SPARE_PREFIX
COPY = "copy_"

# COMMITTED PATCH
# Every line must be one of the forms that the patch writer uses, so that a changed writer stops this script.
LINE_FORMS = {
    "blank": re.compile(r"^\s*$"),
    "attribute": re.compile(r"^\(\* keep_hierarchy \*\)$"),
    "module": re.compile(r"^module (\w+) \(([\w, ]*)\);$"),
    "port": re.compile(r"^  (input|output) (\w+);$"),
    "wire": re.compile(r"^  wire ([\w, ]+);$"),
    "assign": re.compile(r"^  assign (\w+) = ([\w\s~&|^?:()]+);$"),
    "gate": re.compile(r"^  \\\$_[A-Z0-9]+_ \w+ \((\.\w+\(\w+\)(, )?)+\);$"),
    "instance": re.compile(r"^  (patch_free|patch_gates) (\w+) \(((\.\w+\(\w+\)(, )?)+)\);$"),
    "end": re.compile(r"^endmodule$"),
}
modules = {}
order = []
current = None
for number, line in enumerate(open(arguments.patch), 1):
    line = line.rstrip("\n")
    kind = next((name for name, form in LINE_FORMS.items() if form.match(line)), None)
    if kind is None:
        fail(f"{arguments.patch}:{number}: unparsed line '{line.strip()[:80]}'")
    match = LINE_FORMS[kind].match(line)
    if kind == "module":
        if current is not None:
            fail(f"{arguments.patch}:{number}: module {match.group(1)} inside {current}")
        current = match.group(1)
        modules[current] = {"lines": [], "ports": [], "directions": {}, "wires": [], "instances": []}
        order.append(current)
        modules[current]["ports"] = [port.strip() for port in match.group(2).split(",") if port.strip()]
    elif kind in ("port", "wire", "assign", "gate", "instance") and current is None:
        fail(f"{arguments.patch}:{number}: {kind} outside a module")
    elif kind == "port":
        modules[current]["directions"][match.group(2)] = match.group(1)
    elif kind == "wire":
        modules[current]["wires"] += [name.strip() for name in match.group(1).split(",")]
    elif kind == "instance":
        connections = re.findall(r"\.(\w+)\((\w+)\)", match.group(3))
        modules[current]["instances"].append((match.group(1), match.group(2), connections))
    if current is not None and kind != "attribute":
        modules[current]["lines"].append(line)
    if kind == "end":
        current = None
if current is not None:
    fail(f"{arguments.patch}: module {current} has no endmodule")
for name in ("patch", "patch_free", "patch_gates"):
    if name not in modules:
        fail(f"{arguments.patch} has no module {name}")
top = modules["patch"]
for port in top["ports"]:
    if port not in top["directions"]:
        fail(f"{arguments.patch}: port {port} of patch has no direction")
if sorted(kind for kind, name, connections in top["instances"]) != ["patch_free", "patch_gates"]:
    fail(f"{arguments.patch}: patch must hold one patch_free and one patch_gates")

# COMMITTED ANCHORS
inputs = {}
registers = []
pins = []
for number, line in enumerate(open(arguments.anchors), 1):
    words = line.split()
    if not words:
        continue
    if words[0] == "input" and len(words) >= 3:
        if words[1] in inputs:
            fail(f"{arguments.anchors}:{number}: input {words[1]} anchored twice")
        inputs[words[1]] = words[2:]
    elif words[0] == "register" and len(words) == 4:
        registers.append((words[1], words[2], words[3]))
    elif words[0] == "pin" and len(words) == 4:
        pins.append((words[1], words[2], words[3]))
    else:
        fail(f"{arguments.anchors}:{number}: unparsed line '{line.strip()[:80]}'")
register_outputs = {qn for name, data, qn in registers}
register_inputs = {data for name, data, qn in registers}
for port in top["ports"]:
    direction = top["directions"][port]
    if direction == "input" and port not in inputs and port not in register_outputs:
        fail(f"input {port} of the patch has no anchor in {arguments.anchors}")
for port in list(inputs) + list(register_outputs):
    if top["directions"].get(port) != "input":
        fail(f"anchor {port} is no input of the patch")
for port in register_inputs | {net for instance, pin, net in pins}:
    if top["directions"].get(port) != "output":
        fail(f"anchor {port} is no output of the patch")

# GUARDED LAYOUT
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
    connected = [(instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", block)]
    net_pins[net] = connected
    for instance, pin in connected:
        pin_net[(instance, pin)] = net
del text


def driver_of(net):
    for instance, pin in net_pins.get(net, []):
        master = placed.get(instance, (None,))[0]
        if master in cells and pin in cells[master].outputs:
            return instance, pin
    return None


# The mapper places by the drivers of the anchored nets and skips a net it cannot find, so an unknown net must stop
# here.
def check_inputs():
    for port, nets in inputs.items():
        for net in nets:
            if net not in net_pins:
                fail(f"input {port} is anchored to {net}, which is no net of {arguments.def_file}")
            if driver_of(net) is None:
                fail(f"input {port} is anchored to {net}, which no placed cell drives")


check_inputs()
for instance, pin, net in pins:
    if instance not in placed:
        fail(f"pin anchor {instance}/{pin} is no placed cell of {arguments.def_file}")
    if (instance, pin) not in pin_net:
        fail(f"pin anchor {instance}/{pin} is on no net of {arguments.def_file}")

eco = nl.Netlist(arguments.eco_netlist, cells)
for name, data, qn in registers:
    if name not in eco.instances:
        fail(f"register {name} is not in {arguments.eco_netlist}")


def clock_gate(register):
    net = eco.instances[register][1].get("CLK")
    while net is not None and net in eco.driver:
        instance = eco.driver[net][0]
        master = eco.instances[instance][0]
        if cells[master].clock_gate:
            return instance
        single = [eco.instances[instance][1].get(pin) for pin in cells[master].inputs]
        net = single[0] if len(single) == 1 else None
    return None


# SPARE SUPPLY
clusters = {}
for name, kind, x, y, gate in re.findall(r"\{(\S+) (\S+) (\S+) (\S+) (\S+)\}", open(arguments.plan).read()):
    clusters[name] = (kind, float(x), float(y), gate)
if not clusters:
    fail(f"{arguments.plan} lists no cluster")
spares = {}
for name, (master, x, y) in placed.items():
    if name.startswith(prefix) and not master.startswith("TIE"):
        match = re.match(rf"({re.escape(prefix)}\d+)_", name)
        if not match or match.group(1) not in clusters:
            fail(f"spare cell {name} belongs to no planned cluster")
        spares[name] = (master, x, y, match.group(1))

# REGION
# Anchors are moved to nets driven inside the region: the changed pins to flops drawn from it, the flag and next-state
# inputs to those flops' outputs and data nets, and the other inputs to nets drawn from what the region's cells drive.
# Draws use a fixed seed, so a rerun picks the same nets.
choice_lines = []
if arguments.region:
    kind, _, value = arguments.region.partition(":")
    if kind == "module":
        points = [(x, y) for name, (master, x, y) in placed.items()
                  if name.startswith(value + ".") and master in cells and not master.startswith(("FILLER", "TAP", "DECAP"))]
        if len(points) < 10:
            fail(f"module {value} has {len(points)} placed cells")
        xs = sorted(p[0] for p in points)
        ys = sorted(p[1] for p in points)
        box = (xs[len(xs) // 10], ys[len(ys) // 10], xs[len(xs) * 9 // 10], ys[len(ys) * 9 // 10])
    elif kind == "box":
        try:
            box = tuple(float(v) for v in value.split(","))
        except ValueError:
            box = ()
        if len(box) != 4:
            fail(f"region {arguments.region} is not box:X0,Y0,X1,Y1")
    else:
        fail(f"region {arguments.region} is neither module:NAME nor box:X0,Y0,X1,Y1")
    choice_lines.append(f"region {arguments.region}: x {box[0]:.1f} to {box[2]:.1f} um, y {box[1]:.1f} to {box[3]:.1f} um")

    def inside(instance):
        master, x, y = placed[instance]
        return box[0] <= x <= box[2] and box[1] <= y <= box[3]

    def constant(net):
        driver = driver_of(net)
        return driver is None or placed[driver[0]][0].startswith("TIE")

    draw = random.Random(arguments.seed)
    flops = sorted(name for name, (master, x, y) in placed.items()
                   if master in cells and cells[master].sequential and not cells[master].clock_gate
                   and not name.startswith(prefix) and not nl.LOCKUP_RE.fullmatch(name) and name in eco.instances
                   and inside(name) and not constant(pin_net.get((name, "D")))
                   and driver_of(pin_net.get((name, "QN")) or pin_net.get((name, "Q"))))
    if len(flops) < len(pins):
        fail(f"region holds {len(flops)} flops, {len(pins)} needed")
    gates_of_flops = {}
    for name in flops:
        gate = clock_gate(name)
        gates_of_flops[gate] = gates_of_flops.get(gate, 0) + 1
    choice_lines.append(f"region flops: {len(flops)}, by root clock gate: " + ", ".join(
        f"{gate} {count}" for gate, count in sorted(gates_of_flops.items(), key=lambda item: -item[1])))
    picked = draw.sample(flops, len(pins))
    used_nets = set()
    flop_of_position = {}
    new_pins = []
    for (instance, pin, net), flop in zip(pins, picked):
        position = re.search(r"(\d+)$", net)
        if not position:
            fail(f"pin anchor output {net} carries no flag number")
        flop_of_position[position.group(1)] = flop
        new_pins.append((flop, pin, net))
        used_nets.add(pin_net[(flop, "D")])
    pins = new_pins
    kept = set(arguments.keep_input)
    for port in kept:
        if port not in inputs:
            fail(f"kept input {port} has no anchor")
        used_nets.update(inputs[port])
    moved = {}
    for port in sorted(inputs):
        if port in kept:
            continue
        match = re.fullmatch(r"flag_(\d+)", port)
        if match and match.group(1) in flop_of_position:
            flop = flop_of_position[match.group(1)]
            moved[port] = pin_net.get((flop, "QN")) or pin_net[(flop, "Q")]
            continue
        match = re.fullmatch(r"flag_next_(\d+)", port)
        if match and match.group(1) in flop_of_position:
            moved[port] = pin_net[(flop_of_position[match.group(1)], "D")]
            continue
        # A rebuilt gate's inputs are the inputs of the gate that drives its flop's data today.
        match = re.fullmatch(r"next_(\d+)_(\w+)", port)
        if match and match.group(1) in flop_of_position:
            driver = driver_of(pin_net[(flop_of_position[match.group(1)], "D")])
            if driver:
                master = placed[driver[0]][0]
                for pin in cells[master].inputs:
                    net = pin_net.get((driver[0], pin))
                    if (net and net not in used_nets and net not in moved.values() and not constant(net)
                            and "xp" not in placed[driver_of(net)[0]][0]):
                        moved[port] = net
                        break
    for net in moved.values():
        used_nets.add(net)
    pool = []
    for net, connected in sorted(net_pins.items()):
        driver = driver_of(net)
        if driver is None or not inside(driver[0]) or net in used_nets:
            continue
        master = placed[driver[0]][0]
        loads = [(instance, pin) for instance, pin in connected if (instance, pin) != driver]
        if (not loads or cells[master].clock_gate or cells[master].macro or driver[0].startswith(prefix)
                or master.startswith("TIE") or "xp" in master or any(pin == "CLK" for instance, pin in loads)
                or net in ("scan_en", "scan_mode")):
            continue
        pool.append(net)
    free = [port for port in sorted(inputs) if port not in kept and port not in moved]
    if len(pool) < len(free):
        fail(f"region drives {len(pool)} usable nets, {len(free)} needed")
    for port, net in zip(free, draw.sample(pool, len(free))):
        moved[port] = net
    for port in sorted(moved):
        inputs[port] = [moved[port]]
    check_inputs()
    choice_lines.append(f"region nets: {len(pool)} usable, {len(free)} drawn with seed {arguments.seed}")
    for flop in picked:
        master, x, y = placed[flop]
        choice_lines.append(f"  pin flop {flop} ({master}) at {x:.1f} {y:.1f}, gate {clock_gate(flop)}")
    for port in sorted(moved):
        instance, pin = driver_of(moved[port])
        master, x, y = placed[instance]
        choice_lines.append(f"  input {port} <- {moved[port]} (driver {instance}/{pin} {master} at {x:.1f} {y:.1f})")

# REGISTERS
# With a gate named, every patch register is a new flop on that gate's clock, added to a copy of the new netlist so
# that the mapper finds its gate. The copy's registers are always new flops next to the committed ones.
os.makedirs(arguments.work, exist_ok=True)
gclk = {}
for instance, (master, connections) in eco.instances.items():
    if cells[master].clock_gate and "GCLK" in connections:
        gclk[instance] = connections["GCLK"]
if arguments.register_gate == "patch":
    register_sets = [[(name, data, qn, None) for name, data, qn in registers]]
    if arguments.copies == 2:
        register_sets.append([(re.sub(r"(\w+)_q\[", r"\1_copy_q[", name, count=1), COPY + data, COPY + qn, name)
                              for name, data, qn in registers])
else:
    # A second gate after a comma clocks the copy's registers.
    register_gates = arguments.register_gate.split(",")
    if len(register_gates) > arguments.copies:
        fail(f"{len(register_gates)} register gates for {arguments.copies} copies")
    for gate in register_gates:
        if gate not in gclk:
            fail(f"register gate {gate} is no clock gate of {arguments.eco_netlist}")
    register_sets = []
    for copy in range(arguments.copies):
        label = "trial_mask_copy_q" if copy else "trial_mask_q"
        gate = register_gates[min(copy, len(register_gates) - 1)]
        register_sets.append([(f"{label}[{index}]", (COPY if copy else "") + data, (COPY if copy else "") + qn,
                               gate) for index, (name, data, qn) in enumerate(registers)])
for entries in register_sets[1:] if arguments.register_gate == "patch" else register_sets:
    for name, data, qn, source in entries:
        if name in eco.instances:
            fail(f"new register {name} already exists in {arguments.eco_netlist}")
added = [entry for entries in register_sets for entry in entries if entry[3] is not None]
netlist_file = arguments.eco_netlist
if added:
    netlist_file = os.path.join(arguments.work, "trial_netlist.v")
    body = open(arguments.eco_netlist).read()
    end = body.rfind("endmodule")
    if end < 0:
        fail(f"{arguments.eco_netlist} has no endmodule")
    lines = []
    for index, (name, data, qn, source) in enumerate(added):
        if source in gclk:
            master, clock = "DFFHQNx1_ASAP7_75t_L", gclk[source]
        else:
            master, clock = eco.instances[source][0], eco.instances[source][1]["CLK"]
        clock = clock if re.fullmatch(r"\w+", clock) else f"\\{clock} "
        lines.append(f"  {master} \\{name}  (\n    .QN(trial_qn_{index}),\n    .CLK({clock}),\n"
                     f"    .D(trial_d_{index})\n  );\n")
    with open(netlist_file, "w") as handle:
        handle.write(body[:end] + "".join(lines) + body[end:])
    del body
    choice_lines.append(f"registers: {len(added)} new flops in {netlist_file}")

# DOUBLED MODULE
top_lines = []
copies = [""] if arguments.copies == 1 else ["", COPY]
ports = [copy + port for copy in copies for port in top["ports"]]
top_lines.append(f"module patch ({', '.join(ports)});")
for copy in copies:
    for port in top["ports"]:
        top_lines.append(f"  {top['directions'][port]} {copy}{port};")
for copy in copies:
    for wire in top["wires"]:
        top_lines.append(f"  wire {copy}{wire};")
for copy in copies:
    for kind, name, connections in top["instances"]:
        text = ", ".join(f".{pin}({copy}{net})" for pin, net in connections)
        top_lines.append(f"  {kind} {name}{'_copy' if copy else ''} ({text});")
top_lines.append("endmodule")
with open(os.path.join(arguments.work, "patch.v"), "w") as handle:
    for name in order:
        if name == "patch":
            continue
        handle.write("(* keep_hierarchy *)\n" + "\n".join(modules[name]["lines"]) + "\n\n")
    handle.write("\n".join(top_lines) + "\n")

# Both copies read the same nets and drive the same pins, so the trial's connection list is no layout change.
with open(os.path.join(arguments.work, "anchors.txt"), "w") as handle:
    for copy in copies:
        for port in sorted(inputs):
            handle.write(f"input {copy}{port} {' '.join(inputs[port])}\n")
    for entries in register_sets:
        for name, data, qn, source in entries:
            handle.write(f"register {name} {data} {qn}\n")
    for copy in copies:
        for instance, pin, net in pins:
            handle.write(f"pin {instance} {pin} {copy}{net}\n")
with open(os.path.join(arguments.work, "choice.txt"), "w") as handle:
    handle.write("\n".join(choice_lines) + "\n")
for line in choice_lines[:3]:
    print(f"trial: {line}")

# MAPPING
mapper = os.path.join(os.path.dirname(os.path.abspath(__file__)), "spare_map.py")
command = [sys.executable, mapper, "--module", os.path.join(arguments.work, "patch.v"),
           "--anchors", os.path.join(arguments.work, "anchors.txt"), "--def", arguments.def_file,
           "--plan", arguments.plan, "--eco-netlist", netlist_file, "--liberty", *arguments.liberty,
           "--work", os.path.join(arguments.work, "mapping"), "--out", os.path.join(arguments.work, "metal_patch.txt"),
           "--rename", os.path.join(arguments.work, "spare_registers.txt"),
           "--report", os.path.join(arguments.work, "spare_map.txt")]
with open(os.path.join(arguments.work, "command.txt"), "w") as handle:
    handle.write(" ".join(command) + "\n")
result = subprocess.run(command, capture_output=True, text=True)
with open(os.path.join(arguments.work, "spare_map.log"), "w") as handle:
    handle.write(result.stdout + result.stderr)

# SUMMARY
supply = {}
for name, (master, x, y, cluster) in spares.items():
    kind = "flop " + clusters[cluster][3] if cells[master].sequential else master
    supply[kind] = supply.get(kind, 0) + 1
centre = (sum(placed[instance][1] for instance, pin, net in pins) / len(pins),
          sum(placed[instance][2] for instance, pin, net in pins) / len(pins))


def near(kind, radius):
    return sum(1 for name, (master, x, y, cluster) in spares.items()
               if ("flop " + clusters[cluster][3] if cells[master].sequential else master) == kind
               and abs(x - centre[0]) + abs(y - centre[1]) <= radius)


summary = [f"changed pins' centre: {centre[0]:.1f} {centre[1]:.1f} um"]
mapping = re.search(r"^mapping: (\d+) gates \((.*?)\)", result.stdout, re.M)
demand = {}
if mapping:
    for count, master in re.findall(r"(\d+) ([^\s,]+)", mapping.group(2)):
        demand[master] = int(count)
for name, data, qn, source in [entry for entries in register_sets for entry in entries]:
    gate = source if source in gclk else clock_gate(source or name)
    kind = f"flop {gate}"
    demand[kind] = demand.get(kind, 0) + 1
summary.append(f"{'type':34s} {'needed':>6s} {'free':>5s} {'free within 80 um':>17s}")
for kind in sorted(set(supply) | set(demand)):
    summary.append(f"{kind:34s} {demand.get(kind, 0):6d} {supply.get(kind, 0):5d} {near(kind, 80):17d}")
if result.returncode != 0:
    message = (result.stderr.strip().splitlines() or ["(no message)"])[-1]
    summary.append(f"mapped: no, the mapper stopped: {message}")
    short = [kind for kind in demand if demand[kind] > supply.get(kind, 0)]
    if short:
        summary.append("short of: " + ", ".join(f"{kind} ({demand[kind]} needed, {supply.get(kind, 0)} free)"
                                                for kind in short))
else:
    report = open(os.path.join(arguments.work, "spare_map.txt")).read()
    used = re.findall(r"-> (\S+) \((\S+?)(?:, gate \S+)?\), ([\d.]+) um from its pull", report)
    by_master = {}
    for spare, master, distance in used:
        by_master[master] = by_master.get(master, 0) + 1
    used_clusters = sorted({spares[spare][3] for spare, master, distance in used},
                           key=lambda cluster: int(cluster[len(prefix):]))
    reach = max(abs(clusters[cluster][1] - centre[0]) + abs(clusters[cluster][2] - centre[1])
                for cluster in used_clusters)
    distances = [float(distance) for spare, master, distance in used]
    summary.append("mapped: yes")
    summary.append("used: " + ", ".join(f"{count} {master}" for master, count in sorted(by_master.items())))
    kinds = {}
    for cluster in used_clusters:
        kinds[clusters[cluster][0]] = kinds.get(clusters[cluster][0], 0) + 1
    summary.append(f"clusters used: {len(used_clusters)} (" +
                   ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) + ")")
    summary.append(f"farthest cluster used from the centre: {reach:.1f} um")
    summary.append(f"distance from pull: mean {sum(distances) / len(distances):.1f} um, "
                   f"worst {max(distances):.1f} um, {sum(1 for d in distances if d > 40)} cells beyond 40 um")
    from_centre = [abs(spares[spare][1] - centre[0]) + abs(spares[spare][2] - centre[1])
                   for spare, master, distance in used]
    summary.append(f"distance from the changed pins' centre: mean {sum(from_centre) / len(from_centre):.1f} um, "
                   f"{sum(1 for d in from_centre if d > 80)} cells beyond 80 um")
    for master in sorted(by_master):
        own = [float(distance) for spare, kind, distance in used if kind == master]
        summary.append(f"  {master:28s} {len(own):4d} cells, mean {sum(own) / len(own):5.1f} um, "
                       f"worst {max(own):5.1f} um")
with open(os.path.join(arguments.work, "summary.txt"), "w") as handle:
    handle.write("\n".join(summary) + "\n")
for line in summary:
    print(f"trial: {line}")
if result.returncode != 0:
    sys.exit(f"trial_double: FAIL the mapper stopped, see {os.path.join(arguments.work, 'spare_map.log')}")
