set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set load_db $::env(BUILD_DIR)/4_cts.odb
set load_corners 1
set ::clock_tree_built 1
source $flow_dir/load.tcl
source $flow_dir/report.tcl

# GLOBAL ROUTE
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $::env(BUILD_DIR)/5_route_congestion.rpt
estimate_parasitics -global_routing
foreach scene [get_scenes] {
  puts [format "route: global route, scene %s setup wns %.1f, hold wns %.1f" [get_full_name $scene] \
    [lindex [path_summary $scene max] 0] [lindex [path_summary $scene min] 0]]
}

# REPAIR ON GLOBAL ROUTES
repair_design_rules
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_options_estimated

# Hold repair reaches far loads with weak delay cells. One of them, driving a bank pair's shared write data, gave
# 322 ps of slew on the extracted wires against the 320 ps limit, so slews are repaired once more with room to spare.
repair_design_rules -slew_margin $final_slew_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file $::env(BUILD_DIR)/5_route_congestion.rpt
estimate_parasitics -global_routing
write_stage_report 5_global_route

# DETAILED ROUTE
detailed_route -output_drc $::env(BUILD_DIR)/5_route_drc.rpt -verbose 1
puts "route: [detailed_route_num_drvs] violations after detailed routing"

# ANTENNAS
set antennas [check_antennas -report_file $::env(BUILD_DIR)/5_route_antenna.rpt]
if {$antennas > 0} {
  repair_antennas
  detailed_route -output_drc $::env(BUILD_DIR)/5_route_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $::env(BUILD_DIR)/5_route_antenna.rpt]
}
puts "route: $antennas antenna violations"
global_connect

# Extraction drops the router's patches, so the database is written first.
write_db $::env(BUILD_DIR)/5_route.odb

# ROUTED TIMING
read_extracted $::env(BUILD_DIR)/5_route.spef
write_stage_report 5_route
