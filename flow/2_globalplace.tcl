set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set load_db $::env(BUILD_DIR)/1_floorplan.odb
source $flow_dir/load.tcl
read_sdc $::env(SDC_FUNC)

proc plain_name {inst} { string map {\\ {}} [$inst getName] }

# SPARSE GATHER CORE
set sparse_cells {}
foreach inst [$block getInsts] {
  foreach pattern $sparse_patterns {
    if {[string match $pattern [plain_name $inst]]} {
      lappend sparse_cells $inst
      break
    }
  }
}
puts "globalplace: [llength $sparse_cells] arbiter and engine cells padded by $sparse_padding sites"
set sparse_names {}
foreach inst $sparse_cells { lappend sparse_names [$inst getName] }
set_placement_padding -instances [get_cells $sparse_names] -left $sparse_padding -right $sparse_padding

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# CLOCK OF EACH SCAN FLOP
# The clock pin is traced back through buffers, inverters and clock gates to a port, counting inversions.
proc clock_source {net} {
  global clock_memo
  set key [$net getId]
  if {[info exists clock_memo($key)]} { return $clock_memo($key) }
  set result {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set result [list [$bterm getName] 0] }
  }
  if {$result eq {}} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set inputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs $pin }
      }
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set inputs [list [$inst findITerm CLK]]
      }
      if {[llength $inputs] == 1} {
        set upstream [clock_source [[lindex $inputs 0] getNet]]
        if {$upstream ne {}} {
          set inverted [expr {[lindex $upstream 1] ^ [string match INV* $master]}]
          set result [list [lindex $upstream 0] $inverted]
        }
      }
    }
  }
  set clock_memo($key) $result
  return $result
}

set scan_flops {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$inst findITerm SE] eq "NULL"} { continue }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {[lindex $source 0] ni $scan_clock_ports} {
    error "scan flop [$inst getName] is clocked from '[lindex $source 0]', not from $scan_clock_ports"
  }
  dict lappend domains [lindex $source 0] [list $inst [lindex $source 1]]
  lappend scan_flops $inst
}

# CHAINS PER CLOCK
# Chains never mix clocks, so each clock takes chains in turn, to whichever has the longest chains at that point.
dict for {clock flops} $domains { dict set chain_counts $clock 1 }
for {set spare [expr {$scan_chain_count - [dict size $domains]}]} {$spare > 0} {incr spare -1} {
  set longest {}
  set length 0
  dict for {clock flops} $domains {
    set this [expr {int(ceil(double([llength $flops]) / [dict get $chain_counts $clock]))}]
    if {$this > $length} { set length $this; set longest $clock }
  }
  dict incr chain_counts $longest
}

# ORDER BY LOCATION
# Flops are ordered along a serpentine of horizontal bands and cut into chains of equal length.
set bin [expr {round($scan_bin_height * $dbu)}]
set chains {}
dict for {clock flops} $domains {
  set keyed {}
  foreach entry $flops {
    lassign [[lindex $entry 0] getLocation] x y
    set band [expr {$y / $bin}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along {*}$entry]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set count [dict get $chain_counts $clock]
  set total [llength $keyed]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {($chain + 1) * $total / $count}]
    set members [lrange $keyed $start [expr {$end - 1}]]
    set start $end

    # Falling-edge flops go first, where each one acts as a lockup stage for the rising-edge flop after it.
    set falling {}
    set rising {}
    foreach member $members {
      if {[lindex $member 3]} { lappend falling [lindex $member 2] } else { lappend rising [lindex $member 2] }
    }
    set order [concat $falling $rising]

    # A synchronizer's first stage must not end a chain, so it trades places with the flop before it.
    set last [lindex $order end]
    if {[string match $sync_first_stage [plain_name $last]]} {
      set order [linsert [lrange $order 0 end-1] end-1 $last]
    }
    set x_sum 0
    foreach inst $order { incr x_sum [lindex [$inst getLocation] 0] }
    lappend chains [list [expr {$x_sum / [llength $order]}] $clock $order]
  }
}

# STITCH
# Chain i runs from scan_in[i] to scan_out[i]. Chains are given port indices west to east by the scan_in pins, and the
# tie that the RTL puts on each scan output is removed.
proc port_x {name} {
  global block
  set bterm [$block findBTerm $name]
  [[lindex [$bterm getBPins] 0] getBBox] xMin
}
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}
proc output_net {iterm} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}
proc remove_tie {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} { return }
  $bterm disconnect
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
    }
    set constant [string match TIE* $master]
    if {[llength $inputs] == 1} {
      foreach upstream [[lindex $inputs 0] getITerms] {
        if {[$upstream isOutputSignal] && [string match TIE* [[[$upstream getInst] getMaster] getName]]} { set constant 1 }
      }
    }
    if {!$constant} { error "$name is driven by [$inst getName] ($master), not by a tie" }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      set loads 0
      foreach pin [$input getITerms] { if {![$pin isOutputSignal]} { incr loads } }
      if {$loads == 0 && [llength [$input getBTerms]] == 0} {
        foreach pin [$input getITerms] { odb::dbInst_destroy [$pin getInst] }
        odb::dbNet_destroy $input
      }
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}

set port_indices {}
for {set i 0} {$i < $scan_chain_count} {incr i} {
  lappend port_indices [list [port_x "scan_in\[$i\]"] $i]
}
set port_indices [lsort -integer -index 0 $port_indices]
set chains [lsort -integer -index 0 $chains]

set scan_enable [port_net scan_en]
foreach inst $scan_flops {
  [$inst findITerm SE] connect $scan_enable
}

# The chains are stitched again on the clock tree; this first order by location serves placement.
set chain_file [open $::env(BUILD_DIR)/scan_chains_placed.txt w]
foreach chain $chains port $port_indices {
  lassign $chain x clock order
  set index [lindex $port 1]
  set in_name "scan_in\[$index\]"
  set out_name "scan_out\[$index\]"
  set previous [port_net $in_name]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN]]
  }
  remove_tie $out_name
  [$block findBTerm $out_name] connect $previous
  puts $chain_file "chain $in_name $out_name $clock [llength $order]"
  foreach inst $order {
    lassign [$inst getLocation] x y
    puts $chain_file [format "  %s %.3f %.3f" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  puts "globalplace: $in_name to $out_name, $clock, [llength $order] flops"
}
close $chain_file

write_db $::env(BUILD_DIR)/2_globalplace.odb
write_def $::env(BUILD_DIR)/globalplaced.def
