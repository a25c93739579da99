# SCAN CHAINS ON THE CLOCK TREE
# Sourced by the clock tree stage once the tree is built, the SRAM and enable flop clocks are on it and both modes'
# constraints are read. The chains that global placement stitched by location are stitched again in the order of a
# walk down the built tree, so that consecutive flops share a leaf wherever they can, and a link that leaves one leaf
# goes to the nearest leaf below the same branch. Each link between leaves is reported with its hold slack before
# repair, the levels up to the common clock net and whether it passes between root gates' trees.
# With scan_lockup_after_enable set, each link that a root gate's enable flop launches gets a lockup latch: the
# scan_lockup_master (a latch transparent while the clock is high) on the capture flop's leaf, so that it opens on
# the capture edge. The flow leaves it unset, and the hold repair buffers those links (see the settings).
# Chain counts, the ports and the port buffers stay as global placement left them.
#
# Uses from the settings: scan_lockup_master, scan_lockup_after_enable, sync_first_stage, root_gate_patterns,
# scan_spread_gates.
# Reads BUILD_DIR/scan_chains_placed.txt and writes BUILD_DIR/scan_chains.txt and BUILD_DIR/4_cts_scan.rpt.

proc scan_plain {object} { string map {\\ {}} [$object getName] }

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# The net above a clock net: the input of the buffer or the clock input of the gate that drives it. An inverter in
# the tree would turn the chain's edges, and this flow builds the tree of buffers only, so it stops the stage.
proc scan_tree_parent {net} {
  if {[llength [$net getBTerms]]} { return NULL }
  set driver [scan_driver $net]
  if {$driver eq "NULL"} { error "clock net [scan_plain $net] has no driver" }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set input [$inst findITerm CLK]
  } elseif {[string match BUF* $master]} {
    set input [$inst findITerm A]
  } else {
    error "clock net [scan_plain $net] is driven by [scan_plain $inst] ($master), neither a buffer nor a clock gate"
  }
  set parent [$input getNet]
  if {$parent eq "NULL"} { error "[scan_plain $inst] has no clock input" }
  return $parent
}

# The root gates carry the large subtrees of the tree, each clocked from near the root. The local gates that synthesis
# infers drive one or two leaves each and are not counted.
proc scan_root_gate {inst} {
  global root_gate_patterns
  foreach pattern $root_gate_patterns {
    if {[string match $pattern [scan_plain $inst]]} { return 1 }
  }
  return 0
}

proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Walk of one clock net: its own flops and the subtrees below it, each time to the nearest one from where the walk
# stands. A subtree is entered at its centroid's distance and left at its last flop.
proc scan_walk {net_id position_name} {
  upvar $position_name position
  global scan_tree_flops scan_tree_children scan_tree_centre scan_flop_xy scan_walk_skip
  set order {}
  set items {}
  if {[dict exists $scan_tree_flops $net_id]} {
    foreach inst [dict get $scan_tree_flops $net_id] {
      if {[dict exists $scan_walk_skip $inst]} { continue }
      lappend items [list flop $inst [dict get $scan_flop_xy $inst]]
    }
  }
  if {[dict exists $scan_tree_children $net_id]} {
    foreach child [dict get $scan_tree_children $net_id] {
      if {[dict exists $scan_walk_skip $child]} { continue }
      lappend items [list tree $child [dict get $scan_tree_centre $child]]
    }
  }
  while {[llength $items]} {
    set best 0
    set best_distance {}
    set index 0
    foreach item $items {
      set distance [scan_distance $position [lindex $item 2]]
      if {$best_distance eq {} || $distance < $best_distance} { set best $index; set best_distance $distance }
      incr index
    }
    lassign [lindex $items $best] kind object xy
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend order $object
      set position $xy
    } else {
      lappend order {*}[scan_walk $object position]
    }
  }
  return $order
}

proc scan_restitch {} {
  global block dbu scan_lockup_master scan_lockup_after_enable sync_first_stage root_gate_patterns
  global scan_tree_flops scan_tree_children scan_tree_centre scan_flop_xy scan_walk_skip scan_spread_gates

  # CHAINS OF GLOBAL PLACEMENT
  # Each chain's clock, length and port, with the net that feeds its first scan input (the scan_in port or its
  # buffer) and the pin that takes its last output (the scan_out port or its buffer).
  set placed_file $::env(BUILD_DIR)/scan_chains_placed.txt
  set channel [open $placed_file]
  set placed_chains {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^chain scan_in\[(\d+)\] scan_out\[(\d+)\] (\S+) (\d+)$} $line -> index out_index clock length]} {
      if {$index != $out_index} { error "$placed_file: chain $index ends at scan_out\[$out_index\]" }
      lappend placed_chains [list $index $clock $length]
      set first_of($index) {}
    } elseif {[regexp {^  (\S+) \S+ \S+$} $line -> name]} {
      if {$first_of($index) eq {}} { set first_of($index) $name }
    } elseif {[string trim $line] ne {}} {
      error "$placed_file: unread line '$line'"
    }
  }
  close $channel

  set chain_ports {}
  foreach chain $placed_chains {
    lassign $chain index clock length
    set first [$block findInst $first_of($index)]
    if {$first eq "NULL"} { error "chain $index starts on $first_of($index), which is not in the design" }
    set start_net [[$first findITerm SI] getNet]
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set end_pin [list bterm [$block findBTerm "scan_out\[$index\]"]]
    set driver [scan_driver $out_net]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set end_pin [list iterm [[$driver getInst] findITerm A]]
    }
    dict set chain_ports $index [list $clock $length $start_net $end_pin]
  }

  # SCAN FLOPS ON THE TREE
  # Each flop hangs on its clock pin's net, and each clock net below a port under its parent.
  set scan_tree_flops [dict create]
  set scan_tree_children [dict create]
  set scan_flop_xy [dict create]
  set nets [dict create]
  set roots [dict create]
  set flop_count 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} { continue }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { error "scan flop [scan_plain $inst] has no clock" }
    lassign [$inst getLocation] x y
    dict set scan_flop_xy $inst [list $x $y]
    dict lappend scan_tree_flops [$net getId] $inst
    incr flop_count
    while {1} {
      set id [$net getId]
      if {[dict exists $nets $id]} { break }
      dict set nets $id $net
      set parent [scan_tree_parent $net]
      if {$parent eq "NULL"} {
        dict set roots [[lindex [$net getBTerms] 0] getName] $id
        break
      }
      dict lappend scan_tree_children [$parent getId] $id
      set net $parent
    }
  }

  # Centroids, from the leaves up
  set scan_tree_centre [dict create]
  proc scan_centre {id} {
    global scan_tree_flops scan_tree_children scan_tree_centre scan_flop_xy
    set sum_x 0; set sum_y 0; set count 0
    if {[dict exists $scan_tree_flops $id]} {
      foreach inst [dict get $scan_tree_flops $id] {
        lassign [dict get $scan_flop_xy $inst] x y
        incr sum_x $x; incr sum_y $y; incr count
      }
    }
    if {[dict exists $scan_tree_children $id]} {
      foreach child [dict get $scan_tree_children $id] {
        lassign [scan_centre $child] x y n
        set sum_x [expr {$sum_x + $x * $n}]; set sum_y [expr {$sum_y + $y * $n}]; incr count $n
      }
    }
    set centre [list [expr {$sum_x / max(1, $count)}] [expr {$sum_y / max(1, $count)}] $count]
    dict set scan_tree_centre $id $centre
    return $centre
  }
  dict for {clock id} $roots { scan_centre $id }

  # ORDER
  # Each clock's walk starts from the north-west corner, where the scan ports lie, and is cut into that clock's
  # chains in turn. A cut takes the even split, so no chain passes it.
  # The trees of the gates in scan_spread_gates are walked on their own and cut over every chain of their clock,
  # each chain ending on its share. A late change that adds flops on such a gate's leaves then finds a flop of that
  # tree in every chain, and each chain can take one more flop within the even split.
  set core [$block getCoreArea]
  set chains {}
  set scan_walk_skip [dict create]
  set spread_roots {}
  foreach pattern $scan_spread_gates {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match $pattern [scan_plain $inst]]} { continue }
      set gclk [$inst findITerm GCLK]
      if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} { error "spread gate [scan_plain $inst] has no gated clock net" }
      set id [[$gclk getNet] getId]
      if {![dict exists $scan_tree_centre $id]} { error "spread gate [scan_plain $inst] clocks no scan flop" }
      dict set scan_walk_skip $id 1
      lappend spread_roots $id
      incr found
    }
    if {!$found} { error "no gate matches $pattern of scan_spread_gates" }
  }
  dict for {clock id} $roots {
    set position [list [$core xMin] [$core yMax]]
    set order [scan_walk $id position]
    set spread {}
    foreach spread_id $spread_roots {
      # A spread tree belongs to this clock if its net lies below this root.
      set net [dict get $nets $spread_id]
      while {[scan_tree_parent $net] ne "NULL"} { set net [scan_tree_parent $net] }
      if {[$net getId] != $id} { continue }
      set position [list [$core xMin] [$core yMax]]
      lappend spread {*}[scan_walk $spread_id position]
    }
    set indices {}
    dict for {index entry} $chain_ports {
      if {[lindex $entry 0] eq $clock} { lappend indices $index }
    }
    set count [llength $indices]
    if {$count == 0} { error "no chain of global placement carries $clock" }
    set total [expr {[llength $order] + [llength $spread]}]
    set spread_total [llength $spread]
    set start 0
    set spread_start 0
    for {set chain 0} {$chain < $count} {incr chain} {
      set end [expr {($chain + 1) * $total / $count}]
      set spread_end [expr {($chain + 1) * $spread_total / $count}]
      set own_end [expr {$start + ($end - $chain * $total / $count) - ($spread_end - $spread_start)}]
      set members [concat [lrange $order $start [expr {$own_end - 1}]] \
        [lrange $spread $spread_start [expr {$spread_end - 1}]]]
      set start $own_end
      set spread_start $spread_end
      # A synchronizer's first stage must not end a chain, so it trades places with the flop before it.
      if {[string match $sync_first_stage [scan_plain [lindex $members end]]]} {
        set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
      }
      set x_sum 0
      foreach inst $members { incr x_sum [lindex [dict get $scan_flop_xy $inst] 0] }
      lappend chains [list [expr {$x_sum / [llength $members]}] $clock $members]
    }
  }
  set ordered 0
  foreach chain $chains { incr ordered [llength [lindex $chain 2]] }
  if {$ordered != $flop_count} { error "the walk ordered $ordered of $flop_count scan flops" }

  # Chains take their clock's ports west to east by the mean x of their flops, as at global placement.
  proc scan_port_x {index} {
    global block
    [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox] xMin
  }
  set assigned {}
  dict for {clock id} $roots {
    set ports {}
    dict for {index entry} $chain_ports {
      if {[lindex $entry 0] eq $clock} { lappend ports [list [scan_port_x $index] $index] }
    }
    set ports [lsort -integer -index 0 $ports]
    set own {}
    foreach chain $chains { if {[lindex $chain 1] eq $clock} { lappend own $chain } }
    set own [lsort -integer -index 0 $own]
    foreach chain $own port $ports { lappend assigned [list [lindex $port 1] {*}[lrange $chain 1 2]] }
  }

  # STITCH
  # Every scan input and chain end is taken off its net first. A repair buffer left with no load is removed.
  set touched [dict create]
  dict for {inst xy} $scan_flop_xy {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { dict set touched [[$si getNet] getId] [$si getNet]; $si disconnect }
  }
  dict for {index entry} $chain_ports {
    lassign [lindex $entry 3] kind object
    if {[$object getNet] ne "NULL"} { dict set touched [[$object getNet] getId] [$object getNet] }
    if {$kind eq "bterm"} { $object disconnect } else { $object disconnect }
  }
  proc scan_output_net {inst} {
    global block
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $iterm connect $net
    }
    return $net
  }
  set links {}
  foreach chain $assigned {
    lassign $chain index clock members
    lassign [dict get $chain_ports $index] port_clock port_length start_net end_pin
    set previous $start_net
    set launch {}
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      if {$launch ne {}} { lappend links [list $launch $inst] }
      set launch $inst
      set previous [scan_output_net $inst]
    }
    lassign $end_pin kind object
    if {$kind eq "bterm"} { $object connect $previous } else { $object connect $previous }
  }
  set removed 0
  set removed_names {}
  set again 1
  while {$again} {
    set again 0
    dict for {id net} $touched {
      if {[catch {$net getName}]} { dict unset touched $id; continue }
      if {[llength [scan_loads $net]] || [llength [$net getBTerms]]} { continue }
      set driver [scan_driver $net]
      dict unset touched $id
      if {$driver eq "NULL"} { odb::dbNet_destroy $net; continue }
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} { continue }
      set input [[$inst findITerm A] getNet]
      lappend removed_names "[scan_plain $inst] ([[$inst getMaster] getName])"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      if {$input ne "NULL"} { dict set touched [$input getId] $input; set again 1 }
    }
  }
  puts "cts: [llength $assigned] chains stitched on the tree, [llength $links] links, $removed buffers left without load removed"
  foreach name $removed_names { puts "cts: removed $name" }

  # LOCKUP LATCHES
  # Hold is read on each link that leaves a leaf, at this stage's placement parasitics and before any repair.
  estimate_parasitics -placement
  set report [open $::env(BUILD_DIR)/4_cts_scan.rpt w]
  puts $report "# launch\tcapture\tlevels up to the common clock net\thold slack ps\tlockup (reasons)"
  set master [[ord::get_db] findMaster $scan_lockup_master]
  if {$master eq "NULL"} { error "no master $scan_lockup_master" }
  set same_leaf 0
  set reason_count [dict create enable 0]
  set latches {}
  set slacks {}
  set crossing {}
  foreach link $links {
    lassign $link launch capture
    set launch_net [[$launch findITerm CLK] getNet]
    set capture_net [[$capture findITerm CLK] getNet]
    if {$launch_net eq $capture_net} { incr same_leaf; continue }
    set slack [get_property [get_pins "[$capture getName]/SI"] slack_min]
    if {$slack eq "" || ![string is double $slack]} { error "no hold slack on [scan_plain $capture]/SI" }
    # Levels from the launch leaf up to the net it shares with the capture leaf, and whether a clock gate lies
    # below that net on either side
    set capture_path [dict create]
    for {set walk $capture_net} {$walk ne "NULL"} {set walk [scan_tree_parent $walk]} { dict set capture_path [$walk getId] 1 }
    set up 0
    set common $launch_net
    while {$common ne "NULL" && ![dict exists $capture_path [$common getId]]} { set common [scan_tree_parent $common]; incr up }
    if {$common eq "NULL"} { error "[scan_plain $launch] and [scan_plain $capture] share no clock net" }
    set gated 0
    foreach net [list $launch_net $capture_net] {
      for {set walk $net} {$walk ne $common} {set walk [scan_tree_parent $walk]} {
        set driver [[scan_driver $walk] getInst]
        if {[string match ICG* [[$driver getMaster] getName]] && [scan_root_gate $driver]} { set gated 1 }
      }
    }
    set reasons {}
    if {$scan_lockup_after_enable && [scan_root_gate $launch]} { lappend reasons enable }
    lappend slacks $slack
    lappend crossing $gated
    puts $report [format "%s\t%s\t%d\t%.1f\t%s" [scan_plain $launch] [scan_plain $capture] $up $slack \
      [expr {[llength $reasons] ? [join $reasons ,] : ($gated ? "no (between root gates' trees)" : "no")}]]
    if {[llength $reasons]} {
      lappend latches [list $launch $capture]
      foreach reason $reasons { dict incr reason_count $reason }
    }
  }
  close $report

  set index 0
  set lockup_of [dict create]
  foreach link $latches {
    lassign $link launch capture
    set name "scan_lockup_$index"
    incr index
    set latch [odb::dbInst_create $block $master $name]
    set d_net [[$capture findITerm SI] getNet]
    [$capture findITerm SI] disconnect
    [$latch findITerm D] connect $d_net
    [$latch findITerm CLK] connect [[$capture findITerm CLK] getNet]
    set q_net [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm Q] connect $q_net
    [$capture findITerm SI] connect $q_net
    lassign [dict get $scan_flop_xy $capture] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    dict set lockup_of $capture $latch
  }
  puts "cts: $same_leaf links within one leaf, [llength $slacks] between leaves, [llength $latches] lockup latches\
    after root gates' enable flops; [llength [lsearch -all -exact $crossing 1]] links between root gates' trees"
  if {[llength $slacks]} {
    set sorted [lsort -real $slacks]
    puts [format "cts: links between leaves, hold slack min %.1f, median %.1f ps" [lindex $sorted 0] \
      [lindex $sorted [expr {[llength $sorted] / 2}]]]
  }
  global_connect
  detailed_placement

  # CHAIN FILE
  set channel [open $::env(BUILD_DIR)/scan_chains.txt w]
  foreach chain [lsort -integer -index 0 $assigned] {
    lassign $chain index clock members
    puts $channel "chain scan_in\[$index\] scan_out\[$index\] $clock [llength $members]"
    foreach inst $members {
      if {[dict exists $lockup_of $inst]} {
        set latch [dict get $lockup_of $inst]
        lassign [$latch getLocation] x y
        puts $channel [format "  %s %.3f %.3f lockup" [$latch getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
      lassign [$inst getLocation] x y
      puts $channel [format "  %s %.3f %.3f" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    puts "cts: scan_in\[$index\] to scan_out\[$index\], $clock, [llength $members] flops"
  }
  close $channel
}
