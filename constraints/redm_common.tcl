# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fft_clk -period $fft_period [get_ports fft_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks fft_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fft_clk}]

# Once the tree is built the latencies are measured, and the port budgets below count from them.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM models have a typical view only, so their delays carry twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# TEST MODE
# scan_en and scan_mode name the mode: both low in func, both high in shift.
set_case_analysis $test_value [get_ports {scan_en scan_mode}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fft_outside [at_mean_arrival fft_clk]

proc set_budget {way outside budget ports} {
    set_${way}_delay {*}$outside -max $budget $ports
    set_${way}_delay {*}$outside -min 0 $ports
}

# FFT INTERFACE
set_budget input $fft_outside $fft_input_budget [get_ports {fft_valid fft_first fft_carrier* fft_slot* fft_symbol* fft_data*}]
set_budget input $fft_outside $other_input_budget [get_ports fft_rst_n]

# CONFIGURATION AND STATUS
set_budget input $core_outside $cfg_budget [get_ports {cfg_valid cfg_first cfg_last cfg_data*}]
set_budget output $core_outside $cfg_budget [get_ports cfg_ready]
set_budget output $core_outside $status_budget [get_ports status_*]

# PDCCH LANES
set_budget input $core_outside $pdcch_budget [get_ports pdcch_ready*]
set_budget output $core_outside $pdcch_budget [get_ports {pdcch_valid* pdcch_first* pdcch_last* pdcch_cand* pdcch_occ* pdcch_data*}]

# PDSCH
set_budget input $core_outside $pdsch_budget [get_ports pdsch_ready]
set_budget output $core_outside $pdsch_budget [get_ports {pdsch_valid pdsch_first pdsch_dmrs pdsch_carrier* pdsch_symbol* pdsch_data*}]

# RESET AND TEST
set_budget input $core_outside $other_input_budget [get_ports {core_rst_n scan_en scan_mode}]

# SCAN PORTS
# A chain never mixes clocks, so each scan port is timed on the clock of the registers that it reaches. Before
# the chains are stitched the ports reach nothing and stay on core_clk.
proc scan_clock {port fft_registers} {
    if {[get_property $port direction] eq "input"} {
        set cells [get_fanout -from $port -flat -only_cells]
    } else {
        set cells [get_fanin -to $port -flat -only_cells]
    }
    foreach cell $cells {
        if {[get_full_name $cell] in $fft_registers} {
            return fft_clk
        }
    }
    return core_clk
}

set fft_registers [lmap cell [all_registers -clock fft_clk -cells] {get_full_name $cell}]
set outside [dict create core_clk $core_outside fft_clk $fft_outside]
foreach port [get_ports scan_in*] {
    set_budget input [dict get $outside [scan_clock $port $fft_registers]] $other_input_budget $port
}
foreach port [get_ports scan_out*] {
    set_budget output [dict get $outside [scan_clock $port $fft_registers]] $other_output_budget $port
}

# CROSSINGS
set crossing_bound $core_period
set reset_bound [expr {$other_input_budget + $core_period}]
set sync_inputs [get_pins -hierarchical *meta_q*/D]
set reset_ports [get_ports {core_rst_n fft_rst_n}]

# A Gray pointer bit must reach the first synchronizer stage within one core_clk period, so that the pointer is
# never seen more than one count apart. Hold has no meaning between the two asynchronous clocks.
set_max_delay $crossing_bound -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs

# Each reset port enters both clock domains through a reset synchronizer, and the input budget counts in the
# path, so the bound is one core_clk period beyond it. The release is synchronized, so hold is not checked.
set_max_delay $reset_bound -ignore_clock_latency -from $reset_ports -to $sync_inputs
set_false_path -hold -from $reset_ports -to $sync_inputs

# FIFO words are read through the core-side mux only after the write pointer has passed its synchronizer, so
# they take the same bound as the pointers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fft_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fft_clk] -to [get_clocks core_clk]
