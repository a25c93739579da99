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
