set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set load_db $::env(BUILD_DIR)/3_place.odb
set load_corners 1
source $flow_dir/load.tcl
source $flow_dir/report.tcl

# PORT BUFFERS
buffer_ports -buffer_cell $port_buffer_master

# ROOT CLOCK GATES
# The six root gates and their enable flops are pulled into a block just inside the north edge, centred under the
# core_clk pin, so the tree reaches them before it fans out.
set clock_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set gates {}
foreach inst [$block getInsts] {
  foreach pattern $root_gate_patterns {
    if {[string match $pattern [plain_name $inst]]} { lappend gates $inst; break }
  }
}
set gates [lsort -command {apply {{a b} {string compare [plain_name $a] [plain_name $b]}}} $gates]
set per_row [expr {int(ceil(double([llength $gates]) / $root_gate_rows))}]
set row_width 0
foreach inst [lrange $gates 0 [expr {$per_row - 1}]] { incr row_width [[$inst getMaster] getWidth] }
set index 0
foreach inst $gates {
  set row [expr {$index / $per_row}]
  if {$index % $per_row == 0} { set x [expr {$pin_x - $row_width / 2}] }
  set y [expr {[$core yMax] - ($row + 1) * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr x [[$inst getMaster] getWidth]
  incr index
}
detailed_placement

# The tree builder and the repairs would otherwise pull each gate towards its flops, and the enable flop's clock
# wire with it.
foreach inst $gates {
  $inst setPlacementStatus FIRM
}
puts "cts: [llength $gates] root gates and enable flops fixed under the core_clk pin at x [expr {$pin_x / $dbu}]"

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own, clocked well before the flops around them. Their clock
# pins are taken off before the tree and driven after it from beside the nearest leaf of their own gated clock.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach pin $sram_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
    lappend sram_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off the tree"

# ENABLE FLOPS
# Each enable flop is taken off the tree and clocked from the net of its own gate's clock pin after it, so that the
# enable path sees no insertion delay. The tree would give the flop the full register latency.
set enable_flops {}
foreach inst $gates {
  if {[$inst findITerm GCLK] ne "NULL"} { continue }
  set unit [lindex [split [plain_name $inst] .] 0]
  set gate [$block findInst "$unit.u_icg"]
  if {$gate eq "NULL"} { error "enable flop [plain_name $inst] has no gate $unit.u_icg" }
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  lappend enable_flops [list $clock_pin $gate]
}

# TREE
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew
report_cts -out_file $::env(BUILD_DIR)/4_cts_tree.rpt

# SRAM CLOCKS ON LEAVES
# A leaf is a net below the SRAM's own clock that drives flop clock pins. The walk stops at clock gates, because an
# SRAM behind another register bank's gate would lose its clock whenever that gate is closed. The tree is of buffers
# only, so every leaf has the polarity of its root.
proc leaf_nets {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set below [[$inst findITerm Y] getNet]
      if {$below ne "NULL"} { lappend leaves {*}[leaf_nets $below] }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] eq "NULL"} {
      incr registers
    }
  }
  if {$registers} { lappend leaves $net }
  return $leaves
}
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# Each SRAM gets a buffer of its own beside its clock pins, driven from the net that feeds the nearest leaf buffer.
# It is then one buffer below the same net as the flops around it. A clock pin of the SRAM models loads 25 fF, and on
# a leaf buffer beside twelve flops two of them gave 139 ps of slew at TT.
set memories {}
foreach entry $sram_pins {
  lassign $entry iterm root
  dict lappend memories [[$iterm getInst] getName] $entry
}
dict for {name entries} $memories {
  lassign [lindex $entries 0] iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best NULL
  set best_distance {}
  foreach leaf [leaf_nets $root] {
    set driver [leaf_driver $leaf]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} { continue }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set feed [expr {$best eq "NULL" ? $root : [[$best findITerm A] getNet]}]
  set load_pins {}
  foreach entry $entries {
    set iterm [lindex $entry 0]
    $iterm connect $feed
    lappend load_pins [get_pins "$name/[[$iterm getMTerm] getName]"]
  }
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins $load_pins \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name sram_clock -net_name sram_clock
}
puts "cts: [llength $sram_pins] SRAM clock pins on [dict size $memories] buffers beside the leaves"

foreach entry $enable_flops {
  lassign $entry clock_pin gate
  $clock_pin connect [[$gate findITerm CLK] getNet]
}
puts "cts: [llength $enable_flops] enable flops clocked beside their gates"

# PORT BUDGETS AFTER THE TREE
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
estimate_parasitics -placement

# SCAN CHAINS ON THE TREE
# The spare tie nets give up the spare flops' scan inputs to the chains.
set spare_ties {}
foreach net [$block getNets] {
  if {[string match ${spare_prefix}*_low [$net getName]] && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend spare_ties $net
  }
}
source $flow_dir/scan_order.tcl
scan_restitch
foreach net $spare_ties { $net setDoNotTouch 1 }

# Spare flops join the untouchable spare cells once the tree and the chains are built, since the tree builder stops
# on an untouchable sink.
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "cts: $spare_flops spare flops made untouchable"
estimate_parasitics -placement

foreach scene [get_scenes] {
  puts [format "cts: before repair, scene %s setup wns %.1f, hold wns %.1f" [get_full_name $scene] \
    [lindex [path_summary $scene max] 0] [lindex [path_summary $scene min] 0]]
}

# TIMING REPAIR
repair_design_rules
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_options_estimated
detailed_placement
check_placement -verbose
global_connect

write_db $::env(BUILD_DIR)/4_cts.odb

# REPORTS
estimate_parasitics -placement
write_stage_report 4_cts
