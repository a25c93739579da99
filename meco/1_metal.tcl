set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
set load_db $::env(START_DIR)/final.odb
set load_corners 1
set ::clock_tree_built 1
source $flow_dir/load.tcl
source $flow_dir/report.tcl

# START LAYOUT
# Every cell's master, place and orientation, fill included, so that the stage can show that only wires changed
proc layout_state {} {
  global block
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $state
}
set start_state [layout_state]

# CONNECTIONS
set channel [open $::env(METAL_PATCH)]
set lines [split [string trim [read $channel]] \n]
close $channel

foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

set insts [dict create]
foreach inst [$block getInsts] { dict set insts [plain_name $inst] $inst }
set nets [dict create]
foreach net [$block getNets] { dict set nets [plain_name $net] $net }

set touched [dict create]
set untouchable {}
set new_pins {}
set created 0
set moved 0
foreach line $lines {
  set words [split $line " "]
  switch [lindex $words 0] {
    net {
      if {[dict exists $nets [lindex $words 1]]} { error "net [lindex $words 1] exists already" }
      dict set nets [lindex $words 1] [odb::dbNet_create $block [lindex $words 1]]
      incr created
    }
    pin {
      lassign $words kind inst_name pin_name net_name
      if {![dict exists $insts $inst_name]} { error "the patch names instance $inst_name, which the layout lacks" }
      set inst [dict get $insts $inst_name]
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL"} { error "$inst_name has no pin $pin_name" }
      if {![dict exists $nets $net_name]} { error "the patch names net $net_name, which the layout lacks" }
      set net [dict get $nets $net_name]
      lappend new_pins [list $inst $pin_name]
      set old [$iterm getNet]
      # Spare cells and their tie nets are untouchable for the repairs, so the change lifts that for its own
      # connections and sets it again afterwards.
      foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
          $object setDoNotTouch 0
          lappend untouchable $object
        }
      }
      if {$old ne "NULL"} {
        dict set touched [$old getId] $old
        $iterm disconnect
      }
      $iterm connect $net
      dict set touched [$net getId] $net
      incr moved
    }
    default { error "unread patch line '$line'" }
  }
}
puts "meco: $created nets created, $moved pins connected anew"

# Each touched net loses its wires, and one pin is taken off and put back so that the router counts it as changed.
set rerouted {}
dict for {id net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne {}} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
  }
  lappend rerouted [plain_name $net]
}
set channel [open $::env(BUILD_DIR)/rerouted_nets.txt w]
puts $channel [join [lsort $rerouted] \n]
close $channel
foreach object [lsort -unique $untouchable] { $object setDoNotTouch 1 }
puts "meco: [llength $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/1_metal_congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $::env(BUILD_DIR)/1_metal_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "meco: $violations violations after detailed routing"
set antennas [check_antennas -report_file $::env(BUILD_DIR)/1_metal_antenna.rpt]
puts "meco: $antennas antenna violations"

# METAL ONLY
# A diode or any other cell added, moved or changed would need a base layer, so it stops the stage.
set end_state [layout_state]
if {[dict size $end_state] != [dict size $start_state]} {
  error "the layout holds [dict size $end_state] cells against [dict size $start_state] at the start"
}
dict for {name state} $start_state {
  if {![dict exists $end_state $name]} { error "cell $name is gone" }
  if {[dict get $end_state $name] ne $state} { error "cell $name changed from {$state} to {[dict get $end_state $name]}" }
}
puts "meco: all [dict size $end_state] cells keep their masters, places and orientations"

# REGISTER NAMES
# Each used spare flop takes the name of the register that it stands for, so that the equivalence checks pair it.
# A name is no layout, and the places and masters stay.
set channel [open $::env(SPARE_REGISTERS)]
set renamed 0
foreach line [split [string trim [read $channel]] \n] {
  lassign $line spare register
  if {![dict exists $insts $spare]} { error "spare flop $spare is not in the layout" }
  if {![[dict get $insts $spare] rename [string map {[ \\[ ] \\]} $register]]} { error "$spare could not take the name $register" }
  incr renamed
}
close $channel
puts "meco: $renamed used spare flops named after their registers"

write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def
write_verilog $::env(BUILD_DIR)/final.v

# FINAL TIMING
read_extracted $::env(BUILD_DIR)/final.spef
write_stage_report meco_final

# NEW PATHS
# Setup at SS and hold at FF through every net that the change created
set report $::env(BUILD_DIR)/meco_paths.rpt
set file [open $report w]
foreach scene [get_scenes] {
  foreach delay {max min} {
    set worst {}
    foreach entry $new_pins {
      set pin "[[lindex $entry 0] getName]/[lindex $entry 1]"
      set paths [find_timing_paths -scenes $scene -path_delay $delay -through [get_pins $pin] -group_path_count 1]
      if {![llength $paths]} { continue }
      set slack [get_property [lindex $paths 0] slack]
      if {$worst eq {} || $slack < [lindex $worst 0]} { set worst [list $slack $pin] }
    }
    puts $file [format "meco: scene %s %s worst slack through the changed pins %s" [get_full_name $scene] $delay $worst]
  }
}
close $file
puts [exec cat $report]

# DESIGN RULES
unset_case_analysis [get_ports {scan_en scan_mode}]
report_check_types -max_slew -max_capacitance -violators > $::env(BUILD_DIR)/meco_design_rules.rpt
read_mode_constraints
