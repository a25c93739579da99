import argparse
import sys

import netlist as nl

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--liberty", required=True, nargs="+")
parser.add_argument("--out", required=True)
parser.add_argument("--keep-used", action="store_true",
                    help="keep the spare cells that drive logic, as the metal-only revision connects them")
arguments = parser.parse_args()

cells = nl.read_liberty(arguments.liberty)
design = nl.Netlist(arguments.netlist, cells)
spares = {name for name in design.instances if name.startswith(nl.SPARE_PREFIX)}
if not spares:
    sys.exit(f"drop_spares: FAIL {arguments.netlist} holds no spare cell")


# A spare cell may drive only other spare cells and scan inputs, which scan_en held low cuts off, directly or
# through the buffers and inverters of a chain link.
def reaches_scan_only(net, seen):
    if net in seen:
        return True
    seen.add(net)
    for load, load_pin in design.loads.get(net, []):
        if load in spares or load_pin == "SI":
            continue
        master, pins = design.instances[load]
        cell = cells[master]
        if len(cell.inputs) != 1 or not master.startswith(("BUF", "HB", "INV")):
            return False
        if not all(reaches_scan_only(pins[pin], seen) for pin in cell.outputs if pin in pins):
            return False
    return True


# USED SPARES
# A used spare can feed another, so the used ones are taken out until none is left to find.
used = set()
while True:
    found = set()
    for name in sorted(spares):
        master, pins = design.instances[name]
        for pin, net in pins.items():
            if pin not in cells[master].outputs:
                continue
            if net in design.outputs and not arguments.keep_used:
                sys.exit(f"drop_spares: FAIL spare {name} drives the port {net}")
            if net in design.outputs or not reaches_scan_only(net, set()):
                if not arguments.keep_used:
                    sys.exit(f"drop_spares: FAIL spare {name} drives {net}, which reaches more than scan inputs")
                found.add(name)
    if not found:
        break
    used |= found
    spares -= found
if arguments.keep_used:
    print(f"drop_spares: {len(used)} used spare cells kept")

text = open(arguments.netlist).read()
kept = []
position = 0
dropped = 0
for match in nl.INSTANCE_RE.finditer(text):
    if nl.plain(match.group(2)) in spares:
        kept.append(text[position:match.start()])
        position = match.end()
        dropped += 1
kept.append(text[position:])

# The scan inputs that the dropped flops fed are tied low, since the proof compares every net that something reads.
tied = sorted({net for name in spares for pin, net in design.instances[name][1].items()
               if pin in cells[design.instances[name][0]].outputs
               and any(load not in spares for load, load_pin in design.loads.get(net, []))})
tail = kept[-1]
end = tail.rindex("endmodule")
kept[-1] = tail[:end] + "".join(f"  assign {net} = 1'b0;\n" for net in tied) + tail[end:]
if dropped != len(spares):
    sys.exit(f"drop_spares: FAIL found {dropped} of {len(spares)} spare cells in the text")
open(arguments.out, "w").write("".join(kept))
print(f"drop_spares: {dropped} spare cells left out of {arguments.netlist}, each driving only spare cells or scan "
      f"inputs, and {len(tied)} of their nets tied low")
