import argparse
import os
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
def find(value):
    if value in (0, M):
        fail("a function that the patch reads is constant over the patterns")
    for candidate, inverted in ((value, False), (M ^ value, True)):
        trees = {}
        for net in by_value.get(candidate, []):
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
w0_terms = [need(f"w0_{bit}", w0[bit], f"w0_q[{bit}]") for bit in list(range(8)) + [28, 29, 30, 31]]
w0_term = dict(zip(list(range(8)) + [28, 29, 30, 31], w0_terms))
packet_term = need("packet", packet, "packet_q")
clear_term = need("write_clear", write_clear, "the clear packet's write")

# The mask packet's decode differs from the clear's in bit 28 alone. Where the clear's write is an AND whose inputs
# include packet_q with bit 28 low, the other inputs are shared and only that one is built anew.
decode_terms = None
clear_net = inputs["write_clear"][0]
driver = netlist.driver.get(clear_net)
if driver is not None and not clear_term.startswith("~"):
    master, pins = netlist.instances[driver[0]]
    sources = [pins[pin] for pin in cells[master].inputs if pin in pins]
    product = M
    for source in sources:
        product &= sim.values[source]
    own = [source for source in sources if sim.values[source] == packet & (M ^ w0[28])]
    if product == write_clear and len(own) == 1:
        decode_terms = []
        for index, source in enumerate(source for source in sources if source not in own):
            inputs[f"decode_{index}"] = [source]
            decode_terms.append(f"decode_{index}")
            say(f"anchor: the clear's decode input {source} is shared")
if decode_terms is None:
    say("anchor: the clear's write is no AND with a term of bit 28, so the decode is built from the registers")
    zero_terms = [need(f"w0_{bit}", w0[bit], f"w0_q[{bit}]") for bit in range(8, 28)]
    decode_terms = [need("words_0", words[0], "packet_words_q[0]"), "~" + need("words_1", words[1], "packet_words_q[1]"),
                    "~" + need("long", long_packet, "packet_long_q"),
                    f"~{w0_term[31]}", w0_term[30], w0_term[29]] + [f"~{term}" for term in zero_terms]
write_mask_term = " & ".join(decode_terms + [packet_term, w0_term[28]])
cut_term = need("cut", cut, "cut_q")
flag_terms = [need(f"flag_{bit}", flags[bit], f"flags_q[{bit}]") for bit in range(8)]

# Each flag's present next-state net, which the patch replaces at the flop
flag_data = []
for bit in range(8):
    name = register(f"{UNIT}flags_q[{bit}]")
    data = netlist.instances[name][1].get("D")
    if data is None:
        fail(f"{name} has no D net")
    inputs[f"flag_next_{bit}"] = [data]
    flag_data.append(name)
    say(f"anchor: flags_q[{bit}] takes its next state from {data}")

# PATCH LOGIC
# The mask loads at the clear's edge. A masked flag keeps its value but for a clear, and a valid mask packet is no
# longer an error, so flag 2 is then set by a cut packet alone.
# The core reset is the last gate of every output, in a module of its own, so that the mapping cannot fold it into
# the multiplexers: a mask flop is unknown until the first edge of the table clock, and with the reset inside the
# mapped logic four-valued simulation read the flags as unknown in the first reset cycle, though both of each
# multiplexer's inputs were low (runs/metal_eco.rst).
lines = [f"assign write_mask = {write_mask_term};"]
for bit in range(8):
    mask = f"~mask_qn_{bit}"
    lines.append(f"assign mask_free_n_{bit} = ~(write_mask ? {w0_term[bit]} : {mask});")
    held = f"({flag_terms[bit]} & ~({clear_term} & {w0_term[bit]}))"
    if bit == 2:
        masked_error = f"({flag_terms[bit]} | ({cut_term} & ~{mask}))"
        lines.append(f"assign flag_free_n_{bit} = ~(write_mask ? {masked_error} : ({mask} ? {held} : flag_next_{bit}));")
    else:
        lines.append(f"assign flag_free_n_{bit} = ~({mask} ? {held} : flag_next_{bit});")
ports = sorted(inputs) + [f"mask_qn_{bit}" for bit in range(8)]
free = [f"mask_free_n_{bit}" for bit in range(8)] + [f"flag_free_n_{bit}" for bit in range(8)]
outputs = [f"mask_next_{bit}" for bit in range(8)] + [f"flag_new_{bit}" for bit in range(8)]
inner_ports = [port for port in ports if port != "reset"]
if "reset" not in inputs or reset_term not in ("reset", "~reset"):
    fail("the core reset has no anchor")
with open(arguments.module, "w") as handle:
    handle.write("(* keep_hierarchy *)\n")
    handle.write(f"module patch_free ({', '.join(inner_ports + free)});\n")
    for port in inner_ports:
        handle.write(f"  input {port};\n")
    for port in free:
        handle.write(f"  output {port};\n")
    handle.write("  wire write_mask;\n")
    for line in lines:
        handle.write(f"  {line}\n")
    handle.write("endmodule\n\n")
    handle.write(f"module patch ({', '.join(ports + outputs)});\n")
    for port in ports:
        handle.write(f"  input {port};\n")
    for port in outputs:
        handle.write(f"  output {port};\n")
    for port in free:
        handle.write(f"  wire {port};\n")
    connections = ", ".join(f".{port}({port})" for port in inner_ports + free)
    handle.write(f"  patch_free free ({connections});\n")
    # reset_term is the reset's polarity at its anchor: each output is a NOR of the reset and the inverted free value
    active = "reset" if reset_term == "reset" else "~reset"
    for free_port, port in zip(free, outputs):
        handle.write(f"  assign {port} = ~(({active}) | {free_port});\n")
    handle.write("endmodule\n")

# Inputs name their nets, registers their data and output ports, and base pins the port that now drives them.
with open(arguments.anchors, "w") as handle:
    for port in sorted(inputs):
        # Every net that carries the function, so that the nearest can be taken
        handle.write(f"input {port} {' '.join(inputs[port])}\n")
    for bit in range(8):
        handle.write(f"register {UNIT}flag_mask_q[{bit}]$_DFFE_PP_ mask_next_{bit} mask_qn_{bit}\n")
    for bit in range(8):
        handle.write(f"pin {flag_data[bit]} D flag_new_{bit}\n")
say(f"patch: {len(inputs)} anchors, 8 registers, 8 flag inputs moved")
with open(arguments.report, "w") as handle:
    handle.write("\n".join(report_lines) + "\n")
