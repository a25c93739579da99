# CLOCKS
set core_period 10000
set fft_period 10000
set test_value 1

# PORT BUDGETS
set fft_input_budget 3000
set cfg_budget 3000
set status_budget 3000
set pdcch_budget 3000
set pdsch_budget 3000
set other_input_budget 3000
set other_output_budget 3000

source [file join [file dirname [info script]] redm_common.tcl]
