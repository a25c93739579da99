set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
set load_db $::env(BUILD_DIR)/3_repair.odb
set load_corners 1
set ::clock_tree_built 1
source $flow_dir/load.tcl
source $flow_dir/report.tcl

# FILLERS
filler_placement $filler_masters
global_connect
check_placement -verbose

# FINAL VIEWS
# The DEF is written before extraction, which drops the router's patches.
write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def
write_verilog $::env(BUILD_DIR)/final.v

# FINAL TIMING
read_extracted $::env(BUILD_DIR)/final.spef
write_stage_report eco_final
