import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
import netlist as nl  # noqa: E402

WIDTH = 65536
SEED = 11
CONSTANTS = {"scan_en": 0}
UNIT = "u_cfg_decoder."

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="the guarded revision's final netlist")
parser.add_argument("--liberty", required=True, nargs="+")
parser.add_argument("--module", required=True)
parser.add_argument("--anchors", required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()
sys.setrecursionlimit(200000)
report_lines = []


def say(text):
    print(text)
    report_lines.append(text)


def fail(text):
    sys.exit(f"flag_mask: FAIL {text}")


cells = nl.read_liberty(arguments.liberty)
netlist = nl.Netlist(arguments.netlist, cells)


# Packets with bits 27:8 all zero are rare among random words, so those register bits are drawn mostly zero (one
# in eight set), and the decodes that the patch reads then occur in some percent of the patterns.
class Simulation(nl.Simulation):
    def leaf(self, key):
        value = super().leaf(key)
        if any(key.startswith(f"{UNIT}w0_q[{bit}]$") for bit in range(8, 28)):
            for turn in (1, 2):
                value &= super().leaf(f"{key}#{turn}")
        return value


sim = Simulation(netlist, cells, WIDTH, SEED, CONSTANTS)
M = sim.mask


# REGISTERS OF THE DECODER
def register(name):
    found = [instance for instance in netlist.instances if instance.startswith(name + "$")]
    if len(found) != 1:
        fail(f"{len(found)} registers are named {name}")
    return found[0]


def state(name):
    return sim.leaf(register(name))


w0 = [state(f"{UNIT}w0_q[{bit}]") for bit in range(32)]
packet = state(f"{UNIT}packet_q")
words = [state(f"{UNIT}packet_words_q[{bit}]") for bit in range(2)]
long_packet = state(f"{UNIT}packet_long_q")
cut = state(f"{UNIT}cut_q")
flags = [state(f"{UNIT}flags_q[{bit}]") for bit in range(8)]
scan_mode = sim.leaf("scan_mode")
reset_input = sim.leaf("core_rst_n")
reset_sync = state("u_rst_core.u_sync.sync_q")

# FUNCTIONS THAT THE PATCH READS
one_word = words[0] & (M ^ words[1]) & (M ^ long_packet)
zero_field = M
for bit in range(8, 28):
    zero_field &= M ^ w0[bit]
type_field = [(M ^ w0[31]) & w0[30] & w0[29] & (w0[28] if kind == 7 else M ^ w0[28]) for kind in (6, 7)]
clear_ok = one_word & zero_field
write_clear = packet & type_field[0] & clear_ok
reset = (scan_mode & (M ^ reset_input)) | ((M ^ scan_mode) & reset_sync)

# ANCHORS
# Each function is looked up among the nets of the guarded netlist, either polarity. A function that no net carries
# is built from the nets that do.
by_value = {}
for net, value in sim.values.items():
    if net in CONSTANTS or (net not in netlist.driver and net not in netlist.inputs):
        continue
    by_value.setdefault(value, []).append(net)


def tree_head(net):
    inverted = False
    while True:
        driver = netlist.driver.get(net)
        if driver is None:
            return net, inverted
        master, pins = netlist.instances[driver[0]]
        cell = cells[master]
        if len(cell.inputs) != 1 or not master.startswith(("BUF", "HB", "INV")):
            return net, inverted
        inverted ^= master.startswith("INV")
        net = pins[cell.inputs[0]]


# Random patterns cannot tell a net from one that differs only in rare states (a reset OR-ed with a decode of many
# bits), so only the nets of one tree of buffers and inverters are taken, the largest that carries the function.
# Nets driven by the smallest sizes (xp33 to xp67) are passed by where the function has others: a flag's net from
# an INVxp33 to its output port broke the slew limit with two spare gates on it.
def weak(net):
    driver = netlist.driver.get(net)
    return driver is not None and re.search(r"xp\d", netlist.instances[driver[0]][0]) is not None


def find(value):
    if value in (0, M):
        fail("a function that the patch reads is constant over the patterns")
    for strong_only in (True, False):
        for candidate, inverted in ((value, False), (M ^ value, True)):
            trees = {}
            for net in by_value.get(candidate, []):
                if not (strong_only and weak(net)):
                    trees.setdefault(tree_head(net), []).append(net)
            if trees:
                head, nets = max(trees.items(), key=lambda item: (len(item[1]), item[0]))
                return sorted(nets), inverted
    return None


inputs = {}


def anchor(port, value, description):
    found = find(value)
    if found is None:
        return None
    nets, inverted = found
    inputs[port] = nets
    more = f" and {len(nets) - 1} equal nets" if len(nets) > 1 else ""
    say(f"anchor: {description} is {'the complement of ' if inverted else ''}{nets[0]}{more}")
    return f"~{port}" if inverted else port


def need(port, value, description):
    expression = anchor(port, value, description)
    if expression is None:
        fail(f"no net of {arguments.netlist} carries {description}")
    return expression


reset_term = need("reset", reset, "the core reset")
# The reset's gates hang on its tree, and a tree net driven by a weak cell took 368 ps to reach them. Only nets
# whose driver has a drive of x2 or more (no 'xp' size) are offered.
strong = [net for net in inputs["reset"]
          if re.match(r"^(BUF|INV)x([2-9]|[1-9][0-9])", netlist.instances[netlist.driver[net][0]][0])]
if not strong:
    fail("no net of the core reset's tree has a driver of x2 or more")
say(f"anchor: {len(strong)} of the reset's {len(inputs['reset'])} nets have drivers of x2 or more")
inputs["reset"] = strong
w0_terms = [need(f"w0_{bit}", w0[bit], f"w0_q[{bit}]") for bit in list(range(8)) + [28, 29, 30, 31]]
w0_term = dict(zip(list(range(8)) + [28, 29, 30, 31], w0_terms))
packet_term = need("packet", packet, "packet_q")
clear_term = need("write_clear", write_clear, "the clear packet's write")

# The mask packet's decode differs from the clear's in bit 28 alone. Where the clear's write is an AND with one input
# that holds bit 28 low (alone or with packet_q), the other inputs are shared and only that one is built anew.
decode_terms = None
clear_net = inputs["write_clear"][0]
driver = netlist.driver.get(clear_net)
if driver is not None and not clear_term.startswith("~"):
    master, pins = netlist.instances[driver[0]]
    sources = [pins[pin] for pin in cells[master].inputs if pin in pins]
    product = M
    for source in sources:
        product &= sim.values[source]
    own = [source for source in sources if sim.values[source] in (packet & (M ^ w0[28]), M ^ w0[28])]
    if product == write_clear and len(own) == 1:
        decode_terms = []
        for index, source in enumerate(source for source in sources if source not in own):
            inputs[f"decode_{index}"] = [source]
            decode_terms.append(f"decode_{index}")
            say(f"anchor: the clear's decode input {source} is shared")
# Otherwise the mask's decode is taken from up to six nets of the clear's cone that are high wherever the mask packet's write is,
# the most selective first, until they and packet_q and bit 28 give that write exactly. On the base of the RTL that
# lets a block's REs follow its block start, the clear's write was no such AND, and the decode built from the
# registers through spare gates missed setup by 522 ps.
target = packet & type_field[1] & clear_ok
if decode_terms is None and target:
    cone = set()
    frontier = [clear_net]
    for level in range(8):
        following = []
        for net in frontier:
            driver = netlist.driver.get(net)
            if driver is None or net in cone:
                continue
            cone.add(net)
            master, pins = netlist.instances[driver[0]]
            if cells[master].sequential:
                continue
            following += [pins[pin] for pin in cells[master].inputs if pins.get(pin)]
        frontier = following
    candidates = []
    for net in sorted(cone):
        if net in CONSTANTS or net not in sim.values:
            continue
        for value, inverted in ((sim.values[net], False), (M ^ sim.values[net], True)):
            if value != M and value & target == target:
                candidates.append((bin(value).count("1"), net, inverted, value))
    reached = packet & w0[28]
    chosen = []
    while reached != target and len(chosen) < 6:
        best = min(candidates, key=lambda entry: (bin(reached & entry[3]).count("1"), entry[0], entry[1]),
                   default=None)
        if best is None or reached & best[3] == reached:
            break
        chosen.append(best)
        reached &= best[3]
    if reached == target:
        decode_terms = []
        for index, (_, net, inverted, _) in enumerate(chosen):
            inputs[f"decode_{index}"] = [net]
            decode_terms.append(f"~decode_{index}" if inverted else f"decode_{index}")
            say(f"anchor: the clear's cone gives {'the complement of ' if inverted else ''}{net} to the mask's decode")
if decode_terms is None:
    say("anchor: the clear's cone gives no decode for the mask, so it is built from the registers")
    zero_terms = [need(f"w0_{bit}", w0[bit], f"w0_q[{bit}]") for bit in range(8, 28)]
    decode_terms = [need("words_0", words[0], "packet_words_q[0]"), "~" + need("words_1", words[1], "packet_words_q[1]"),
                    "~" + need("long", long_packet, "packet_long_q"),
                    f"~{w0_term[31]}", w0_term[30], w0_term[29]] + [f"~{term}" for term in zero_terms]
write_mask_term = " & ".join(decode_terms + [packet_term, w0_term[28]])
cut_term = need("cut", cut, "cut_q")
flag_terms = [need(f"flag_{bit}", flags[bit], f"flags_q[{bit}]") for bit in range(8)]

# Each flag's present next-state net, which the patch replaces at the flop. Where that net's driver is an OA21 or an
# AND2, the patch reads the driver's inputs and builds the complement itself with the enable folded into the last
# input: the flag's next state then passes one spare gate fewer, and the base gate is left without a load. On the
# hold-missed base the flag of a missed PDSCH command reached its flop 36 ps before the setup edge, and an inverter
# and a multiplexer of spare gates took 52 ps.
COMPLEMENTS = {  # master prefix: (spare gate in Yosys's internal cells, the driver's pins, the last one enabled)
    "OA21x": ("$_OAI3_", ["A1", "A2", "B"]),
    "AND2x": ("$_NAND_", ["A", "B"]),
}


# Where no complement applies, a flag whose next-state gate has an input that carries its event alone is masked at
# that input: the input is held at the value that the masked next state needs (flag kept, the clear still acting),
# so the flag's clear and reset stay in the base gate and the mask passes two spare gates. On the base of the
# 16-entry FIFO, the generic enable read the clear's decode through five spare gates and missed setup by 307 ps.
def forced_output(master, pins, output, forced, value):
    scope = {"M": M}
    for name in cells[master].inputs:
        scope[name] = sim.values.get(pins.get(name), 0)
    for name in forced:
        scope[name] = value
    function = sim.function(master, output)
    return eval(function[1], scope) & M if function else None


flag_data = []
next_gates = []
event_pins = {}
for bit in range(8):
    name = register(f"{UNIT}flags_q[{bit}]")
    data = netlist.instances[name][1].get("D")
    if data is None:
        fail(f"{name} has no D net")
    flag_data.append(name)
    driver = netlist.driver.get(data)
    master, pins = netlist.instances[driver[0]] if driver is not None else (None, {})
    kind = next((entry for prefix, entry in COMPLEMENTS.items() if master and master.startswith(prefix)), None)
    masked = sim.values[data] & flags[bit] & (M ^ (write_clear & w0[bit]))
    event = None
    if kind is None and bit != 2 and master is not None and not cells[master].sequential:
        output = next(pin for pin, net in pins.items() if net == data)
        # Every input on the event's net is held together: an OA331 reads the event in both of its OR terms.
        for net in sorted({pins[pin] for pin in cells[master].inputs if pins.get(pin)}):
            if net in CONSTANTS:
                continue
            group = [pin for pin in cells[master].inputs if pins.get(pin) == net]
            for value in (0, M):
                if forced_output(master, pins, output, group, value) == masked:
                    event = ([(driver[0], pin) for pin in group], value, net)
                    break
            if event is not None:
                break
    # Otherwise the event may enter one gate earlier, at a gate that drives the next-state gate, and every pin of the
    # two that its net reaches is held. On the base of the RTL that lets a block's REs follow its block start, flag
    # 7's next state is an AND2 of the reset and an AO332 that holds the set, the keep and the clear; rebuilding the
    # AO332's late output through four spare gates missed setup by 345 ps.
    if event is None and bit != 2 and master is not None and not cells[master].sequential:
        output = next(pin for pin, net in pins.items() if net == data)
        function = sim.function(master, output)
        for inner_pin in cells[master].inputs:
            inner_net = pins.get(inner_pin)
            inner_driver = netlist.driver.get(inner_net) if inner_net else None
            if inner_driver is None or function is None:
                continue
            inner_master, inner_pins = netlist.instances[inner_driver[0]]
            if cells[inner_master].sequential:
                continue
            inner_output = next(pin for pin, net in inner_pins.items() if net == inner_net)
            for net in sorted({inner_pins[pin] for pin in cells[inner_master].inputs if inner_pins.get(pin)}):
                if net in CONSTANTS:
                    continue
                inner_group = [pin for pin in cells[inner_master].inputs if inner_pins.get(pin) == net]
                outer_group = [pin for pin in cells[master].inputs if pins.get(pin) == net]
                for value in (0, M):
                    inner_value = forced_output(inner_master, inner_pins, inner_output, inner_group, value)
                    scope = {"M": M}
                    for name in cells[master].inputs:
                        scope[name] = sim.values.get(pins.get(name), 0)
                    for name in cells[master].inputs:
                        if pins.get(name) == inner_net:
                            scope[name] = inner_value
                    for name in outer_group:
                        scope[name] = value
                    if eval(function[1], scope) & M == masked:
                        event = ([(inner_driver[0], pin) for pin in inner_group]
                                 + [(driver[0], pin) for pin in outer_group], value, net)
                        break
                if event is not None:
                    break
            if event is not None:
                break
    if event is not None:
        held_pins, value, net = event
        inputs[f"event_{bit}"] = [net]
        event_pins[bit] = (held_pins, value)
        next_gates.append(None)
        where = ", ".join(f"{instance}/{pin}" for instance, pin in held_pins)
        say(f"anchor: flags_q[{bit}] takes its next state from {data}, a {master}; the event {net} enters at {where}, "
            f"and the mask holds it at {1 if value else 0}")
    elif kind is not None and all(pins.get(pin) for pin in kind[1]):
        ports = []
        for pin in kind[1]:
            port = f"next_{bit}_{pin}"
            inputs[port] = [pins[pin]]
            ports.append(port)
        next_gates.append((kind[0], ports))
        say(f"anchor: flags_q[{bit}] takes its next state from {data}, a {master}; the patch reads its inputs "
            + ", ".join(f"{pin} {pins[pin]}" for pin in kind[1]))
    else:
        inputs[f"flag_next_{bit}"] = [data]
        next_gates.append(("$_NAND_", [f"flag_next_{bit}"]))
        say(f"anchor: flags_q[{bit}] takes its next state from {data}")

# PATCH LOGIC
# The mask loads at the clear's edge. A masked flag keeps its value but for a clear, and a valid mask packet is no
# longer an error, so flag 2 is then set by a cut packet alone.
# The present next state already holds the flag, the clear and the reset, so a masked flag's next state is the
# present one where the flag is set and not cleared: new = next & (~mask | (flag & ~clear)). Flag 2 takes the
# masked error instead in a mask packet's cycle. A mask flop is unknown until the first edge of the table clock,
# and with the reset folded into mapped multiplexers four-valued simulation read the flags as unknown in the first
# reset cycle (runs/metal_eco.rst). So the logic that the mask reaches is mapped in a module of its own
# (patch_free), and the gates after it are written out here (patch_gates) so that a low next state, or the reset,
# decides each output:
#   g    = ~(next & en)                         with en folded into the driver's last input where it is rebuilt
#   flag = ~g                                   flags other than 2
#   flag = ~((write_mask | g) & ~(write_mask & rn & error))
#                                               flag 2, error = flag | (cut & ~mask), so that the mask packet's
#                                               decode, the latest input, passes one or two gates
#   mask = ~(r | ~mask_value)
free_lines = [f"assign write_mask = {write_mask_term};"]
for bit in range(8):
    mask = f"~mask_qn_{bit}"
    free_lines.append(f"assign mask_free_n_{bit} = ~(write_mask ? {w0_term[bit]} : {mask});")
    if bit in event_pins:
        held = "event_{0} | ~mask_qn_{0}" if event_pins[bit][1] else "event_{0} & mask_qn_{0}"
        free_lines.append(f"assign event_new_{bit} = {held.format(bit)};")
        continue
    enable = f"(~{mask} | ({flag_terms[bit]} & ~({clear_term} & {w0_term[bit]})))"
    if bit == 2:
        free_lines.append(f"assign error_{bit} = {flag_terms[bit]} | ({cut_term} & ~{mask});")
    kind, pins = next_gates[bit]
    if pins[0].startswith("flag_next_"):
        free_lines.append(f"assign enable_{bit} = {enable};")
    else:
        free_lines.append(f"assign enable_{bit} = {pins[-1]} & {enable};")
if "reset" not in inputs or reset_term not in ("reset", "~reset"):
    fail("the core reset has no anchor")
# The driver's last input enters patch_free, where the enable is folded into it.
gate_bits = [bit for bit in range(8) if bit not in event_pins]
next_ports = [port for bit in gate_bits for port in
              (next_gates[bit][1] if next_gates[bit][1][0].startswith("flag_next_") else next_gates[bit][1][:-1])]
ports = sorted(inputs) + [f"mask_qn_{bit}" for bit in range(8)]
event_outputs = [f"event_new_{bit}" for bit in sorted(event_pins)]
free = ([f"mask_free_n_{bit}" for bit in range(8)] + [f"enable_{bit}" for bit in gate_bits] + ["error_2", "write_mask"]
        + event_outputs)
outputs = [f"mask_next_{bit}" for bit in range(8)] + [f"flag_new_{bit}" for bit in gate_bits] + event_outputs
free_ports = [port for port in ports if port != "reset" and port not in next_ports]
gate_inputs = ["reset"] + next_ports + [port for port in free if port not in event_outputs]


def gate(handle, kind, name, pins, output):
    names = {"$_NOT_": ["A"], "$_NAND_": ["A", "B"], "$_NOR_": ["A", "B"], "$_AOI3_": ["A", "B", "C"],
             "$_OAI3_": ["A", "B", "C"]}[kind]
    connections = ", ".join(f".{pin}({net})" for pin, net in zip(names, pins))
    handle.write(f"  \\{kind} {name} ({connections}, .Y({output}));\n")


with open(arguments.module, "w") as handle:
    handle.write("(* keep_hierarchy *)\n")
    handle.write(f"module patch_free ({', '.join(free_ports + free)});\n")
    for port in free_ports:
        handle.write(f"  input {port};\n")
    for port in free:
        handle.write(f"  output {port};\n")
    for line in free_lines:
        handle.write(f"  {line}\n")
    handle.write("endmodule\n\n")
    handle.write("(* keep_hierarchy *)\n")
    gate_outputs = [port for port in outputs if port not in event_outputs]
    handle.write(f"module patch_gates ({', '.join(gate_inputs + gate_outputs)});\n")
    for port in gate_inputs:
        handle.write(f"  input {port};\n")
    for port in gate_outputs:
        handle.write(f"  output {port};\n")
    handle.write("  wire r, rn, error_n, error_p, error_m;\n")
    if reset_term == "reset":
        gate(handle, "$_NOT_", "g_reset_n", ["reset"], "rn")
        gate(handle, "$_NOT_", "g_reset", ["rn"], "r")
    else:
        gate(handle, "$_NOT_", "g_reset", ["reset"], "r")
        gate(handle, "$_NOT_", "g_reset_n", ["r"], "rn")
    gate(handle, "$_NAND_", "g_error", ["rn", "error_2"], "error_n")
    gate(handle, "$_NOT_", "g_error_p", ["error_n"], "error_p")
    gate(handle, "$_NAND_", "g_error_m", ["write_mask", "error_p"], "error_m")
    for bit in range(8):
        handle.write(f"  wire g_{bit};\n")
        gate(handle, "$_NOR_", f"g_mask_{bit}", ["r", f"mask_free_n_{bit}"], f"mask_next_{bit}")
        if bit in event_pins:
            continue
        kind, pins = next_gates[bit]
        if pins[0].startswith("flag_next_"):
            gate(handle, kind, f"g_next_{bit}", pins + [f"enable_{bit}"], f"g_{bit}")
        else:
            gate(handle, kind, f"g_next_{bit}", pins[:-1] + [f"enable_{bit}"], f"g_{bit}")
        if bit == 2:
            gate(handle, "$_OAI3_", f"g_flag_{bit}", ["write_mask", f"g_{bit}", "error_m"], f"flag_new_{bit}")
        else:
            gate(handle, "$_NOT_", f"g_flag_{bit}", [f"g_{bit}"], f"flag_new_{bit}")
    handle.write("endmodule\n\n")
    handle.write(f"module patch ({', '.join(ports + outputs)});\n")
    for port in ports:
        handle.write(f"  input {port};\n")
    for port in outputs:
        handle.write(f"  output {port};\n")
    for port in free:
        if port not in event_outputs:
            handle.write(f"  wire {port};\n")
    connections = ", ".join(f".{port}({port})" for port in free_ports + free)
    handle.write(f"  patch_free free ({connections});\n")
    connections = ", ".join(f".{port}({port})" for port in gate_inputs + gate_outputs)
    handle.write(f"  patch_gates gates ({connections});\n")
    handle.write("endmodule\n")

# Inputs name their nets, registers their data and output ports, and base pins the port that now drives them.
with open(arguments.anchors, "w") as handle:
    for port in sorted(inputs):
        # Every net that carries the function, so that the nearest can be taken
        handle.write(f"input {port} {' '.join(inputs[port])}\n")
    for bit in range(8):
        handle.write(f"register {UNIT}flag_mask_q[{bit}]$_DFFE_PP_ mask_next_{bit} mask_qn_{bit}\n")
    for bit in range(8):
        if bit in event_pins:
            for instance, pin in event_pins[bit][0]:
                handle.write(f"pin {instance} {pin} event_new_{bit}\n")
        else:
            handle.write(f"pin {flag_data[bit]} D flag_new_{bit}\n")
say(f"patch: {len(inputs)} anchors, 8 registers, {len(gate_bits)} flag inputs and {len(event_pins)} event inputs moved")
with open(arguments.report, "w") as handle:
    handle.write("\n".join(report_lines) + "\n")
