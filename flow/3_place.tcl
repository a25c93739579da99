set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set load_db $::env(BUILD_DIR)/2_globalplace.odb
source $flow_dir/load.tcl
read_sdc $::env(SDC_FUNC)

# SPARE CELLS
# Each cluster is laid out in a row at its planned site and legalized with the rest. Spare cells and their tie nets
# are untouchable from here on, but for the flops, whose clock tree is still to be built. A spare flop's scan input
# is tied low until the chains are stitched on the tree.
source $::env(BUILD_DIR)/spare_plan.tcl
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_cells {}
set spare_count 0
foreach cluster $spare_clusters {
  lassign $cluster name kind x y gate
  set clock [[[$block findInst $gate] findITerm GCLK] getNet]
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie_master] ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_low]
  [$tie findITerm L] connect $tie_net
  set mix [expr {$kind eq "dense" ? $spare_dense_mix : $spare_mix}]
  set site_x [expr {round($x * $dbu)}]
  set site_y [expr {round($y * $dbu)}]
  set cells [list $tie]
  foreach {master_name count} $mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spare master $master_name is not in the libraries" }
    set short [string tolower [lindex [split $master_name _] 0]]
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [odb::dbInst_create $block $master ${name}_${short}_$index]
    }
  }
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} { continue }
      switch [[$iterm getMTerm] getName] {
        CLK { $iterm connect $clock }
        SE { $iterm connect $scan_enable }
        SI { $iterm connect $tie_net }
        default { $iterm connect $tie_net }
      }
    }
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus PLACED
    incr site_x [[$inst getMaster] getWidth]
    if {[$inst findITerm SI] eq "NULL"} { $inst setDoNotTouch 1 }
    lappend spare_cells $inst
  }
  $tie_net setDoNotTouch 1
}
puts "place: [llength $spare_cells] spare cells in [llength $spare_clusters] clusters"

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design_rules
detailed_placement
optimize_mirroring
foreach inst $spare_cells { $inst setPlacementStatus FIRM }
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
