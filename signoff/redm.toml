include = ["signoff/redm.limits.toml", "signoff/bumps.toml"]
design = "design.json"

# Build folders, moved with -D synth=... -D pnr=... for a layout built elsewhere
[vars]
synth = "build/synth"
pnr = "build/pnr"

[files]
synth = "$synth/redm.v"
def = "$pnr/final.def"
gds = "$pnr/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/redm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/redm_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched in the layout"
