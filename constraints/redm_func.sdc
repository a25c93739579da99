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


# SCAN INPUTS
# scan_en is held low in this mode, so no scan flop samples its SI pin and the paths from scan_in carry no function.
# Case analysis does not turn off the SI arc of the ASAP7 scan flop, so setup from these ports is waived here. Moving
# the chain heads beside the pins would not be enough, since the 900 ps budget leaves under 50 ps for the port's wire.
# Hold is still checked, and the shift mode times these paths in full.
set_false_path -setup -from [get_ports scan_in*]
