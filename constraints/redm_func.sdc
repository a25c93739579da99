# CLOCKS
set core_period 1017.25
set fft_period 2034.5
set test_value 0

# PORT BUDGETS
set fft_input_budget 900
set cfg_budget 460
set status_budget 460
set pdcch_budget 410
set pdsch_budget 510
set other_input_budget 900
set other_output_budget 510

source [file join [file dirname [info script]] redm_common.tcl]

