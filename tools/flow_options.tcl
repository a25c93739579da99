# Options of laypnr's repair_timing that the flow's hold repairs add (flow/settings.tcl, FLOW_TOOL_OPTIONS).
#
# Every hold repair of the base buffers only the ends that miss its margin (-hold_missed_only). Without it, the
# calls on estimated wires (clock tree stage and global routes, 5 ps) also padded ends that already met the margin,
# and which ends got the padding depended on the scan chain order: that was the rise of the functional hold buffers
# from release 1.0 to 1.1 (runs/hold_by_order.rst). The repair on extracted wires did the same at 17 ps.
# Run hold-missed (runs/hold_missed.rst): 2,307 hold buffers against 5,559 without the option and 4,590 with it on
# estimated wires alone; sign-off hold at FF +16.7 ps.
set hold_options_estimated {-hold_missed_only}
set hold_options_extracted {-hold_missed_only}
