set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
set load_db $::env(BUILD_DIR)/1_patch.odb
set load_corners 1
set ::clock_tree_built 1
source $flow_dir/load.tcl
source $flow_dir/report.tcl

# INCREMENTAL GLOBAL ROUTE
# Each touched net loses its wires, and one pin is taken off and put back so that the router counts it as changed.
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

set channel [open $::env(BUILD_DIR)/1_patch_nets.txt]
set names [split [string trim [read $channel]] \n]
close $channel
set rerouted 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne {}} {
    $iterm disconnect
    $iterm connect $net
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"

global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/2_route_congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $::env(BUILD_DIR)/2_route_drc.rpt -verbose 1
puts "eco: [detailed_route_num_drvs] violations after detailed routing"

set antennas [check_antennas -report_file $::env(BUILD_DIR)/2_route_antenna.rpt]
if {$antennas > 0} {
  repair_antennas
  detailed_route -output_drc $::env(BUILD_DIR)/2_route_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $::env(BUILD_DIR)/2_route_antenna.rpt]
}
puts "eco: $antennas antenna violations"
global_connect

write_db $::env(BUILD_DIR)/2_route.odb

# ROUTED TIMING
read_extracted $::env(BUILD_DIR)/2_route.spef
write_stage_report 2_route
