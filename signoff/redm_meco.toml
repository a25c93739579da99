include = ["signoff/redm.limits.toml", "signoff/bumps.toml", "signoff/redm_meco.frozen.toml"]
name = "redm_meco"
design = "build/meco/src/design.json"

# Build folders of the metal-only revision and of the guarded layout that it starts from, moved with -D
[vars]
synth = "build/meco/synth"
pnr = "build/meco/pnr"
start_pnr = "build/eco/pnr"

[files]
synth = "$synth/redm.v"
def = "$pnr/final.def"
gds = "$pnr/final.gds"

# METAL ONLY
# Against the guarded revision's final layout: every cell, fill included, keeps its master and place, and the
# tree, ports, pins and outline are unchanged (signoff/redm_meco.frozen.toml). Only spare cells change their
# connections.
# CELLS CHANGED
# None is moved or resized. The 8 used spare flops take their registers' names, and a renamed cell counts once as
# removed and once as added.
[[goal]]
figure = "cells_moved_or_resized"
value = "cells_moved + cells_resized"
max = 0

[[goal]]
figure = "cells_added_or_removed"
value = "cells_added + cells_removed"
max = 16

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

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_fft_fifo.rd_gray_q", "u_fft_fifo.wr_gray_q"]
reason = "Gray-coded FIFO pointers, each brought into the other clock's domain by a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["fft_rst_n"]
to = ["u_rst_fft.u_sync.meta_q"]
reason = "the FFT-side reset input, synchronized in each domain before use"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_rst_core.u_sync.meta_q", "u_rst_core_fft.u_sync.meta_q"]
reason = "the core reset input, synchronized in each domain before use"

[[crossing]]
scheme = "qualified"
from = ["u_fft_fifo.g_entry[*].entry_q"]
to = ["u_re_classifier.in_entry_q"]
reason = "FIFO words, read only once the synchronized write pointer shows them written and held until the read pointer has passed them"

# BOUND CHECKS
# The revision's bench with checks bound below the design: the clock gates at rest and the grid writer's input rules
[[extra_bench]]
top = "redm_tb"
files = ["build/meco/src/tb/redm_tb.sv", "build/meco/src/tb/redm_checks.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload", "+test=lanes +seed=1", "+test=overlap", "+test=credit", "+test=big_coreset",
            "+test=pdsch_stall", "+test=reset_fft", "+test=reset_core", "+test=reset_both", "+test=slots",
            "+test=config", "+test=guard"]
