import argparse
import sys

import netlist as nl

WIDTH = 65536
SEED = 7
CONSTANTS = {"scan_en": 0}

parser = argparse.ArgumentParser()
parser.add_argument("--reference", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--liberty", required=True, nargs="+")
parser.add_argument("--report", required=True)
parser.add_argument("--rename", help="layout instance and reference register, one pair a line")
arguments = parser.parse_args()
sys.setrecursionlimit(200000)

cells = nl.read_liberty(arguments.liberty)
reference = nl.Netlist(arguments.reference, cells)
layout = nl.Netlist(arguments.netlist, cells)
if arguments.rename:
    # A used spare flop takes the name of the register that it stands for.
    for line in open(arguments.rename):
        if not line.strip():
            continue
        old_name, new_name = line.split()
        if old_name not in layout.instances:
            raise SystemExit(f"{arguments.rename}: {old_name} is not in {arguments.netlist}")
        layout.instances[new_name] = layout.instances.pop(old_name)
    layout.driver = {}
    layout.loads = {}
    for name, (master, pins) in layout.instances.items():
        for pin, net in pins.items():
            if pin in cells[master].outputs or pin.split("[")[0] in cells[master].outputs:
                layout.driver[net] = (name, pin)
            else:
                layout.loads.setdefault(net, []).append((name, pin))
reference_sim = nl.Simulation(reference, cells, WIDTH, SEED, CONSTANTS)
layout_sim = nl.Simulation(layout, cells, WIDTH, SEED, CONSTANTS)

failures = nl.compare(reference, reference_sim, layout, layout_sim, cells)
extra = sorted(set(layout.registers(cells)) - set(reference.registers(cells)))
failures += [f"register {name} is not in the reference" for name in extra]

with open(arguments.report, "w") as report:
    lines = [f"check: {len(failures)} endpoints of {arguments.netlist} differ from {arguments.reference} "
             f"over {WIDTH} random patterns ({len(reference.registers(cells))} registers compared)"]
    lines += [f"  differs: {failure}" for failure in failures]
    report.write("\n".join(lines) + "\n")
print("\n".join(lines[:41]))
sys.exit(1 if failures else 0)
