set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
set load_db $::env(BASE_DIR)/final.odb
set load_corners 1
set ::clock_tree_built 1
source $flow_dir/load.tcl
source $flow_dir/report.tcl

proc db_name {name} { string map {[ \\[ ] \\]} $name }

remove_fillers

# NAMES
set insts [dict create]
foreach inst [$block getInsts] { dict set insts [plain_name $inst] $inst }
set nets [dict create]
foreach net [$block getNets] { dict set nets [plain_name $net] $net }
proc find_inst {name} {
  global insts
  if {![dict exists $insts $name]} { error "patch names instance $name, which the database lacks" }
  dict get $insts $name
}
proc find_net {name} {
  global nets
  if {![dict exists $nets $name]} { error "patch names net $name, which the database lacks" }
  dict get $nets $name
}

# PATCH
# Every line names a final state, so the kinds are applied one after another and the order within a kind is free.
set channel [open $::env(PATCH_FILE)]
set lines [split [read $channel] \n]
close $channel

set kinds {cell register net pin remove}
set by_kind [dict create]
foreach kind $kinds { dict set by_kind $kind {} }
foreach line $lines {
  if {$line eq {}} { continue }
  set words [split $line " "]
  if {[lindex $words 0] ni $kinds} { error "unreadable patch line: $line" }
  dict lappend by_kind [lindex $words 0] $words
}

set added {}
set new_flops {}
set touched [dict create]
foreach words [dict get $by_kind cell] {
  lassign $words - name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name" }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  dict set insts $name $inst
  lappend added $inst
}
foreach words [dict get $by_kind register] {
  lassign $words - name master_name
  if {![regsub "^$scan_swap_from\$" $master_name $scan_swap_to scan_name]} { error "no scan flop for $master_name" }
  set inst [odb::dbInst_create $block [$db findMaster $scan_name] [db_name $name]]
  dict set insts $name $inst
  lappend added $inst
  lappend new_flops $inst
}
foreach words [dict get $by_kind net] {
  set name [lindex $words 1]
  if {[dict exists $nets $name]} { error "patch creates net $name, which the database has" }
  dict set nets $name [odb::dbNet_create $block [db_name $name]]
}
foreach words [dict get $by_kind pin] {
  lassign $words - name pin net_name
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} { error "patch names pin $pin of $name, which its master lacks" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[llength [$old getBTerms]] && [$iterm isOutputSignal]} { error "patch re-drives port net [$old getName]" }
    $iterm disconnect
    dict set touched [$old getId] $old
  }
  set net [find_net $net_name]
  $iterm connect $net
  dict set touched [$net getId] $net
}
set removed 0
foreach words [dict get $by_kind remove] {
  set inst [find_inst [lindex $words 1]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getId] $net }
  }
  odb::dbInst_destroy $inst
  dict unset insts [lindex $words 1]
  incr removed
}

# Nets left without a pin go with their wires.
set empty 0
dict for {id net} $touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $id
    odb::dbNet_destroy $net
    incr empty
  }
}
puts "eco: [llength $added] cells added ([llength $new_flops] registers), $removed removed, $empty nets emptied"

# FIRST PLACES
# Each new cell starts at the mean of the placed cells that it is wired to, and cells wired only to other new
# cells follow in later passes.
proc placed {inst} { expr {[$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"} }
set pending $added
for {set pass 0} {$pass < 8 && [llength $pending]} {incr pass} {
  set left {}
  foreach inst $pending {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ![placed $neighbour] || [[$neighbour getMaster] isBlock]} { continue }
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} { lappend left $inst; continue }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set pending $left
}
if {[llength $pending]} { error "[llength $pending] new cells have no placed neighbour" }

# LEGAL PLACES
# Every cell of the base is locked, so only the new cells move.
set new_cells [dict create]
foreach inst $added { dict set new_cells $inst 1 }
set statuses {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells $inst]} { continue }
  lappend statuses [list $inst [$inst getPlacementStatus]]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach entry $statuses {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement -verbose

# CLOCK LEAVES AND SCAN CHAINS
# The refusal counts are clocked by the gather core's gate in the RTL. Each new register takes the clock net and
# the scan place of the nearest register that hangs on a leaf of that gate through buffers alone.
set gather_gate [find_inst u_cg_gather.u_icg]
proc on_gate {net gate} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {$inst eq $gate} { return 1 }
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

set chain_file [open $::env(BASE_DIR)/scan_chains.txt]
set chain_lines [split [string trimright [read $chain_file] \n] \n]
close $chain_file
set chain_of [dict create]
set chain_length [dict create]
set chain_clock [dict create]
foreach line $chain_lines {
  if {[regexp {^chain (\S+) \S+ (\S+) (\d+)$} $line -> chain clock length]} {
    dict set chain_length $chain $length
    dict set chain_clock $chain $clock
    continue
  }
  regexp {^\s+(\S+)} $line -> name
  dict set chain_of $name $chain
}

set gate_leaves [dict create]
set candidates {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells $inst]} { continue }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$inst findITerm SI] eq "NULL"} { continue }
  set net [$clock getNet]
  if {$net eq "NULL"} { continue }
  set id [$net getId]
  if {![dict exists $gate_leaves $id]} { dict set gate_leaves $id [on_gate $net $gather_gate] }
  if {[dict get $gate_leaves $id] && [dict exists $chain_of [$inst getName]]} { lappend candidates $inst }
}
puts "eco: [llength $candidates] scan registers hang on leaves of u_cg_gather.u_icg"

# CHAIN BALANCE
# Shift time follows the longest chain, so no chain of the gate's clock may grow past an even split of that
# clock's flops, the new ones included.
set gate_clock [dict get $chain_clock [dict get $chain_of [[lindex $candidates 0] getName]]]
set clock_flops [llength $new_flops]
set clock_chains 0
dict for {chain length} $chain_length {
  if {[dict get $chain_clock $chain] ne $gate_clock} { continue }
  incr clock_flops $length
  incr clock_chains
}
set chain_room [expr {($clock_flops + $clock_chains - 1) / $clock_chains}]
puts "eco: $gate_clock chains may grow to $chain_room flops"

set insertions {}
set scan_report [open $::env(BUILD_DIR)/1_patch_registers.rpt w]
proc nearest {inst others room} {
  global chain_length chain_of chain_room
  lassign [$inst getLocation] x y
  set best NULL
  set best_distance 0
  foreach other $others {
    if {$room && [dict get $chain_length [dict get $chain_of [$other getName]]] >= $chain_room} { continue }
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} { set best $other; set best_distance $distance }
  }
  return [list $best $best_distance]
}

# The clock comes from the nearest flop on the gate's leaves and the scan place from the nearest flop in a chain
# with room, so that a full chain costs scan wire and not clock wire.
foreach inst $new_flops {
  lassign [$inst getLocation] x y
  set clock_flop [lindex [nearest $inst $candidates 0] 0]
  lassign [nearest $inst $candidates 1] best best_distance
  if {$best eq "NULL"} { error "no chain of $gate_clock has room for [plain_name $inst]" }
  dict incr chain_length [dict get $chain_of [$best getName]]
  set leaf [[$clock_flop findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  set scan_in [[$best findITerm SI] getNet]
  [$best findITerm SI] disconnect
  [$inst findITerm SI] connect $scan_in
  [$best findITerm SI] connect [[$inst findITerm QN] getNet]
  dict set touched [$scan_in getId] $scan_in
  dict set touched [$leaf getId] $leaf
  lappend insertions [list [$best getName] $inst]
  set driver {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
  }
  puts $scan_report [format "%s at %.3f %.3f: clock %s (driven by %s), scan chain from %s, ahead of %s, %.2f um away" \
    [plain_name $inst] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [plain_name $leaf] $driver \
    [dict get $chain_of [$best getName]] [plain_name $best] [expr {double($best_distance) / $dbu}]]
}
close $scan_report

# UPDATED CHAIN LIST
set ahead_of [dict create]
foreach entry $insertions {
  lassign $entry name inst
  dict lappend ahead_of $name $inst
}
set chains {}
foreach line $chain_lines {
  if {[regexp {^chain } $line]} {
    lappend chains [list $line {}]
    continue
  }
  regexp {^\s+(\S+)} $line -> name
  set members [lindex $chains end 1]
  if {[dict exists $ahead_of $name]} {
    foreach inst [dict get $ahead_of $name] {
      lassign [$inst getLocation] x y
      lappend members [format "  %s %.3f %.3f" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  lappend members $line
  lset chains end 1 $members
}
set chain_file [open $::env(BUILD_DIR)/scan_chains.txt w]
foreach entry $chains {
  lassign $entry header members
  # Lockup latch lines stand in the chain but are not counted as its flops.
  set flops 0
  foreach member $members { if {![string match "* lockup" $member]} { incr flops } }
  puts $chain_file [regsub {\d+$} $header $flops]
  puts $chain_file [join $members \n]
}
close $chain_file

global_connect

# TOUCHED NETS
# The routing stage reroutes these, and the sweep may have left some without wires to keep.
set channel [open $::env(BUILD_DIR)/1_patch_nets.txt w]
dict for {id net} $touched {
  puts $channel [$net getName]
}
close $channel
puts "eco: [dict size $touched] nets touched"

write_db $::env(BUILD_DIR)/1_patch.odb
write_verilog $::env(BUILD_DIR)/1_patch.v
