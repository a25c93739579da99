proc plain_name {object} { string map {\\ {}} [$object getName] }

# EXTRACTED PARASITICS
# The router's own extraction reads about 9% more capacitance than the sign-off's extractor, which left hold at
# SRAM inputs up to 10 ps short at sign-off. The layout is written as DEF and extracted in OpenROAD with the same
# rules (flow/extract.tcl). The platform's rules describe one process corner, so the same file is read into every
# scene of both modes; read_spef -corner reaches only the scene that it names. The constraints are read again
# afterwards, because the port budgets follow the clock latency that the wires give.
proc read_extracted {spef} {
  write_def $spef.def
  exec env FLOW_SETTINGS=$::flow_dir/settings.tcl EXTRACT_DEF=$spef.def EXTRACT_SPEF=$spef \
    openroad -no_splash -no_init -threads $::env(THREADS) -exit $::flow_dir/extract.tcl > $spef.log 2>@1
  file delete $spef.def
  foreach scene [get_scenes] {
    read_spef -corner [get_full_name $scene] $spef
  }
  read_mode_constraints
}

# SLACK OF ONE SCENE
proc path_summary {scene delay {group {}}} {
  set options [list -scenes $scene -path_delay $delay -sort_by_slack]
  if {$group ne {}} { lappend options -path_group $group }
  set worst [find_timing_paths {*}$options -group_path_count 1]
  if {![llength $worst]} { return [list none 0.0 0] }
  set failing [find_timing_paths {*}$options -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $failing { set tns [expr {$tns + [get_property $path slack]}] }
  list [get_property [lindex $worst 0] slack] $tns [llength $failing]
}

# ARBITER LOOP
# The loop runs from the engine and writer registers through the arbiter's logic back into registers.
proc loop_paths {scene count} {
  global block arbiter_loop_from arbiter_loop_through
  set from {}
  set through {}
  foreach inst [$block getInsts] {
    set name [plain_name $inst]
    foreach pattern $arbiter_loop_through {
      if {[string match $pattern $name]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} { lappend through "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
      }
    }
    if {[$inst findITerm CLK] eq "NULL"} { continue }
    foreach pattern $arbiter_loop_from {
      if {[string match $pattern $name]} { lappend from "[$inst getName]/CLK"; break }
    }
  }
  find_timing_paths -scenes $scene -path_delay max -from [get_pins $from] -through [get_pins $through] \
    -sort_by_slack -group_path_count $count
}

# STAGE REPORT
# One line a scene for the log, then the worst paths, the loop and the clocks into the stage's report file.
proc write_stage_report {stage} {
  global arbiter_loop_reserve
  set file $::env(BUILD_DIR)/${stage}_timing.rpt
  set report [open $file w]
  foreach scene [get_scenes] {
    set name [get_full_name $scene]
    lassign [path_summary $scene max core_clk] core_wns core_tns core_failing
    lassign [path_summary $scene max] setup_wns setup_tns setup_failing
    lassign [path_summary $scene min] hold_wns hold_tns hold_failing
    set line [format "%s: scene %-10s core_clk setup wns %8.1f tns %10.1f (%d), all setup wns %8.1f (%d), hold wns %7.1f tns %9.1f (%d)" \
      $stage $name $core_wns $core_tns $core_failing $setup_wns $setup_failing $hold_wns $hold_tns $hold_failing]
    puts $line
    puts $report $line
  }
  set loop [loop_paths [lindex [get_scenes] 0] 1]
  if {[llength $loop]} {
    set slack [get_property [lindex $loop 0] slack]
    set line [format "%s: arbiter loop worst slack %.1f ps against a %d ps reserve (%s)" $stage $slack \
      $arbiter_loop_reserve [expr {$slack >= $arbiter_loop_reserve ? "kept" : "short"}]]
    puts $line
    puts $report $line
  }
  set line [format "%s: %d slew and %d capacitance violations" $stage {*}[design_rule_violations]]
  puts $line
  puts $report $line
  close $report

  report_clock_skew >> $file
  report_clock_latency >> $file
  foreach scene [get_scenes] {
    report_checks -scenes $scene -path_delay max -group_path_count 3 -format full_clock_expanded >> $file
    report_checks -scenes $scene -path_delay min -group_path_count 3 -format full_clock_expanded >> $file
  }
  if {[llength $loop]} {
    report_checks -scenes [lindex [get_scenes] 0] -path_delay max -from [get_property [lindex $loop 0] startpoint] \
      -to [get_property [lindex $loop 0] endpoint] -format full_clock_expanded >> $file
  }
  report_design_area >> $file
}
