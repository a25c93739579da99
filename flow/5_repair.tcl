set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set load_db $::env(BUILD_DIR)/5_route.odb
set load_corners 1
set ::clock_tree_built 1
source $flow_dir/load.tcl
source $flow_dir/report.tcl

# EXTRACTED TIMING
# Repair on global routes leaves a few slews and hold paths short once the wires are extracted. The last repair
# runs on extracted parasitics, routes again only the nets it touches, and repeats on the new wires while hold at
# the fast corner is short of its margin, since the wires that it estimates for its own new buffers read up to
# 5 ps shorter once routed.
read_extracted $::env(BUILD_DIR)/5_repair_start.spef
write_stage_report 5_extracted

set hold_scenes {}
foreach scene [get_scenes] {
  if {[string match *fast [get_full_name $scene]]} { lappend hold_scenes $scene }
}
proc fast_hold_wns {} {
  global hold_scenes
  set worst {}
  foreach scene $hold_scenes {
    set slack [lindex [path_summary $scene min] 0]
    if {$worst eq {} || $slack < $worst} { set worst $slack }
  }
  return $worst
}

for {set round 1} {$round <= $final_repair_rounds} {incr round} {
  if {$round > 1} {
    read_extracted $::env(BUILD_DIR)/5_repair_round$round.spef
  }
  set hold [fast_hold_wns]
  puts [format "repair: round %d starts at hold wns %.1f against a margin of %.1f" $round $hold $final_hold_margin]
  if {$round > 1 && $hold >= $final_hold_margin - $final_hold_tolerance} { break }

  # REPAIR ON EXTRACTED WIRES
  global_route -start_incremental
  repair_design_rules -slew_margin $final_slew_margin
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $final_hold_margin {*}$hold_options_extracted
  repair_design_rules -slew_margin $final_slew_margin
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/5_repair_congestion.rpt

  # ECO ROUTE
  detailed_route -output_drc $::env(BUILD_DIR)/5_repair_drc.rpt -verbose 1
  puts "repair: round $round, [detailed_route_num_drvs] violations after detailed routing"
  set antennas [check_antennas -report_file $::env(BUILD_DIR)/5_repair_antenna.rpt]
  if {$antennas > 0} {
    repair_antennas
    detailed_route -output_drc $::env(BUILD_DIR)/5_repair_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $::env(BUILD_DIR)/5_repair_antenna.rpt]
  }
  puts "repair: round $round, $antennas antenna violations"
}
global_connect

write_db $::env(BUILD_DIR)/5_repair.odb

# REPAIRED TIMING
read_extracted $::env(BUILD_DIR)/5_repair.spef
write_stage_report 5_repair
