set flow_dir [file normalize [file join [file dirname [file normalize [info script]]] .. flow]]
foreach variable {BUILD_DIR SDC_FUNC SDC_SHIFT SLACKS_OUT} {
  if {![info exists ::env($variable)]} {
    puts "flow_slacks: FAIL $variable is not set"
    exit 1
  }
}
set db_file $::env(BUILD_DIR)/final.odb
set spef_file [expr {[info exists ::env(SLACKS_SPEF)] ? $::env(SLACKS_SPEF) : "$::env(BUILD_DIR)/final.spef"}]
set inputs [list $db_file $::env(SDC_FUNC) $::env(SDC_SHIFT)]
if {![info exists ::env(SLACKS_EXTRACT)]} { lappend inputs $spef_file }
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    puts "flow_slacks: FAIL $file is missing or empty"
    exit 1
  }
}

source $flow_dir/settings.tcl
set load_db $db_file
set load_corners 1
set ::clock_tree_built 1
source $flow_dir/load.tcl
source $flow_dir/report.tcl

# PARASITICS
if {[info exists ::env(SLACKS_EXTRACT)]} {
  if {[info exists ::env(SLACKS_CUTS)]} {
    foreach {name ohms} $::env(SLACKS_CUTS) {
      set layer [[ord::get_db_tech] findLayer $name]
      if {$layer eq "NULL"} { puts "flow_slacks: FAIL no layer $name"; exit 1 }
      $layer setResistance $ohms
    }
  }
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} { puts "flow_slacks: cut [$layer getName] [$layer getResistance] ohm" }
  }
  read_extracted $::env(SLACKS_EXTRACT)
} else {
  foreach scene [get_scenes] {
    read_spef -corner [get_full_name $scene] $spef_file
  }
  # The port budgets follow the clock tree's latency on the read wires, as in the flow's own reports (read_extracted).
  read_mode_constraints
}
report_parasitic_annotation

# SLACKS
# A scene of the shift mode is named shift_<corner>; the others are the functional mode's (flow/load.tcl).
set slow_scene [lindex $timing_corners 0]
set fast_scene [lindex $timing_corners 2]
set out [open $::env(SLACKS_OUT) w]
foreach {mode side scene} [list func max $slow_scene func min $fast_scene \
                             shift max shift_$slow_scene shift min shift_$fast_scene] {
  set worst [dict create]
  set count 0
  foreach end [find_timing_paths -scenes [get_scenes $scene] -path_delay $side -group_path_count 100000000 \
                 -endpoint_path_count 1] {
    incr count
    set pin [get_full_name [$end pin]]
    set slack [$end slack]
    if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
      dict set worst $pin [list $slack [$end check_role] [get_full_name [get_property $end startpoint]]]
    }
  }
  dict for {pin value} $worst {
    lassign $value slack role start
    puts $out [join [list $mode $scene $side $role [format %.6f [expr {$slack * 1e9}]] $pin $start] \t]
  }
  puts "flow_slacks: $mode $scene $side [dict size $worst] endpoints from $count path ends"
}
close $out

# PATHS THROUGH CHOSEN PINS
if {[info exists ::env(SLACKS_PINS)]} {
  set report [regsub {\.tsv$} $::env(SLACKS_OUT) {}].paths.rpt
  file delete $report
  foreach name [split [string trim [read [open $::env(SLACKS_PINS)]]] \n] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]] }
    if {$pin eq ""} { puts "flow_slacks: no pin $name"; continue }
    foreach {side scene} [list min $fast_scene max $slow_scene] {
      report_checks -scenes [get_scenes $scene] -path_delay $side -through $pin \
        -format full_clock_expanded -fields {slew cap fanout} -digits 4 >> $report
    }
  }
}
puts "flow_slacks: done"
