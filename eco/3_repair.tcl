set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
set load_db $::env(BUILD_DIR)/2_route.odb
set load_corners 1
set ::clock_tree_built 1
source $flow_dir/load.tcl
source $flow_dir/report.tcl

# The patch's side nets come from the new netlist's own decode and lengthen the grant paths, so the repair aims
# 40 ps above the flow's setup margin and runs again on the new routes while that gains.
set eco_setup_margin 50
set eco_setup_aim 35
set eco_repair_rounds 3

foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
# The patch's cells and registers, by the names that its lines give them
set patch_cells [dict create]
set channel [open $::env(PATCH_FILE)]
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] in {cell register}} { dict set patch_cells [lindex $line 1] 1 }
}
close $channel
if {[dict size $patch_cells] == 0} { error "the patch file names no cell" }

# GIVING BACK
# Repair changes more base cells than its aim needs. Each base cell whose master differs from the base's is given
# its own master again where setup at SS and hold at FF stay at their floors and no slew or capacitance limit is
# newly broken; otherwise the change is kept. Within a round this runs before legalization and routing, so any
# master no wider than the cell's present one may go back; after the last routing only threshold swaps, which
# share one layout, so that the wires stay.
set slow_scene [lindex [get_scenes] 0]
set hold_scenes [lrange [get_scenes] 1 end]
proc hold_wns {} {
  global hold_scenes
  set worst {}
  foreach scene $hold_scenes {
    set slack [lindex [path_summary $scene min] 0]
    if {$worst eq {} || $slack < $worst} { set worst $slack }
  }
  return $worst
}
proc rule_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}
proc give_back {setup_floor hold_floor thresholds_only} {
  global block db masters patch_cells slow_scene
  set given_back 0
  set kept 0
  set rule_floor [rule_violations]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict exists $patch_cells [plain_name $inst]]} { continue }
    set original [dict get $masters $name]
    set current [[$inst getMaster] getName]
    if {$original eq $current} { continue }
    if {$thresholds_only &&
        [regsub {_ASAP7_75t_\w+$} $original {}] ne [regsub {_ASAP7_75t_\w+$} $current {}]} { continue }
    # A master wider than the cell's place holds now could overlap a neighbour that took the room.
    if {[[$db findMaster $original] getWidth] > [[$inst getMaster] getWidth]} { continue }
    $inst swapMaster [$db findMaster $original]
    if {[lindex [path_summary $slow_scene max] 0] >= $setup_floor && [hold_wns] >= $hold_floor &&
        [rule_violations] <= $rule_floor} {
      incr given_back
    } else {
      $inst swapMaster [$db findMaster $current]
      incr kept
    }
  }
  list $given_back $kept
}

# A base cell with its own master again that stands away from its base place goes back there where nothing else
# stands, so that it no longer counts as moved. The goal counts moved and resized cells apart, so a widened cell
# that legalization moved counts twice.
proc place_back {} {
  global block masters places patch_cells put_back
  set put_back [dict create]
  set restored 0
  set away 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict exists $patch_cells [plain_name $inst]]} { continue }
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} { continue }
    lassign [dict get $places $name] base_x base_y orient
    lassign [$inst getLocation] x y
    if {$x == $base_x && $y == $base_y} { continue }
    incr away
    set right [expr {$base_x + [[$inst getMaster] getWidth]}]
    set top [expr {$base_y + [[$inst getMaster] getHeight]}]
    set free 1
    foreach other [$block getInsts] {
      if {$other eq $inst} { continue }
      set box [$other getBBox]
      if {[$box xMin] < $right && [$box xMax] > $base_x && [$box yMin] < $top && [$box yMax] > $base_y} {
        set free 0
        break
      }
    }
    if {$free} {
      $inst setLocation $base_x $base_y
      $inst setOrient $orient
      dict set put_back $name 1
      incr restored
    }
  }
  list $restored $away
}

for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
  # ROUTED PARASITICS
  read_extracted $::env(BUILD_DIR)/3_repair_round$round.spef
  set before [lindex [path_summary [lindex [get_scenes] 0] max] 0]
  set hold_before [hold_wns]
  puts [format "eco: round %d starts at setup wns %.1f, hold wns %.1f" $round $before $hold_before]
  if {$round > 1 && $before >= $eco_setup_margin - 20 && $hold_before >= $final_hold_margin - $final_hold_tolerance} {
    break
  }

  # REPAIR
  set names [dict create]
  foreach inst [$block getInsts] { dict set names [$inst getName] [[$inst getMaster] getName] }
  global_route -start_incremental
  repair_design -slew_margin $final_slew_margin
  # The patch's own cells and new buffers first, with every base cell marked untouchable. What that leaves short
  # then changes base cells, which the goal of at most 200 cells moved or resized counts.
  set untouchable {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict exists $patch_cells [plain_name $inst]] || [$inst isDoNotTouch]} { continue }
    $inst setDoNotTouch 1
    lappend untouchable $inst
  }
  repair_timing -setup -setup_margin $eco_setup_margin
  puts [format "eco: round %d, patch cells alone reach setup wns %.1f" $round \
    [lindex [path_summary [lindex [get_scenes] 0] max] 0]]
  foreach inst $untouchable { $inst setDoNotTouch 0 }
  repair_timing -setup -setup_margin $eco_setup_margin
  # Only the ends that miss the margin are buffered (flow/settings.tcl, hold options on extracted wires): the base's
  # ends stand at its margin, and a repair that also padded ends meeting it added 2,070 buffers to the change.
  repair_timing -hold -hold_margin $final_hold_margin {*}$hold_options_extracted
  set setup_floor [expr {min($eco_setup_margin, [lindex [path_summary $slow_scene max] 0])}]
  set hold_floor [expr {min($final_hold_margin, [hold_wns])}]
  lassign [give_back $setup_floor $hold_floor 0] given_back kept
  puts [format "eco: round %d, %d base cells given back their masters, %d changes kept, setup floor %.1f, hold floor %.1f" \
    $round $given_back $kept $setup_floor $hold_floor]
  lassign [place_back] restored away
  puts "eco: round $round, $restored of $away base cells with their own masters put back in their base places"
  # Cells given back or put back may leave a net short of the slew margin.
  repair_design -slew_margin $final_slew_margin

  # LEGAL PLACES
  # Cells that kept their width this round are locked, threshold swaps too, so only new and widened cells move,
  # and those put back in their base places, which the legalizer may still shift if padding wants it.
  set statuses {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $names $name] || [dict exists $put_back $name]} { continue }
    if {[[$db findMaster [dict get $names $name]] getWidth] != [[$inst getMaster] getWidth]} { continue }
    lappend statuses [list $inst [$inst getPlacementStatus]]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  foreach entry $statuses {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement -verbose

  # ROUTE
  global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/3_repair_congestion.rpt
  detailed_route -output_drc $::env(BUILD_DIR)/3_repair_drc.rpt -verbose 1
  puts "eco: round $round, [detailed_route_num_drvs] violations after detailed routing"
  set antennas [check_antennas -report_file $::env(BUILD_DIR)/3_repair_antenna.rpt]
  if {$antennas > 0} {
    repair_antennas
    detailed_route -output_drc $::env(BUILD_DIR)/3_repair_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $::env(BUILD_DIR)/3_repair_antenna.rpt]
  }
  puts "eco: round $round, $antennas antenna violations"
}

# THRESHOLD SWAPS GIVEN BACK
# After the last routing only threshold swaps go back, so that fewer base cells count as resized.
read_extracted $::env(BUILD_DIR)/3_repair_swaps.spef
set setup_floor [expr {min($eco_setup_aim, [lindex [path_summary $slow_scene max] 0])}]
set hold_floor [expr {min($final_hold_margin, [hold_wns])}]
lassign [give_back $setup_floor $hold_floor 1] given_back kept
puts "eco: $given_back threshold swaps of base cells given back, $kept kept"
global_connect

set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} { incr added } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} { incr resized }
}
puts "eco: repair added $added cells and resized $resized"

write_db $::env(BUILD_DIR)/3_repair.odb

read_extracted $::env(BUILD_DIR)/3_repair.spef
write_stage_report 3_repair
