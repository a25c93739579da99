#!/bin/sh
# Writes two inputs that the floorplan check must refuse, from a good placed DEF and the flow settings.
set -e
placed_def=$1
settings=$2
out=$3
mkdir -p "$out"

# One bank of a facing pair turned from MY (FN) to R0 (N), so its pins face away from its channel.
awk '!done && /u_grid_bank\.u_ram fakeram_256x64/ && / FN ;/ { sub(/ FN ;/, " N ;"); done = 1 } { print }' \
    "$placed_def" > "$out/turned_bank.def"
if cmp -s "$placed_def" "$out/turned_bank.def"; then
    echo "no MY bank found in $placed_def" >&2
    exit 1
fi

# Signal routing allowed up to M9, where the supply mesh runs.
sed 's/^set signal_layers {M2 M7}$/set signal_layers {M2 M9}/' "$settings" > "$out/settings_m9.tcl"
if cmp -s "$settings" "$out/settings_m9.tcl"; then
    echo "no signal layer setting found in $settings" >&2
    exit 1
fi

# The die of the earlier outline, 1.586:1, with the same core.
awk '/^DIEAREA/ && !done { $0 = "DIEAREA ( 0 0 ) ( 284256 179280 ) ;"; done = 1 } { print }' \
    "$placed_def" > "$out/old_die.def"
if cmp -s "$placed_def" "$out/old_die.def"; then
    echo "no die area found in $placed_def" >&2
    exit 1
fi

# Eight more rows along the north core edge, so the core grows one 2.16 um step and the design falls under 52%.
python3 - "$placed_def" "$out/tall_core.def" <<'PYTHON'
import re
import sys

lines = open(sys.argv[1]).read().splitlines(keepends=True)
rows = [(index, line) for index, line in enumerate(lines) if line.startswith("ROW ")]
if not rows:
    sys.exit("no rows found")
def row_y(line):
    return int(line.split()[4])
top = max(row_y(line) for _, line in rows)
pitch = top - max(row_y(line) for _, line in rows if row_y(line) < top)
top_rows = [line for _, line in rows if row_y(line) == top]
extra = []
for step in range(1, 9):
    for line in top_rows:
        fields = line.split()
        fields[1] = f"{fields[1]}_extra_{step}"
        fields[4] = str(top + step * pitch)
        fields[5] = {"N": "FS", "FS": "N"}[fields[5]] if step % 2 else fields[5]
        extra.append(" ".join(fields) + "\n")
last = rows[-1][0]
with open(sys.argv[2], "w") as handle:
    handle.writelines(lines[:last + 1] + extra + lines[last + 1:])
PYTHON

# One chain link moved behind a single functional inverter, so the next flop shifts in the inverse.
python3 - "$placed_def" "$out/inverted_link.def" <<'PYTHON'
import re
import sys

lines = open(sys.argv[1]).read().splitlines(keepends=True)
inverters = set(re.findall(r"^\s*- (\S+) INV\S+ ", "".join(lines), re.M))
link = None
for index, line in enumerate(lines):
    if not line.lstrip().startswith("- ") or " QN )" not in line:
        continue
    pins = re.findall(r"\( (\S+) (\S+) \)", line)
    scan_in = [pin for pin in pins if pin[1] == "SI"]
    inverter = [pin for pin in pins if pin[0] in inverters and pin[1] == "A"]
    if scan_in and inverter:
        link = (index, scan_in[0], inverter[0][0])
        break
if link is None:
    sys.exit("no chain link beside a functional inverter")
index, (flop, pin), inverter = link
lines[index] = lines[index].replace(f" ( {flop} {pin} )", "")
for other, line in enumerate(lines):
    if line.lstrip().startswith("- ") and f"( {inverter} Y )" in line:
        lines[other] = line.replace(f"( {inverter} Y )", f"( {inverter} Y ) ( {flop} {pin} )")
        break
else:
    sys.exit("no output net of the inverter")
open(sys.argv[2], "w").writelines(lines)
PYTHON
