import argparse
import collections
import fnmatch
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--instances", required=True, help="report_power -instances of the idle run")
parser.add_argument("--clock", default="core_clk")
parser.add_argument("--root-gates", required=True, help="name pattern of the root clock gates")
arguments = parser.parse_args()


def fail(text):
    sys.exit(f"idle_tree: FAIL {text}")


# LAYOUT
# Masters from COMPONENTS, and each net's pins from the part of its entry before the first '+'
masters = {}
nets = {}
section = None
net = None
in_pins = False
with open(arguments.def_file) as stream:
    for line in stream:
        text = line.strip()
        if text.startswith("COMPONENTS"):
            section = "components"
            continue
        if text.startswith("NETS"):
            section = "nets"
            continue
        if text.startswith("END "):
            section = None
            continue
        if section == "components" and text.startswith("- "):
            words = text.split()
            masters[words[1].replace("\\", "")] = words[2]
        elif section == "nets":
            if text.startswith("- "):
                net = text.split()[1]
                nets[net] = []
                in_pins = True
            if net is not None and in_pins:
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0]):
                    nets[net].append((inst.replace("\\", ""), pin))
                if "+" in text:
                    in_pins = False
if not masters or not nets:
    fail(f"{arguments.def_file} has no components or no nets")

# IDLE POWER
# Rows are internal, switching, leakage and total power, then the instance.
power = {}
with open(arguments.instances) as stream:
    for number, line in enumerate(stream, 1):
        words = line.split()
        if number <= 3:
            continue
        if len(words) != 5:
            fail(f"{arguments.instances}:{number}: unparsed line: {line.rstrip()}")
        try:
            values = [float(word) for word in words[:4]]
        except ValueError:
            fail(f"{arguments.instances}:{number}: unparsed line: {line.rstrip()}")
        power[words[4].replace("\\", "")] = values
if not power:
    fail(f"{arguments.instances} holds no instance")
missing = [name for name in masters if name not in power]
if missing:
    fail(f"{len(missing)} instances of the layout have no power row, for example {missing[0]}")

# CLOCK TREE
drivers = {}
for name, pins in nets.items():
    for inst, pin in pins:
        if inst != "PIN" and pin in ("Y", "GCLK"):
            drivers[inst] = name
roots = [name for name, pins in nets.items() if ("PIN", arguments.clock) in pins]
if len(roots) != 1:
    fail(f"no single net on port {arguments.clock}")
root_gates = sorted(name for name in masters if fnmatch.fnmatchcase(name, arguments.root_gates))
if not root_gates:
    fail(f"no root gate matches {arguments.root_gates}")


def loads(net_name):
    for inst, pin in nets[net_name]:
        if inst == "PIN" or pin in ("Y", "GCLK"):
            continue
        yield inst, pin, masters.get(inst, "")


def sink_kinds(net_name):
    kinds = set()
    for inst, pin, master in loads(net_name):
        if pin == "A" and master.startswith("BUF"):
            kinds |= sink_kinds(drivers[inst])
        elif pin == "CLK" and master.startswith("ICG"):
            kinds.add("root gate" if inst in root_gates else "other gate")
        elif pin == "CLK":
            kinds.add("register")
        else:
            kinds.add(f"{master} {pin}")
    return kinds


# Buffers of the free tree, above every gate, and the depth of the free registers and the gates
free_buffers = collections.defaultdict(lambda: [0, 0.0])
register_depths = collections.Counter()
gate_depths = {}


def walk(net_name, depth):
    for inst, pin, master in loads(net_name):
        if pin == "A" and master.startswith("BUF"):
            kind = " and ".join(sorted(sink_kinds(drivers[inst])))
            free_buffers[kind][0] += 1
            free_buffers[kind][1] += power[inst][0] + power[inst][1]
            walk(drivers[inst], depth + 1)
        elif pin == "CLK" and master.startswith("ICG"):
            gate_depths[inst] = depth
        elif pin == "CLK":
            register_depths[depth] += 1


walk(roots[0], 0)
total = sum(entry[0] for entry in free_buffers.values())
dynamic = sum(entry[1] for entry in free_buffers.values())
print(f"idle_tree: {arguments.clock} free tree: {total} buffers, {dynamic * 1e6:.1f} uW of dynamic power at idle")
print("buffers by what they feed:")
for kind, (count, watts) in sorted(free_buffers.items(), key=lambda item: -item[1][1]):
    print(f"  {kind:44s} {count:4d} buffers {watts * 1e6:7.1f} uW")
print("free registers by buffer depth: " + ", ".join(f"{depth}: {count}" for depth, count in sorted(register_depths.items())))
print("root gates by buffer depth: " + ", ".join(f"{gate} {gate_depths.get(gate, 'not on the free tree')}"
                                                for gate in root_gates))
other = collections.Counter(depth for gate, depth in gate_depths.items() if gate not in root_gates)
print("other gates on the free tree by buffer depth: " + ", ".join(f"{depth}: {count}" for depth, count in sorted(other.items())))


# Registers behind each root gate, by buffer depth below the gate
def gated_depths(net_name, depth, counts):
    for inst, pin, master in loads(net_name):
        if pin == "A" and master.startswith("BUF"):
            gated_depths(drivers[inst], depth + 1, counts)
        elif pin == "CLK" and not master.startswith("ICG"):
            counts[depth] += 1
    return counts


for gate in root_gates:
    if gate not in drivers:
        continue
    counts = gated_depths(drivers[gate], 0, collections.Counter())
    print(f"registers behind {gate} (gate at depth {gate_depths.get(gate)}): "
          + ", ".join(f"{depth}: {count}" for depth, count in sorted(counts.items())))
