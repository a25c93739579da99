# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {L R SL}
set slow_corner SS
set macro_masters {fakeram_256x64 fakeregfile_128x64}
set site_name asap7sc7p5t

# FLOORPLAN
# Utilization counts standard cells, taps and macros over the core, measured after the scan swap.
set core_utilization 0.52
set core_aspect 1.6
set die_aspect 1.6
# North and south margins; the west and east ones widen until the die is 1.6:1 as well. The margins of
# 1.08 um keep the die of the RTL freeze (286.848 x 179.280 um) around the core that the later RTL needs.
set core_margin 1.08
# M4 pins of the macros sit on a 0.288 um pitch, so macro origins go on the die's 2.16 um grid, a common multiple of the row
# height and the M4 pitch.
set macro_grid 2.16
set tap_master TAPCELL_ASAP7_75t_R
# Taps 25 um apart keep every cell inside the kit's 30 um rule.
set tap_distance 25

# MACROS
set bank_master fakeram_256x64
set rob_master fakeregfile_128x64
set macro_halo 2.16
# Each macro pin turns onto a vertical track in its channel. M3, M5 and M7 give 64 tracks per um, of which half are counted free of supply straps and cell pins.
set channel_tracks_per_um 32
# Hold repair puts about five buffers on each macro input.
set hold_buffers_per_input 5
set hold_buffer_master BUFx2_ASAP7_75t_R
set channel_density 0.6
set rob_step_limit 8.64
# Least distance from a reorder buffer's west edge to the core M5 strap west of it, and to the next one east of it
set rob_strap_clearance {2.16 0.6}
set east_strip 5.4

# PINS
set pin_layers_hor {M4 M6}
set pin_layers_ver {M5 M7}
set clock_pin_span 4.0
set pin_sides {
  north {core_clk core_rst_n scan_en scan_mode scan_in* scan_out* cfg_* status_*}
  west  {fft_clk fft_rst_n fft_*}
  east  {pdcch_* pdsch_*}
}

# SUPPLY GRID
set supply_pin_layer M9
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set macro_m5_width 0.12
set macro_m5_pitch 2.7
set mesh_width 1.6
set mesh_pitch 10.8
set mesh_offset 2.0
# Cut pitches keep the stacked vias within the V6 and V8 spacing rules.
set cut_pitch_m6_m7 0.078
# M7 straps under each M9 strap carry the mesh down to M6. Landing M8 on M5 directly left via stacks whose M6 and M7
# pads broke the deck's M6 maximum width and V7 enclosure rules.
set m7_width 0.544
set cut_pitch_m8_m9 0.114
# The platform gives M8 and M9 no resistance; these are the extraction rules' values.
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# ROUTING
# M1 carries cell pins and rails only.
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_layers {M8 M9}

# PLACEMENT
set place_density 0.60
# The arbiter and gather engines stay sparse so the late change can add gates beside them.
set sparse_patterns {u_bank_arbiter.* g_engine\[*\].u_gather_engine.*}
set sparse_padding 2

# SPARE CELLS
# Clusters on a regular grid, with denser ones beside the configuration decoder and just outside the arbiter's
# region, which the guarded revision fills. The plan (flow/spare_plan.py) moves a cluster off macros, off that region
# and out of the most congested bins of a wire estimate of global placement. Inputs are tied low by a tie cell of the
# cluster and outputs stay open. Spare flops are scan flops on the leaves of the nearest root clock gate that is off
# at idle, and join the chains, so that a used one needs no restitch.
set spare_prefix spare_
set spare_pitch 24.0
set spare_bin 5.4
set spare_congested_share 0.15
# A cluster's bin and its eight neighbours must hold at least this share of the median count of cells.
set spare_least_share 0.5
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_mix {
  INVx1_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1 HB1xp67_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2
  AOI21x1_ASAP7_75t_R 2 OAI21x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 1
}
# The dense clusters hold the flag mask of the metal-only revision between them: 24 AOI21, 14 NAND2, 13 inverters,
# 9 OAI21, 8 NOR2 and 8 flops as the patch maps onto the spare types.
set spare_dense_mix {
  INVx1_ASAP7_75t_R 4 BUFx2_ASAP7_75t_R 1 HB1xp67_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 4 NOR2x1_ASAP7_75t_R 3
  AOI21x1_ASAP7_75t_R 6 OAI21x1_ASAP7_75t_R 3 AO22x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 3
}
# Unit, cluster count and the root gate that clocks their flops
set spare_dense {u_cfg_decoder.* 4 u_cg_cfg.u_icg}
# Region and cluster count
set spare_edge {u_bank_arbiter.* 2}
set spare_gate_exclude {u_cg_gather.u_icg}

# SCAN
# Instance patterns here and in the flow match names with their escapes removed.
set scan_chain_count 16
set scan_swap_from {DFFHQNx(\d)_ASAP7_75t_(\w+)}
set scan_swap_to {SDFHx\1_ASAP7_75t_\2}
set scan_clock_ports {core_clk fft_clk}
set sync_first_stage {*.meta_q*}
set scan_bin_height 10.8
# The chains are stitched again on the built clock tree (flow/scan_order.tcl). The links that a root gate's enable
# flop launches get hold buffers, not lockup latches. Trial runs (runs/scan_order.rst) found no latch that served:
# one on the enable flop's ungated clock runs in idle, and one on the capture flop's leaf is already open at SS when
# the enable flop's bit arrives, so it borrows time, the timer reads a setup slack of zero at it and the repair
# works on that. An enable flop at a chain's end drives a scan output and fails the sign-off's port skew.
set scan_lockup_after_enable 0
set scan_lockup_master DHLx1_ASAP7_75t_R
# Repair may size a lockup latch; the checks know them by this pattern, and the design has no other latch.
set scan_lockup_pattern DHL*
# The guarded revision adds ten count flops on u_cg_gather's leaves, each ahead of a flop of that tree in a chain
# with room. Every core_clk chain is full at the even split but for one place, so that tree is cut over all chains.
set scan_spread_gates {u_cg_gather.u_icg}

# TIMING CORNERS
# Stages from the clock tree on repair and report at both corners.
set timing_corners {slow SS fast FF}

# CLOCK TREE
# The platform estimates clock wire at the signal layers' 51 ohm/um, while the trunks run on M5 at 19.
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_max_skew 30
set clock_max_sink_slew 60
set root_gate_patterns {u_cg_*.u_icg u_cg_*.en_q*}
set root_gate_rows 3
set sram_clock_pins {clk wclk rclk}
set sram_clock_buffer BUFx12f_ASAP7_75t_L

# TIMING REPAIR
set setup_margin 10
set hold_margin 5
set final_slew_margin 10
# Hold is repaired on extracted wires with room for the late change's reroutes beside the arbiter. With the
# sign-off's extractor in the flow, single endpoints still read up to 6.2 ps less hold at sign-off than in the flow
# (runs/flow_vs_signoff.rst), so the margin is the 10 ps target plus that, rounded up.
set final_hold_margin 17
# The last repair runs again on the routed wires while hold at the fast corner stays more than the tolerance short
# of its margin.
set final_repair_rounds 4
set final_hold_tolerance 1
# Extra options of the hold repairs on estimated wires (clock tree stage, global routes) and on extracted wires. They
# are empty here; the tool notes in tools/ may set them (FLOW_TOOL_OPTIONS). The repairs on estimated wires are
# meant to buffer only the ends that miss their margin and to leave the padding to the repair on extracted wires
# (runs/hold_by_order.rst).
set hold_options_estimated {}
set hold_options_extracted {}
if {[info exists ::env(FLOW_TOOL_OPTIONS)] && $::env(FLOW_TOOL_OPTIONS) ne ""} {
  source $::env(FLOW_TOOL_OPTIONS)
}
set port_buffer_master BUFx2_ASAP7_75t_R
set arbiter_loop_reserve 100
set arbiter_loop_from {g_engine\[*\].u_gather_engine.* u_grid_writer.*}
set arbiter_loop_through {u_bank_arbiter.*}

# GLOBAL ROUTE
# A first route with no adjustment used 15% of the tracks without overflow, 23% on M4 and M6. M2 and M3 are held
# back most because the cells' pins are reached through them.
set layer_adjustments {M2 0.5 M3 0.3 M4-M7 0.15}

# DETAILED ROUTE
set rcx_rules $platform_dir/rcx_patterns.rules

# FINISH
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
