set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set load_db $::env(BUILD_DIR)/2_globalplace.odb
source $flow_dir/load.tcl
read_sdc $::env(SDC_FUNC)

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design_rules
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $::env(BUILD_DIR)/3_place.odb
write_def $::env(BUILD_DIR)/placed.def
write_verilog $::env(BUILD_DIR)/placed.v

# PLACED TIMING
estimate_parasitics -placement
set report [open $::env(BUILD_DIR)/3_place_timing.rpt w]
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  set paths [find_timing_paths -path_group $name -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $paths { set tns [expr {$tns + [get_property $path slack]}] }
  set worst [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
  set inner [find_timing_paths -path_group $name -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -sort_by_slack -group_path_count 1]
  set inner_wns [expr {[llength $inner] ? [get_property [lindex $inner 0] slack] : "none"}]
  puts $report [format "clock %s wns %s tns %.1f failing %d, register to register wns %s" \
    $name $wns $tns [llength $paths] $inner_wns]
}

set arbiter_pins {}
foreach inst [$block getInsts] {
  if {[string match u_bank_arbiter.* [string map {\\ {}} [$inst getName]]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { lappend arbiter_pins [$iterm getName] }
    }
  }
}
close $report

set report_file $::env(BUILD_DIR)/3_place_timing.rpt
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded >> $report_file
report_checks -path_delay max -through [get_pins $arbiter_pins] -format full_clock_expanded >> $report_file
report_design_area >> $report_file
