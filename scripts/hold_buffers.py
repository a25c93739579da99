#!/usr/bin/env python3
import argparse
import collections
import csv
import math
import re
import statistics
import sys

HOLD_NAME = re.compile(r"hold\d+$")
HOLD_MASTER = re.compile(r"HB\dxp67_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_(L|R|SL)$")
# The SRAM LEFs mark no pin as a clock, so their clock pins are named here as in the flow's settings.
SRAM_CLOCK_PINS = {"clk", "wclk", "rclk"}
CLOCK_PORTS = {"core_clk", "fft_clk"}
FIFO_ENTRY = re.compile(r"u_fft_fifo\.g_entry\[\d+\]\.entry_q")

CLASSES = [
    ("scan_link", "scan links, shift"),
    ("core_clk", "core_clk registers"),
    ("fft_clk", "fft_clk registers"),
    ("fifo", "FIFO entries into core_clk"),
    ("sram_in", "SRAM inputs"),
    ("sram_out", "SRAM outputs into registers"),
    ("port_in", "input ports to registers"),
    ("port_out", "registers to output ports"),
    ("other", "none of these"),
]


def fail(message):
    print(f"hold-buffers: FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# CELL LIBRARY
def read_lef(paths):
    masters = {}
    for path in paths:
        current = None
        pin = None
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                current = {"size": None, "block": False, "pins": {}, "clocks": set()}
                masters[words[1]] = current
            elif current is None:
                continue
            elif words[0] == "CLASS" and words[1] == "BLOCK":
                current["block"] = True
            elif words[0] == "SIZE":
                try:
                    current["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    fail(f"{path}:{number}: unreadable SIZE line '{line.strip()}'")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                current["pins"][pin] = words[1].lower()
            elif words[0] == "USE" and pin is not None and words[1] == "CLOCK":
                current["clocks"].add(pin)
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
    if not masters:
        fail("no MACRO in the LEF files")
    for name, master in masters.items():
        if master["size"] is None:
            fail(f"LEF macro {name} has no SIZE")
    return masters


# NETLIST
TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[().,{}\[\]:])")


def tokens_of(text, where):
    tokens = []
    position = 0
    text = text.rstrip()
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            fail(f"{where}: cannot read '{text[position:position + 60]}'")
        tokens.append(found.group(1))
        position = found.end()
    return tokens


def net_name(tokens, index, where):
    # Returns the bits of one expression as names, most significant first, and the index after it.
    token = tokens[index]
    if token == "{":
        bits = []
        index += 1
        while True:
            part, index = net_name(tokens, index, where)
            bits.extend(part)
            if tokens[index] == ",":
                index += 1
            elif tokens[index] == "}":
                return bits, index + 1
            else:
                fail(f"{where}: unexpected '{tokens[index]}' in a concatenation")
    if "'" in token:
        return [None], index + 1
    if token.startswith("\\"):
        return [token[1:]], index + 1
    if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
        return [f"{token}[{tokens[index + 2]}]"], index + 4
    if tokens[index + 1] == "[":
        fail(f"{where}: part select on {token} is not read")
    return [token], index + 1


def read_netlist(path, masters):
    text = read_text(path)
    if not text.rstrip().endswith("endmodule"):
        fail(f"{path} does not end in endmodule (truncated?)")
    body = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*)\bendmodule\s*$", text, re.S)
    if not body or re.search(r"\bmodule\b", body.group(3)):
        fail(f"{path} is not one flat module ending in endmodule")
    ports = {}
    instances = {}
    for statement in body.group(3).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            declared = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)", statement)
            if not declared:
                fail(f"{path}: unreadable port declaration '{statement[:80]}'")
            direction, high, low, name = declared.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        if keyword == "wire":
            continue
        if keyword == "assign":
            fail(f"{path}: assign statements are not read: '{statement[:80]}'")
        where = f"{path}: instance '{statement[:60]}'"
        tokens = tokens_of(statement, where)
        if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
            fail(f"{where}: unreadable")
        master = tokens[0]
        name = tokens[1].lstrip("\\")
        if master not in masters:
            fail(f"{where}: master {master} is in no LEF")
        pins = {}
        index = 3
        while index < len(tokens) - 1:
            if tokens[index] != "." or tokens[index + 2] != "(":
                fail(f"{where}: unexpected '{tokens[index]}'")
            pin = tokens[index + 1]
            index += 3
            if tokens[index] == ")":
                bits = []
            else:
                bits, index = net_name(tokens, index, where)
            if tokens[index] != ")":
                fail(f"{where}: unexpected '{tokens[index]}' after pin {pin}")
            index += 1
            if tokens[index] == ",":
                index += 1
            if len(bits) == 1 and pin in masters[master]["pins"]:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        for pin in pins:
            if pin not in masters[master]["pins"]:
                fail(f"{where}: {master} has no pin {pin}")
        instances[name] = {"master": master, "pins": {pin: net for pin, net in pins.items() if net is not None}}
    if not instances:
        fail(f"{path} holds no instances")
    return ports, instances


# LAYOUT
def read_def_components(path):
    placed = {}
    in_components = False
    count = None
    for number, line in enumerate(open(path), 1):
        if line.startswith("COMPONENTS "):
            in_components = True
            count = int(line.split()[1])
            continue
        if not in_components:
            continue
        if line.startswith("END COMPONENTS"):
            break
        words = line.split()
        if words and words[0] == "-":
            name = words[1].replace("\\", "")
            location = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            placed[name] = (words[2], location is not None,
                            (int(location.group(2)), int(location.group(3))) if location else None)
    else:
        fail(f"{path}: no COMPONENTS section, or it does not end")
    if len(placed) != count:
        fail(f"{path}: COMPONENTS states {count} and lists {len(placed)}")
    return placed


def read_units(path):
    for line in open(path):
        found = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
        if found:
            return int(found.group(1))
        if line.startswith("COMPONENTS"):
            break
    fail(f"{path}: no UNITS DISTANCE MICRONS line")


def routed_names(path):
    # Instance names in the name map of a SPEF, which is read only up to its first net.
    names = set()
    in_map = False
    try:
        with open(path) as spef:
            for line in spef:
                if line.startswith("*NAME_MAP"):
                    in_map = True
                elif in_map and line.startswith("*"):
                    words = line.split()
                    if len(words) == 2 and words[0][1:].isdigit():
                        names.add(words[1].replace("\\", ""))
                    elif words and words[0] in ("*PORTS", "*D_NET", "*POWER_NETS", "*GROUND_NETS"):
                        break
                    elif words:
                        fail(f"{path}: unreadable name map line '{line.strip()}'")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not in_map:
        fail(f"{path} has no *NAME_MAP section")
    return names


def read_chains(path):
    # A chain lists its flops in shift order. A lockup latch between two flops stands on a line of its own, marked
    # 'lockup', and counts in the elements but not in the flops.
    chains = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip():
            continue
        header = re.fullmatch(r"chain (scan_in\[\d+\]) (scan_out\[\d+\]) (\w+) (\d+)", line)
        member = re.fullmatch(r"  (\S+) (-?[\d.]+) (-?[\d.]+)( lockup)?", line)
        if header:
            chains.append({"in": header.group(1), "out": header.group(2), "clock": header.group(3),
                           "length": int(header.group(4)), "flops": [], "elements": []})
        elif member and chains:
            name = member.group(1).replace("\\", "")
            chains[-1]["elements"].append((name, "lockup" if member.group(4) else "flop"))
            if not member.group(4):
                chains[-1]["flops"].append(name)
        else:
            fail(f"{path}:{number}: unreadable line '{line}'")
    if not chains:
        fail(f"{path} lists no chains")
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            fail(f"{path}: chain from {chain['in']} states {chain['length']} flops and lists {len(chain['flops'])}")
    return chains


# CONNECTIVITY
class Design:
    def __init__(self, masters, ports, instances):
        self.masters = masters
        self.ports = ports
        self.instances = instances
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, instance in instances.items():
            directions = masters[instance["master"]]["pins"]
            for pin, net in instance["pins"].items():
                if directions[pin] == "output":
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif directions[pin] == "input":
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.masters[self.instances[name]["master"]]

    def is_macro(self, name):
        return self.master(name)["block"]

    def is_sequential(self, name):
        return bool(self.master(name)["clocks"]) or self.is_macro(name)

    def inputs(self, name):
        directions = self.master(name)["pins"]
        return [(pin, net) for pin, net in self.instances[name]["pins"].items() if directions[pin] == "input"]

    def output_nets(self, name):
        directions = self.master(name)["pins"]
        return [net for pin, net in self.instances[name]["pins"].items() if directions[pin] == "output"]

    def clock_pin(self, name, pin):
        if self.is_macro(name):
            return pin in SRAM_CLOCK_PINS
        return pin in self.master(name)["clocks"]

    def clock_of(self, name, cache):
        # Walks back from a register's clock pin through buffers, inverters and clock gates to a clock port.
        pins = [pin for pin, _ in self.inputs(name) if self.clock_pin(name, pin)]
        if not pins:
            fail(f"register {name} has no clock pin")
        net = self.instances[name]["pins"][pins[0]]
        seen = []
        while True:
            if net in cache:
                clock = cache[net]
                break
            seen.append(net)
            if net not in self.driver:
                fail(f"clock net {net} of {name} has no driver")
            cell, pin = self.driver[net]
            if cell == "port":
                if pin not in CLOCK_PORTS:
                    fail(f"clock of {name} comes from port {pin}")
                clock = pin
                break
            inputs = self.inputs(cell)
            clocks = [net for pin, net in inputs if self.clock_pin(cell, pin)]
            if clocks:
                net = clocks[0]
            elif len(inputs) == 1:
                net = inputs[0][1]
            else:
                fail(f"clock of {name} passes {cell} ({self.instances[cell]['master']}), neither buffer nor gate")
            if len(seen) > 200:
                fail(f"clock of {name} runs through more than 200 cells")
        for net in seen:
            cache[net] = clock
        return clock


# HOLD BUFFERS AND CHAINS
def hold_trees(design):
    hold = {name for name in design.instances if HOLD_NAME.match(name)}
    if not hold:
        fail("no instance named hold<N> in the netlist")
    for name in hold:
        if len(design.inputs(name)) != 1 or len(design.output_nets(name)) != 1:
            fail(f"{name} ({design.instances[name]['master']}) is not a one-input buffer")

    # Each tree starts on the net of a cell that is no hold buffer and takes every hold buffer below it.
    buffers = {}
    trees = []
    for name in sorted(hold, key=lambda text: int(text[4:])):
        source = design.inputs(name)[0][1]
        driver = design.driver.get(source)
        if driver is None:
            fail(f"input net {source} of {name} has no driver")
        if driver[0] in hold:
            continue
        tree = {"root": source, "driver": driver, "buffers": [], "loads": []}
        stack = [(name, 1)]
        while stack:
            buffer, depth = stack.pop()
            buffers[buffer] = {"tree": len(trees), "depth": depth, "loads": [], "children": []}
            tree["buffers"].append(buffer)
            for cell, pin in design.loads[design.output_nets(buffer)[0]]:
                if cell in hold:
                    stack.append((cell, depth + 1))
                    buffers[buffer]["children"].append(cell)
                else:
                    buffers[buffer]["loads"].append((cell, pin))
                    tree["loads"].append((buffer, depth, cell, pin))
        trees.append(tree)
    if len(buffers) != len(hold):
        fail(f"{len(hold) - len(buffers)} hold buffers lie on no tree (a loop of buffers)")
    return buffers, trees


def scan_predecessors(design, chains):
    # For each chain flop, the element (flop, lockup latch or scan_in port) before it.
    before = {}
    for chain in chains:
        previous = ("port", chain["in"])
        for name, kind in chain["elements"]:
            if name not in design.instances:
                fail(f"chain {kind} {name} is not in the netlist")
            if kind == "flop":
                before[name] = previous
            previous = (name, "QN" if kind == "flop" else "Q")
    return before


def scan_census(design, chains):
    # Every link of every chain: from the port or element before to a flop's SI, or from the last element to the
    # scan output. A flop-to-flop link is on one leaf when both clock pins are on one net. A link carries hold
    # buffers when the net at its end is driven by a hold buffer.
    def clock_net(cell):
        pins = [net for pin, net in design.instances[cell]["pins"].items() if design.clock_pin(cell, pin)]
        if len(pins) != 1:
            fail(f"chain element {cell} has {len(pins)} clock pins")
        return pins[0]

    def buffered(net):
        driver = design.driver.get(net)
        if driver is None:
            fail(f"scan net {net} has no driver")
        return driver[0] != "port" and bool(HOLD_NAME.match(driver[0]))

    census = collections.Counter()
    for chain in chains:
        previous = ("port", chain["in"])
        for name, kind in chain["elements"] + [(chain["out"], "out")]:
            if kind == "out":
                net = chain["out"]
            else:
                net = design.instances[name]["pins"].get("SI" if kind == "flop" else "D")
                if net is None:
                    fail(f"chain {kind} {name} has no scan input net")
            is_buffered = buffered(net)
            if previous[0] == "port" or kind == "out":
                kind_of_link = "port"
            elif kind == "lockup" or previous[1] == "Q":
                kind_of_link = "lockup"
            elif clock_net(previous[0]) == clock_net(name):
                kind_of_link = "same_leaf"
            else:
                kind_of_link = "other_leaf"
            census[kind_of_link] += 1
            census[kind_of_link + "_buffered"] += is_buffered
            if kind != "out":
                previous = (name, "QN" if kind == "flop" else "Q")
    return census


def endpoint_class(design, end, end_clock, start, start_clock, through_chain_link):
    end_cell, end_pin = end
    start_cell, start_pin = start
    if through_chain_link:
        return "scan_link"
    if end_cell == "port":
        return "port_out"
    if design.is_macro(end_cell):
        return "sram_in"
    if start_cell == "port":
        return "port_in"
    if design.is_macro(start_cell):
        return "sram_out"
    if start_clock == "fft_clk" and end_clock == "core_clk" and FIFO_ENTRY.match(start_cell):
        return "fifo"
    if start_clock is not None and start_clock == end_clock:
        return end_clock
    return "other"


# TIMED PATHS
def read_paths(path, expected):
    paths = collections.defaultdict(list)
    seen = set()
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        if len(fields) == 2 and fields[1] == "none":
            seen.add(fields[0])
            continue
        if len(fields) != 9 or fields[1] != "path":
            fail(f"{path}:{number}: unreadable line '{line[:100]}'")
        try:
            slack, delay, count = float(fields[6]), float(fields[7]), int(fields[8])
        except ValueError:
            fail(f"{path}:{number}: unreadable figures in '{line[:100]}'")
        seen.add(fields[0])
        paths[fields[0].split("/")[0]].append({
            "start": fields[2], "start_clock": fields[3], "end": fields[4], "end_clock": fields[5],
            "slack": slack, "delay": delay, "count": count})
    missing = expected - seen
    if missing:
        fail(f"{path} has no line for {len(missing)} buffer outputs, such as {sorted(missing)[0]}")
    return paths


def split_pin(name):
    if "/" not in name:
        return "port", name
    instance, pin = name.rsplit("/", 1)
    return instance, pin


def path_class(design, before, path):
    end_cell, end_pin = split_pin(path["end"])
    start_cell, start_pin = split_pin(path["start"])
    if end_pin == "SI" and end_cell in before:
        if before[end_cell][0] == start_cell and start_cell != "port":
            return "scan_link"
        if before[end_cell] == ("port", start_pin) and start_cell == "port":
            return "port_in"
    if end_cell == "port":
        return "port_out"
    if end_cell not in design.instances:
        fail(f"endpoint {path['end']} is not in the netlist")
    if design.is_macro(end_cell):
        return "sram_in"
    if start_cell == "port":
        return "port_in"
    if start_cell not in design.instances:
        fail(f"startpoint {path['start']} is not in the netlist")
    if design.is_macro(start_cell):
        return "sram_out"
    start_clock, end_clock = path["start_clock"], path["end_clock"]
    if start_clock == "fft_clk" and end_clock == "core_clk" and FIFO_ENTRY.match(start_cell):
        return "fifo"
    if start_clock == end_clock and start_clock in CLOCK_PORTS:
        return start_clock
    return "other"


def kept_buffers(buffers, parent, paths_below, margin):
    # Buffers that a repair to this margin would keep, if each buffer on a path gives the path's mean buffer delay
    # and the wires stay as they are. The buffers nearest the tree's root are kept first.
    kept = set()
    for name, paths in paths_below.items():
        for path in paths:
            if path["count"] == 0:
                continue
            need = margin - (path["slack"] - path["delay"])
            if need <= 0:
                continue
            chain = []
            buffer = name
            while buffer is not None:
                chain.append(buffer)
                buffer = parent.get(buffer)
            chain.reverse()
            count = min(len(chain), math.ceil(need / (path["delay"] / path["count"])))
            kept.update(chain[:count])
    return kept


# COMMANDS
def load(arguments):
    masters = read_lef(arguments.lef)
    ports, instances = read_netlist(arguments.netlist, masters)
    placed = read_def_components(arguments.defn)
    chains = read_chains(arguments.chains)
    design = Design(masters, ports, instances)

    # Netlist and layout must hold the same hold buffers on the same masters.
    for name, instance in instances.items():
        if HOLD_NAME.match(name):
            if name not in placed or placed[name][0] != instance["master"] or not placed[name][1]:
                fail(f"{name} is not placed as {instance['master']} in {arguments.defn}")
    hold_in_def = sum(1 for name in placed if HOLD_NAME.match(name))
    buffers, trees = hold_trees(design)
    if hold_in_def != len(buffers):
        fail(f"{arguments.defn} holds {hold_in_def} hold buffers and the netlist {len(buffers)}")
    return design, placed, chains, buffers, trees


def structure(arguments):
    design, placed, chains, buffers, trees = load(arguments)
    with open(arguments.pins, "w") as out:
        for name in sorted(buffers, key=lambda text: int(text[4:])):
            if buffers[name]["loads"]:
                out.write(f"{name}/Y\n")
    print(f"hold-buffers: {len(buffers)} hold buffers in {len(trees)} trees")


def distribution(values):
    return f"{min(values):.1f} / {statistics.median(values):.1f} / {max(values):.1f}" if values else "-"


def report(arguments):
    design, placed, chains, buffers, trees = load(arguments)
    units = read_units(arguments.defn)
    routed = routed_names(arguments.routed_spef)
    before = scan_predecessors(design, chains)
    expected = {f"{name}/Y" for name, record in buffers.items() if record["loads"]}
    paths = read_paths(arguments.paths, expected)
    area = {name: master["size"][0] * master["size"][1] for name, master in design.masters.items()}
    parent = {child: name for name, record in buffers.items() for child in record["children"]}

    for name, found in paths.items():
        for path in found:
            path["class"] = path_class(design, before, path)

    # BUFFER CLASSES
    # A buffer is counted once, in the class of the worst hold path through it. It is marked mixed when other
    # paths through it end in another class.
    def below(name):
        stack = [name]
        while stack:
            buffer = stack.pop()
            yield buffer
            stack.extend(buffers[buffer]["children"])

    rows = {}
    for name, record in buffers.items():
        through = [path for buffer in below(name) for path in paths.get(buffer, [])]
        master = design.instances[name]["master"]
        row = {"buffer": name, "master": master, "area": area[master], "tree": record["tree"],
               "depth": record["depth"], "stage": "route" if name in routed else "repair"}
        if through:
            worst = min(through, key=lambda path: path["slack"])
            row.update(cls=worst["class"], mixed=len({path["class"] for path in through}) > 1,
                       start=worst["start"], end=worst["end"], slack=worst["slack"], delay=worst["delay"],
                       endpoints=len({path["end"] for path in through}))
        else:
            row.update(cls="untimed", mixed=False, start="", end="", slack=None, delay=None, endpoints=0)
        rows[name] = row

    kept = {margin: kept_buffers(buffers, parent, paths, margin) for margin in (5, 15)}
    classes = [key for key, _ in CLASSES] + ["untimed"]
    titles = dict(CLASSES, untimed="no hold path in the functional mode")
    total = len(rows)
    total_area = sum(row["area"] for row in rows.values())

    print(f"hold-buffers: {total} hold buffers (instances hold<N>), {total_area:.2f} um2, in {len(trees)} trees")
    masters = collections.Counter(row["master"] for row in rows.values())
    print("hold-buffers: masters " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    other = collections.Counter(instance["master"] for name, instance in design.instances.items()
                                if HOLD_MASTER.match(instance["master"]) and not HOLD_NAME.match(name))
    other_names = collections.Counter(re.sub(r"\d+$", "", name) for name, instance in design.instances.items()
                                      if HOLD_MASTER.match(instance["master"]) and not HOLD_NAME.match(name))
    print(f"hold-buffers: HB cells not named hold<N>: {sum(other.values())} "
          f"({', '.join(f'{prefix}* {count}' for prefix, count in sorted(other_names.items()))})")
    print(f"hold-buffers: placed before routing {sum(row['stage'] == 'route' for row in rows.values())}, "
          f"added on extracted wires {sum(row['stage'] == 'repair' for row in rows.values())}")

    print()
    print(f"{'class':10s} {'buffers':>7s} {'area um2':>9s} {'share':>6s} {'trees':>6s} {'d1':>5s} {'d2':>5s} "
          f"{'d3':>5s} {'d4+':>4s} {'mixed':>5s} {'repair':>6s} {'keep5':>6s} {'keep15':>6s}")
    for key in classes:
        members = [row for row in rows.values() if row["cls"] == key]
        roots = [tree for tree in trees if rows[tree["buffers"][0]]["cls"] == key]
        depths = collections.Counter(min(4, max(buffers[name]["depth"] for name in tree["buffers"])) for tree in roots)
        print(f"{key:10s} {len(members):7d} {sum(row['area'] for row in members):9.2f} "
              f"{100 * len(members) / total:5.1f}% {len(roots):6d} {depths[1]:5d} {depths[2]:5d} {depths[3]:5d} "
              f"{depths[4]:4d} {sum(row['mixed'] for row in members):5d} "
              f"{sum(row['stage'] == 'repair' for row in members):6d} "
              f"{sum(row['buffer'] in kept[5] for row in members):6d} {sum(row['buffer'] in kept[15] for row in members):6d}")
    print(f"{'all':10s} {total:7d} {total_area:9.2f} {100.0:5.1f}% {len(trees):6d}"
          f"{'':35s}{len(kept[5]):6d} {len(kept[15]):6d}")

    # EXAMPLES
    # The worst tree of a class is the one whose worst path had the least slack without its buffers, the typical
    # one is the median of the class by that figure.
    print()
    for key in classes:
        roots = [rows[tree["buffers"][0]] for tree in trees if rows[tree["buffers"][0]]["cls"] == key]
        timed = sorted((row for row in roots if row["slack"] is not None), key=lambda row: row["slack"] - row["delay"])
        if not timed:
            continue
        for label, row in (("worst", timed[0]), ("typical", timed[len(timed) // 2])):
            tree = trees[row["tree"]]
            depth = max(buffers[name]["depth"] for name in tree["buffers"])
            print(f"{key} {label}: {row['start']} -> {row['end']}, {len(tree['buffers'])} buffers, depth {depth}, "
                  f"chain {row['delay']:.1f} ps, slack {row['slack']:.1f} ps, without the chain "
                  f"{row['slack'] - row['delay']:.1f} ps")
        needs = [row["slack"] - row["delay"] for row in timed]
        print(f"{key} slack without the chain, min / median / max: {distribution(needs)} ps; "
              f"chain delay {distribution([row['delay'] for row in timed])} ps; "
              f"slack {distribution([row['slack'] for row in timed])} ps")

    # SCAN LINKS
    # Launch and capture flops on one clock net share a leaf buffer.
    links = [path for found in paths.values() for path in found if path["class"] == "scan_link"]
    same_leaf = 0
    distances = []
    for path in links:
        start, _ = split_pin(path["start"])
        end, _ = split_pin(path["end"])
        clock_net = lambda cell: next(net for pin, net in design.instances[cell]["pins"].items()
                                      if design.clock_pin(cell, pin))
        same_leaf += clock_net(start) == clock_net(end)
        (x1, y1), (x2, y2) = placed[start][2], placed[end][2]
        distances.append((abs(x1 - x2) + abs(y1 - y2)) / units)
    census = scan_census(design, chains)
    total_links = sum(census[kind] for kind in ("port", "lockup", "same_leaf", "other_leaf"))
    print()
    print(f"scan census: {total_links} links in all: {census['same_leaf']} join two flops on one leaf net "
          f"({census['same_leaf_buffered']} of them buffered), {census['other_leaf']} join flops on two leaf nets "
          f"({census['other_leaf_buffered']} buffered), {census['lockup']} enter or leave a lockup latch "
          f"({census['lockup_buffered']} buffered), {census['port']} start or end at a port "
          f"({census['port_buffered']} buffered)")
    print(f"scan links: {len(links)} buffered links, {same_leaf} with both flops on one leaf net; "
          f"distance min / median / max {distribution(distances)} um")
    print(f"scan links: {sum(distance > 20 for distance in distances)} over 20 um apart")
    other_ends = collections.Counter(split_pin(path["end"])[1] for found in paths.values() for path in found
                                     if path["class"] == "other")
    print(f"other: endpoint pins {dict(other_ends)}")
    enables = sum(1 for row in rows.values() if row["end"].endswith("/ENA"))
    print(f"clock gate enables: {enables} buffers whose worst path ends on an ENA pin")

    with open(arguments.csv, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=["buffer", "master", "area", "tree", "depth", "stage", "cls", "mixed",
                                                 "start", "end", "slack", "delay", "endpoints"])
        writer.writeheader()
        for name in sorted(rows, key=lambda text: int(text[4:])):
            writer.writerow(rows[name])


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for command in ("structure", "report"):
        sub = commands.add_parser(command)
        sub.add_argument("--lef", nargs="+", required=True)
        sub.add_argument("--netlist", required=True)
        sub.add_argument("--def", dest="defn", required=True)
        sub.add_argument("--chains", required=True)
        if command == "structure":
            sub.add_argument("--pins", required=True)
        else:
            sub.add_argument("--routed-spef", required=True)
            sub.add_argument("--paths", required=True)
            sub.add_argument("--csv", required=True)
    arguments = parser.parse_args()
    if arguments.command == "structure":
        structure(arguments)
    else:
        report(arguments)


if __name__ == "__main__":
    main()
