import argparse
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_def(path):
    components = {}
    wiring = {}
    section = None
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                match = re.match(r"-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", stripped)
                if match:
                    name, master, x, y, orientation = match.groups()
                    components[name] = (master, int(x), int(y), orientation)
            elif section == "nets":
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    text = []
                if current is not None:
                    text.append(stripped)
                    if stripped.endswith(";"):
                        body = " ".join(text)
                        wires = body.split("+ ROUTED", 1)
                        wiring[current] = (body.split("+")[0], wires[1] if len(wires) > 1 else "")
                        current = None
    return components, wiring


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    arguments = parser.parse_args()
    base_cells, base_nets = read_def(arguments.base)
    eco_cells, eco_nets = read_def(arguments.eco)

    def logic(cells):
        return {name: value for name, value in cells.items() if not FILL.match(value[0])}

    base_logic = logic(base_cells)
    eco_logic = logic(eco_cells)
    added = sorted(set(eco_logic) - set(base_logic))
    removed = sorted(set(base_logic) - set(eco_logic))
    kept = set(base_logic) & set(eco_logic)
    moved = sorted(name for name in kept if base_logic[name][1:] != eco_logic[name][1:])
    resized = sorted(name for name in kept if base_logic[name][0] != eco_logic[name][0])
    changed = moved + [name for name in resized if name not in moved]
    rerouted = sorted(name for name in set(base_nets) & set(eco_nets) if base_nets[name] != eco_nets[name])
    new_nets = set(eco_nets) - set(base_nets)
    print(f"cells added {len(added)}")
    print(f"cells removed {len(removed)}")
    print(f"cells moved {len(moved)}")
    print(f"cells resized {len(resized)}")
    print(f"cells moved or resized {len(changed)}")
    print(f"nets rerouted {len(rerouted)}, new {len(new_nets)}, removed {len(set(base_nets) - set(eco_nets))}")
    for name in moved:
        print(f"  moved {name}")
    for name in resized:
        print(f"  resized {name} {base_logic[name][0]} -> {eco_logic[name][0]}")
    for name in removed:
        print(f"  removed {name} {base_logic[name][0]}")
    sys.exit(0)


main()
