set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set load_db $::env(BUILD_DIR)/5_route.odb
set load_corners 1
set ::clock_tree_built 1
source $flow_dir/load.tcl
source $flow_dir/report.tcl

# EXTRACTED TIMING
# Repair on global routes leaves a few slews and hold paths short once the wires are extracted, so the last
# repair runs on extracted parasitics and only the nets it touches are routed again.
read_extracted $::env(BUILD_DIR)/5_repair_start.spef
write_stage_report 5_extracted

# REPAIR ON EXTRACTED WIRES
global_route -start_incremental
repair_design_rules -slew_margin $final_slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $final_hold_margin
repair_design_rules -slew_margin $final_slew_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/5_repair_congestion.rpt

# ECO ROUTE
detailed_route -output_drc $::env(BUILD_DIR)/5_repair_drc.rpt -verbose 1
puts "repair: [detailed_route_num_drvs] violations after detailed routing"
set antennas [check_antennas -report_file $::env(BUILD_DIR)/5_repair_antenna.rpt]
puts "repair: $antennas antenna violations"
global_connect

write_db $::env(BUILD_DIR)/5_repair.odb

# REPAIRED TIMING
read_extracted $::env(BUILD_DIR)/5_repair.spef
write_stage_report 5_repair
