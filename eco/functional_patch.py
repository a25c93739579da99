import argparse
import collections
import sys

import netlist as nl

CONSTANTS = {"scan_en": 0}

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--eco", required=True)
parser.add_argument("--liberty", required=True, nargs="+")
parser.add_argument("--patch", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--width", type=int, default=65536)
parser.add_argument("--seed", type=int, default=1)
arguments = parser.parse_args()
WIDTH = arguments.width
SEED = arguments.seed
CHECK_WIDTH = 4096
CHECK_SEEDS = [SEED + 1000 + offset for offset in range(4)]
sys.setrecursionlimit(200000)

cells = nl.read_liberty(arguments.liberty)
base = nl.Netlist(arguments.base, cells)
eco = nl.Netlist(arguments.eco, cells)
report = open(arguments.report, "w")


def say(text):
    print(text)
    report.write(text + "\n")


# REGISTERS
base_registers = set(base.registers(cells))
eco_registers = set(eco.registers(cells))
new_registers = sorted(eco_registers - base_registers)
lost_registers = sorted(base_registers - eco_registers)
say(f"registers: {len(base_registers)} in the base, {len(eco_registers)} in the new netlist, {len(new_registers)} new")
for name in new_registers:
    say(f"  new register {name}")
if lost_registers:
    for name in lost_registers[:20]:
        say(f"  missing register {name}")
    raise SystemExit(f"{len(lost_registers)} base registers are missing from the new netlist")

base_sim = nl.Simulation(base, cells, WIDTH, SEED, CONSTANTS)
eco_sim = nl.Simulation(eco, cells, WIDTH, SEED, CONSTANTS)
old_sim = nl.Simulation(eco, cells, WIDTH, SEED, CONSTANTS, zero_leaves=new_registers)
MASK = base_sim.mask


def next_state(netlist, sim, register):
    return nl.next_state(netlist, cells, sim, register)


def endpoint_nets(netlist, register):
    return nl.endpoint_nets(netlist, cells, register)


changed = [register for register in sorted(base_registers)
           if next_state(base, base_sim, register) != next_state(eco, eco_sim, register)]
units = collections.Counter(register.rsplit(".", 1)[0] for register in changed)
say(f"changed registers: {len(changed)}")
for unit, count in sorted(units.items()):
    say(f"  {unit}: {count}")


# CHANGED BASE NETS
def combinational_driver(netlist, net):
    if net not in netlist.driver:
        return None
    instance, pin = netlist.driver[net]
    master, pins = netlist.instances[instance]
    cell = cells[master]
    if cell.sequential or cell.macro or cell.clock_gate:
        return None
    return instance


def fanin(netlist, instance):
    master, pins = netlist.instances[instance]
    return [pins[pin] for pin in cells[master].inputs if pin in pins]


region = set()
stack = [net for register in changed for net in endpoint_nets(base, register)]
while stack:
    net = stack.pop()
    if net in region:
        continue
    region.add(net)
    driver = combinational_driver(base, net)
    if driver:
        stack.extend(fanin(base, driver))

new_functions = set(eco_sim.values.values())
old_functions = collections.defaultdict(list)
for net, value in old_sim.values.items():
    if eco.driver.get(net) or net in eco.inputs:
        old_functions[value].append(net)


def constant(value):
    return value in (0, MASK)


# Every changed register's data and enable nets take the new netlist's nets of the same register as counterparts.
endpoint_counterparts = {}
for register in changed:
    for base_net, eco_net in zip(endpoint_nets(base, register), endpoint_nets(eco, register)):
        endpoint_counterparts.setdefault(base_net, []).append((eco_net, False))

changed_nets = {}
for net in region:
    value = base_sim.value(net)
    if constant(value) or value in new_functions or (MASK ^ value) in new_functions:
        continue
    counterparts = [(other, False) for other in old_functions.get(value, [])]
    counterparts += [(other, True) for other in old_functions.get(MASK ^ value, [])]
    changed_nets[net] = counterparts + endpoint_counterparts.get(net, [])
say(f"changed base nets: {len(changed_nets)}, of which {sum(1 for c in changed_nets.values() if c)} have a counterpart")

# An unchanged net whose counterparts include nets of another new function is an input that the change replaces
# (a request that becomes an eligible request). Its loads in the changed cones are moved to the replacement.
replaced = {}
for net in region:
    value = base_sim.value(net)
    if net in changed_nets or constant(value) or net not in base.driver:
        continue
    options = [(other, False) for other in old_functions.get(value, []) if eco_sim.value(other) != value]
    options += [(other, True) for other in old_functions.get(MASK ^ value, []) if eco_sim.value(other) != MASK ^ value]
    if options:
        replaced[net] = options

# Only the first replaced nets on a path are taken. Those after them follow once the first carry the new function.
behind_memo = {}


def behind_replaced(net):
    if net in behind_memo:
        return behind_memo[net]
    behind_memo[net] = False
    result = False
    driver = combinational_driver(base, net)
    if driver:
        for source in fanin(base, driver):
            if source in region and (source in replaced or behind_replaced(source)):
                result = True
    behind_memo[net] = result
    return result


replaced = {net: options for net, options in replaced.items() if not behind_replaced(net)}
replaced_loads = {}
for net in replaced:
    loads = []
    for instance, pin in base.loads.get(net, []):
        master, pins = base.instances[instance]
        cell = cells[master]
        if cell.sequential or cell.macro or cell.clock_gate:
            continue
        if any(pins.get(output) in region for output in cell.outputs):
            loads.append((instance, pin))
    if loads:
        replaced_loads[net] = loads
say(f"replaced inputs: {len(replaced_loads)} nets, {sum(len(loads) for loads in replaced_loads.values())} loads")

# Base nets downstream of a changed or replaced net may change once the patch is in, so no copied cone may stop there.
tainted = set()
stack = list(changed_nets)
for loads in replaced_loads.values():
    for instance, pin in loads:
        master, pins = base.instances[instance]
        stack.extend(pins[output] for output in cells[master].outputs if output in pins)
while stack:
    net = stack.pop()
    if net in tainted:
        continue
    tainted.add(net)
    for instance, pin in base.loads.get(net, []):
        master, pins = base.instances[instance]
        cell = cells[master]
        if cell.sequential or cell.macro or cell.clock_gate:
            continue
        for output in cell.outputs:
            if output in pins:
                stack.append(pins[output])


# EQUIVALENT BASE NETS
# A buffer or hold buffer output stands for the net at the head of its chain, so that new loads hang on the source.
def chain_head(net):
    while True:
        driver = combinational_driver(base, net)
        if driver is None:
            return net
        master, pins = base.instances[driver]
        cell = cells[master]
        if len(cell.inputs) != 1 or not (master.startswith("BUF") or master.startswith("HB")):
            return net
        source = pins[cell.inputs[0]]
        if source in tainted:
            return net
        net = source


equivalent = {}
for net, value in base_sim.values.items():
    if net in tainted or constant(value) or net in CONSTANTS:
        continue
    if net not in base.driver and net not in base.inputs:
        continue
    head = chain_head(net)
    current = equivalent.get(value)
    if current is None or (current != head and base.driver.get(head) and cells[base.instances[base.driver[head][0]][0]].sequential):
        equivalent[value] = head


def cone_size(eco_net, seen):
    if eco_net in seen:
        return 0
    seen.add(eco_net)
    if eco_sim.value(eco_net) in equivalent:
        return 0
    instance, pin = eco.driver.get(eco_net, (None, None))
    if instance is None or instance in new_registers:
        return 0
    master, pins = eco.instances[instance]
    return 1 + sum(cone_size(net, seen) for pin, net in pins.items() if pin in cells[master].inputs)


# CUT NETS
# The changed nets are visited from the registers towards the endpoints with the values that the patched base would
# give. A net becomes a cut only where the base logic, fed by the cuts before it, misses its counterpart's new function.
order = []
visited = set()


def visit(net):
    stack = [(net, False)]
    while stack:
        current, done = stack.pop()
        if done:
            order.append(current)
            continue
        if current in visited:
            continue
        visited.add(current)
        stack.append((current, True))
        driver = combinational_driver(base, current)
        if driver:
            for source in fanin(base, driver):
                if source in region and source not in visited:
                    stack.append((source, False))


for net in sorted(region):
    visit(net)

replacements = {}
replacement_values = {}
for net in sorted(replaced_loads):
    options = sorted(replaced[net], key=lambda option: (option[1], cone_size(option[0], set()), option[0]))
    replacements[net] = options[0]
    replacement_values[net] = eco_sim.value(options[0][0]) ^ (MASK if options[0][1] else 0)
replaced_pins = {(instance, pin): net for net, loads in replaced_loads.items() for instance, pin in loads}

patched_values = {}
cuts = {}
for net in order:
    driver = combinational_driver(base, net)
    value = base_sim.value(net)
    if driver and net in tainted:
        master, pins = base.instances[driver]
        cell = cells[master]
        scope = {"M": MASK}
        for pin in cell.inputs:
            source = pins.get(pin)
            if (driver, pin) in replaced_pins:
                scope[pin] = replacement_values[source]
            else:
                scope[pin] = patched_values.get(source, base_sim.value(source))
        output = next(pin for pin, other in pins.items() if other == net)
        function = base_sim.function(master, output)
        value = eval(function[1], scope) & MASK if function else 0
    counterparts = changed_nets.get(net, [])
    if counterparts:
        wanted = [(eco_sim.value(other) ^ (MASK if inverted else 0), other, inverted) for other, inverted in counterparts]
        if not any(function == value for function, other, inverted in wanted):
            wanted.sort(key=lambda option: (option[2], cone_size(option[1], set()), option[1]))
            value, counterpart, inverted = wanted[0]
            cuts[net] = (counterpart, inverted)
    patched_values[net] = value
say(f"cut nets: {len(cuts)}")


# CONE COPY
patch_cells = {}
patch_nets = {}
patch_registers = {}


def unit_of(name):
    return name.rsplit(".", 1)[0] + "." if "." in name else ""


def copy_name(name, kind):
    leaf = name.rsplit(".", 1)[-1].strip("_")
    return f"{unit_of(name)}eco_{kind}_{leaf}"


def base_net_for(eco_net):
    """The base net that carries this new-netlist net, copying its driver where none does."""
    if eco_net in patch_nets:
        return patch_nets[eco_net]
    value = eco_sim.value(eco_net)
    instance, pin = eco.driver.get(eco_net, (None, None))
    if instance in new_registers:
        copy_register(instance)
        return patch_nets[eco_net]
    if value in equivalent:
        patch_nets[eco_net] = equivalent[value]
        return patch_nets[eco_net]
    if instance is None:
        raise SystemExit(f"new-netlist net {eco_net} has no driver and no base equivalent")
    master, pins = eco.instances[instance]
    cell = cells[master]
    if cell.sequential or cell.macro or cell.clock_gate:
        raise SystemExit(f"new-netlist net {eco_net} from {instance} has no base equivalent")
    name = copy_name(instance, "cell")
    for output, net in pins.items():
        if output in cell.outputs:
            patch_nets[net] = copy_name(net, "net")
    connections = {}
    patch_cells[name] = (master, connections)
    for pin, net in pins.items():
        if pin in cell.outputs:
            connections[pin] = patch_nets[net]
        else:
            connections[pin] = base_net_for(net)
    return patch_nets[eco_net]


# A new register's data cone is copied last, once the patched base carries the new grants it reads.
def copy_register(instance):
    master, pins = eco.instances[instance]
    output = pins["QN"]
    patch_nets[output] = copy_name(output, "net")
    patch_registers[instance] = [master, None, patch_nets[output]]


for register in new_registers:
    if register not in patch_registers:
        copy_register(register)

inverters = 0


def patch_source(counterpart, inverted):
    global inverters
    source = base_net_for(counterpart)
    if inverted:
        inverters += 1
        name = f"eco_cell_invert_{inverters}"
        output = f"eco_net_invert_{inverters}"
        patch_cells[name] = ("INVx1_ASAP7_75t_R", {"A": source, "Y": output})
        source = output
    return source


moves = [(net, patch_source(*cuts[net])) for net in sorted(cuts)]
# REPLACED INPUTS
# The new netlist's cone of a replacement can be deep, since it decodes again from registers. Where the replacement
# is the replaced input gated by one or two nets of that cone (an AND, or an OR of two), one gate after the input
# serves, and only the side nets' cones are copied, off the input's path.
def cone_nets(eco_net, depth):
    found = {}
    stack = [(eco_net, 0)]
    while stack:
        net, level = stack.pop()
        if net in found or level > depth:
            continue
        found[net] = eco_sim.value(net)
        instance, pin = eco.driver.get(net, (None, None))
        if instance is None:
            continue
        master, pins = eco.instances[instance]
        if cells[master].sequential or cells[master].macro or cells[master].clock_gate:
            continue
        stack.extend((pins[input_pin], level + 1) for input_pin in cells[master].inputs if input_pin in pins)
    return found


inverted_copies = {}


def polarity_net(eco_net, inverted):
    source = base_net_for(eco_net)
    if not inverted:
        return source
    if source not in inverted_copies:
        name = f"eco_cell_side_{len(inverted_copies) + 1}"
        output = f"eco_net_side_{len(inverted_copies) + 1}"
        patch_cells[name] = ("INVx1_ASAP7_75t_R", {"A": source, "Y": output})
        inverted_copies[source] = output
    return inverted_copies[source]


def gate_form(net, target):
    value = base_sim.value(net)
    options = []
    for eco_net, side in cone_nets(replacements[net][0], 8).items():
        if constant(side):
            continue
        options.append((cone_size(eco_net, set()), eco_net, False, side))
        options.append((cone_size(eco_net, set()) + 1, eco_net, True, MASK ^ side))
    options.sort()
    for cost, eco_net, inverted, side in options:
        if value & side == target:
            return "AND2x2_ASAP7_75t_R", [(eco_net, inverted)]
        if value | side == target:
            return "OR2x2_ASAP7_75t_R", [(eco_net, inverted)]
    best = None
    for first in range(len(options)):
        for second in range(first + 1, len(options)):
            a = options[first]
            b = options[second]
            cost = a[0] + b[0]
            if best is not None and cost >= best[0]:
                continue
            if value & (a[3] | b[3]) == target:
                best = (cost, "OA21x2_ASAP7_75t_R", [(a[1], a[2]), (b[1], b[2])])
            elif value | (a[3] & b[3]) == target:
                best = (cost, "AO21x1_ASAP7_75t_R", [(a[1], a[2]), (b[1], b[2])])
    return best[1:] if best else None


pin_moves = []
gated = 0
for net, (counterpart, inverted) in sorted(replacements.items()):
    form = gate_form(net, replacement_values[net])
    if form is None:
        source = patch_source(counterpart, inverted)
    else:
        gated += 1
        name = f"eco_cell_gate_{gated}"
        source = f"eco_net_gate_{gated}"
        master, side_nets = form
        sides = [polarity_net(eco_net, side_inverted) for eco_net, side_inverted in side_nets]
        if len(sides) == 1:
            patch_cells[name] = (master, {"A": net, "B": sides[0], "Y": source})
        else:
            patch_cells[name] = (master, {"A1": sides[0], "A2": sides[1], "B": net, "Y": source})
    pin_moves.extend((instance, pin, source) for instance, pin in replaced_loads[net])
say(f"replaced inputs gated by one cell: {gated} of {len(replacements)}")


# PATCHED NETLIST AND SWEEP
class Patched:
    def registers(self, library):
        return [name for name, (master, pins) in self.instances.items()
                if library[master].sequential and not library[master].macro and not library[master].clock_gate]


patched = Patched()
patched.inputs = base.inputs
patched.outputs = base.outputs
patched.instances = {name: (master, dict(pins)) for name, (master, pins) in base.instances.items()}
for name, (master, connections) in patch_cells.items():
    patched.instances[name] = (master, dict(connections))
move_map = dict(moves)
for instance, pin, source in pin_moves:
    patched.instances[instance][1][pin] = source
for name, (master, pins) in patched.instances.items():
    if name in patch_cells:
        continue
    cell = cells.get(master)
    for pin, net in list(pins.items()):
        if net in move_map and pin.split("[")[0] not in cell.outputs:
            pins[pin] = move_map[net]


def index(netlist):
    netlist.driver = {}
    netlist.loads = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        for pin, net in pins.items():
            if pin in cell.outputs or pin.split("[")[0] in cell.outputs:
                netlist.driver[net] = (name, pin)
            else:
                netlist.loads.setdefault(net, []).append((name, pin))


# A new register is clocked like the arbiter's own registers, which sit on the same gated clock.
reference = next(register for register in sorted(base_registers) if register.startswith("u_bank_arbiter."))
reference_clock = base.instances[reference][1]["CLK"]
for name, (master, data, output) in patch_registers.items():
    patched.instances[name] = (master, {"QN": output, "CLK": reference_clock})
index(patched)

# NEW REGISTERS
# Their cones stop at any net of the patched base that carries the wanted function. Nothing combinational reads
# these copies, so they cannot close a loop.
cut_cells = len(patch_cells)
first_sim = nl.Simulation(patched, cells, WIDTH, SEED, CONSTANTS)
equivalent = {}
for net, value in first_sim.values.items():
    if constant(value) or net in CONSTANTS or (net not in patched.driver and net not in patched.inputs):
        continue
    current = equivalent.get(value)
    if current is None or (net in patched.driver and cells[patched.instances[patched.driver[net][0]][0]].sequential):
        equivalent[value] = net
for name, (master, data, output) in patch_registers.items():
    data = base_net_for(eco.instances[name][1]["D"])
    patch_registers[name][1] = data
    patched.instances[name][1]["D"] = data
for name, (master, connections) in patch_cells.items():
    patched.instances.setdefault(name, (master, dict(connections)))
index(patched)
say(f"  cells for cuts and replaced inputs {cut_cells}, for the new registers {len(patch_cells) - cut_cells}")

removed = []
candidates = [base.driver[net][0] for net, source in moves if net in base.driver]
candidates += [base.driver[net][0] for net in replacements if net in base.driver]
while candidates:
    instance = candidates.pop()
    if instance not in patched.instances or instance in patch_cells:
        continue
    master, pins = patched.instances[instance]
    cell = cells[master]
    if cell.sequential or cell.macro or cell.clock_gate:
        continue
    outputs = [net for pin, net in pins.items() if pin in cell.outputs]
    if any(patched.loads.get(net) or net in patched.outputs for net in outputs):
        continue
    removed.append(instance)
    del patched.instances[instance]
    for net in outputs:
        patched.driver.pop(net, None)
    for pin, net in pins.items():
        if pin in cell.inputs:
            patched.loads[net] = [load for load in patched.loads.get(net, []) if load[0] != instance]
            driver = patched.driver.get(net)
            if driver:
                candidates.append(driver[0])

say(f"patch: {len(patch_cells)} cells and {len(patch_registers)} registers added, {len(removed)} cells removed, "
    f"{len(moves)} nets re-driven, {len(pin_moves)} loads moved to replaced inputs, {inverters} inverters for polarity")
masters = collections.Counter(master for master, connections in patch_cells.values())
say("  added cells: " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))

# CHECK
# The patch was found on the patterns above, so it is checked on patterns drawn afresh.
failures = []
for seed in CHECK_SEEDS:
    check_eco = nl.Simulation(eco, cells, CHECK_WIDTH, seed, CONSTANTS)
    check_patched = nl.Simulation(patched, cells, CHECK_WIDTH, seed, CONSTANTS)
    failures += [f"{failure} (seed {seed})" for failure in nl.compare(eco, check_eco, patched, check_patched, cells)]
say(f"check: {len(failures)} endpoints of the patched netlist differ from the new netlist "
    f"over {len(CHECK_SEEDS)} sets of {CHECK_WIDTH} fresh random patterns")
for failure in failures[:40]:
    say(f"  differs: {failure}")

# PATCH FILE
# Each changed pin is given its final net, so the lines can be applied in any order. The new registers' clock and
# scan pins are chosen in the layout.
lines = []
new_nets = set()
for name, (master, pins) in sorted(patched.instances.items()):
    if name in base.instances:
        old_pins = base.instances[name][1]
        changed_pins = {pin: net for pin, net in pins.items() if old_pins.get(pin) != net}
    elif name in patch_registers:
        lines.append(f"register {name} {master}")
        changed_pins = {pin: pins[pin] for pin in ("D", "QN")}
    else:
        lines.append(f"cell {name} {master}")
        changed_pins = pins
    for pin, net in sorted(changed_pins.items()):
        if net not in base.driver and net not in base.inputs and net not in base.loads:
            new_nets.add(net)
        lines.append(f"pin {name} {pin} {net}")
lines[0:0] = [f"net {net}" for net in sorted(new_nets)]
lines += [f"remove {instance}" for instance in sorted(removed)]
with open(arguments.patch, "w") as handle:
    handle.write("\n".join(lines) + "\n")
report.close()
sys.exit(1 if failures else 0)
