import gzip
import os
import random
import re

# LIBERTY FUNCTIONS
CELL_RE = re.compile(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)")
PIN_RE = re.compile(r"^\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)")
BUS_RE = re.compile(r"^\s*bus\s*\(\s*\"?(\w+)\"?\s*\)")
DIRECTION_RE = re.compile(r"^\s*direction\s*:\s*(\w+)")
FUNCTION_RE = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
LOCKUP_RE = re.compile(r"scan_lockup_\d+")


# Spare cells are named by the prefix that the flow's settings give them.
def spare_prefix():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings.tcl")
    for line in open(path):
        match = re.match(r"^set spare_prefix (\S+)\s*$", line)
        if match:
            return match.group(1)
    raise SystemExit(f"{path} sets no spare_prefix")


SPARE_PREFIX = spare_prefix()
SEQUENTIAL_RE = re.compile(r"^\s*(ff|latch|clock_gating_integrated_cell|statetable)\b")


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.clock_gate = False
        self.macro = False


def python_function(text):
    """Liberty function to a Python expression over integers of the mask M, fully parenthesized."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!()*+^&|']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M ^ {primary()})"
        if token == "(":
            inner = expression()
            take()
            result = inner
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        else:
            result = token
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def product():
        result = exclusive()
        while peek() is not None and peek() not in (")", "+", "|"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def expression():
        result = product()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {product()})"
        return result

    return expression()


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        bus = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = CELL_RE.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    if "fake" in match.group(1):
                        cell.macro = True
                    pin = None
                    bus = None
                    continue
                if cell is None:
                    continue
                match = BUS_RE.match(line)
                if match:
                    bus = match.group(1)
                    pin = None
                    continue
                match = PIN_RE.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = SEQUENTIAL_RE.match(line)
                if match:
                    if match.group(1) == "clock_gating_integrated_cell":
                        cell.clock_gate = True
                    else:
                        cell.sequential = True
                    continue
                match = DIRECTION_RE.match(line)
                if match and (pin or bus):
                    name = pin or bus
                    if match.group(1) == "input" and name not in cell.inputs:
                        cell.inputs.append(name)
                    elif match.group(1) == "output":
                        cell.outputs.setdefault(name, None)
                    continue
                match = FUNCTION_RE.match(line)
                if match and pin and pin in cell.outputs:
                    cell.outputs[pin] = match.group(1)
    for cell in cells.values():
        if "ICG" in cell.name:
            cell.clock_gate = True
    return cells


# VERILOG NETLIST
INSTANCE_RE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION_RE = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
PORT_RE = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)


def plain(name):
    return name.strip().replace("\\", "")


class Netlist:
    def __init__(self, path, cells):
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(";") + 1:]
        self.inputs = []
        self.outputs = []
        for direction, _, high, low, names in PORT_RE.findall(body):
            for name in names.split(","):
                name = plain(name)
                bits = [name] if not high else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                (self.inputs if direction == "input" else self.outputs).extend(bits)
        self.instances = {}
        self.driver = {}
        self.loads = {}
        for master, name, connections in INSTANCE_RE.findall(body):
            if master in ("module", "input", "output", "wire"):
                continue
            cell = cells.get(master)
            if cell is None:
                if CONNECTION_RE.search(connections):
                    raise SystemExit(f"no Liberty cell for {master}")
                continue
            pins = {}
            for pin, net in CONNECTION_RE.findall(connections):
                if net.startswith("{"):
                    bits = [plain(bit) for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        if bit:
                            pins[f"{pin}[{index}]"] = bit
                elif net.strip():
                    pins[pin] = plain(net)
            name = plain(name)
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                base_pin = pin.split("[")[0]
                if pin in cell.outputs or base_pin in cell.outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def registers(self, cells):
        # The scan chains' lockup latches and the spare flops exist only in the layout and feed only scan inputs,
        # so they are no registers of the design; their outputs stay leaves of the simulation.
        return [name for name, (master, pins) in self.instances.items() if cells[master].sequential and not cells[master].macro and not cells[master].clock_gate
                and not LOCKUP_RE.fullmatch(name) and not name.startswith(SPARE_PREFIX)]


# SIMULATION
# Every net gets a vector of WIDTH random patterns. Register states, macro outputs and inputs are the leaves and are
# drawn by name, so both netlists see the same values.
class Simulation:
    def __init__(self, netlist, cells, width, seed, constants, zero_leaves=()):
        self.netlist = netlist
        self.cells = cells
        self.mask = (1 << width) - 1
        self.seed = seed
        self.constants = constants
        self.zero_leaves = set(zero_leaves)
        self.values = {}
        self.compiled = {}
        self.run()

    def leaf(self, key):
        if key in self.constants:
            return self.mask if self.constants[key] else 0
        if key in self.zero_leaves:
            return 0
        return random.Random(f"{self.seed}:{key}").getrandbits(self.mask.bit_length())

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.cells[master].outputs[pin]
            if text is None:
                self.compiled[key] = None
            else:
                expression = python_function(text)
                names = sorted(set(re.findall(r"\b[A-Za-z_]\w*\b", expression)) - {"M"})
                self.compiled[key] = (names, compile(expression, master, "eval"))
        return self.compiled[key]

    def run(self):
        netlist = self.netlist
        values = self.values
        mask = self.mask
        for name in netlist.inputs:
            values[name] = self.leaf(name)
        pending = {}
        ready = []
        for name, (master, pins) in netlist.instances.items():
            cell = self.cells[master]
            if not pins:
                continue
            if cell.sequential or cell.macro or cell.clock_gate:
                for pin, net in pins.items():
                    base_pin = pin.split("[")[0]
                    if pin in cell.outputs or base_pin in cell.outputs:
                        if cell.macro or cell.clock_gate:
                            values[net] = self.leaf(f"{name}/{pin}")
                        else:
                            state = self.leaf(name)
                            values[net] = (state ^ mask) if pin.startswith("QN") else state
                continue
            inputs = [net for pin, net in pins.items() if pin in cell.inputs]
            pending[name] = len(inputs)
            if not inputs:
                ready.append(name)
        waiting = {}
        for name, count in pending.items():
            master, pins = netlist.instances[name]
            cell = self.cells[master]
            for pin, net in pins.items():
                if pin in cell.inputs:
                    if net in values:
                        pending[name] -= 1
                    else:
                        waiting.setdefault(net, []).append(name)
            if pending[name] == 0 and name not in ready:
                ready.append(name)
        while ready:
            name = ready.pop()
            master, pins = netlist.instances[name]
            cell = self.cells[master]
            scope = {"M": mask}
            for pin in cell.inputs:
                scope[pin] = values.get(pins.get(pin), 0)
            for pin in cell.outputs:
                net = pins.get(pin)
                if net is None:
                    continue
                function = self.function(master, pin)
                values[net] = eval(function[1], scope) & mask if function else 0
                for load in waiting.pop(net, []):
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
        unresolved = [name for name, count in pending.items() if count > 0]
        for net in list(waiting):
            if net not in netlist.driver:
                values[net] = 0
        if unresolved:
            # Undriven inputs read 0; anything still open after that is a loop.
            for net in list(waiting):
                values.setdefault(net, 0)
            self.values = values
            self.rerun_from(waiting)

    def rerun_from(self, waiting):
        netlist = self.netlist
        values = self.values
        changed = True
        while changed:
            changed = False
            for name, (master, pins) in netlist.instances.items():
                cell = self.cells[master]
                if cell.sequential or cell.macro or cell.clock_gate or not pins:
                    continue
                if all(net in values for pin, net in pins.items() if pin in cell.outputs):
                    continue
                if any(pins[pin] not in values for pin in cell.inputs if pin in pins):
                    continue
                scope = {"M": self.mask}
                for pin in cell.inputs:
                    scope[pin] = values.get(pins.get(pin), 0)
                for pin in cell.outputs:
                    if pin in pins:
                        function = self.function(master, pin)
                        values[pins[pin]] = eval(function[1], scope) & self.mask if function else 0
                changed = True
        missing = [net for net in netlist.driver if net not in values]
        if missing:
            raise SystemExit(f"{len(missing)} nets are not evaluated, first {missing[:5]} (combinational loop?)")

    def value(self, net):
        return self.values.get(net, 0)


# NEXT STATE OF EVERY ENDPOINT
# A register's next state folds in the enables of the clock gates on its clock path and its scan mux.
def clock_enables(netlist, cells, net):
    enables = []
    while net in netlist.driver:
        instance, pin = netlist.driver[net]
        master, pins = netlist.instances[instance]
        cell = cells[master]
        if cell.clock_gate:
            enables.append(pins["ENA"])
            if "SE" in pins:
                enables.append(("SE", pins["SE"]))
            net = pins["CLK"]
        elif len(cell.inputs) == 1 and not cell.sequential:
            net = pins[cell.inputs[0]]
        else:
            break
    return enables


def next_state(netlist, cells, sim, register):
    mask = sim.mask
    master, pins = netlist.instances[register]
    data = sim.value(pins.get("D"))
    if "SE" in pins:
        scan = sim.value(pins["SE"])
        data = (scan & sim.value(pins.get("SI"))) | ((mask ^ scan) & data)
    enable = mask
    gate = 0
    for entry in clock_enables(netlist, cells, pins["CLK"]):
        if isinstance(entry, tuple):
            gate |= sim.value(entry[1])
        else:
            enable &= sim.value(entry) | gate
            gate = 0
    state = sim.leaf(register)
    return (enable & data) | ((mask ^ enable) & state)


def endpoint_nets(netlist, cells, register):
    master, pins = netlist.instances[register]
    nets = [pins[pin] for pin in ("D", "SE", "SI") if pin in pins]
    nets += [entry for entry in clock_enables(netlist, cells, pins["CLK"]) if not isinstance(entry, tuple)]
    return nets


def macro_inputs(netlist, cells):
    result = {}
    for name, (master, pins) in netlist.instances.items():
        if cells[master].macro:
            for pin, net in pins.items():
                if pin.split("[")[0] in cells[master].inputs and pin not in ("clk",):
                    result[f"{name}/{pin}"] = net
    return result


def compare(reference, reference_sim, other, other_sim, cells):
    """Endpoints of another netlist whose functions differ from the reference's: registers' next states, macro
    inputs and outputs other than the scan outputs."""
    failures = []
    for register in sorted(reference.registers(cells)):
        if register not in other.instances:
            failures.append(f"register {register} is missing")
        elif next_state(other, cells, other_sim, register) != next_state(reference, cells, reference_sim, register):
            failures.append(f"register {register}")
    other_macros = macro_inputs(other, cells)
    for key, net in macro_inputs(reference, cells).items():
        if other_sim.value(other_macros.get(key)) != reference_sim.value(net):
            failures.append(f"macro input {key}")
    for port in reference.outputs:
        if port.startswith("scan_out"):
            continue
        if other_sim.value(port) != reference_sim.value(port):
            failures.append(f"output {port}")
    return failures
