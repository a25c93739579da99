set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out $::env(HANDOFF_DIR)
set abstract $::env(HANDOFF_LEF)
set load_netlist $out/redm.v
source $flow_dir/load.tcl
set failures {}

# ABSTRACT READ BACK
read_lef $abstract
set master [$db findMaster redm]
if {$master eq "NULL"} {
  puts "FAIL lef: $abstract holds no macro redm"
  exit 1
}

# SIZE
# The die is read from the head of the final DEF, and the abstract must match it to the database unit.
set def [open $::env(FINAL_DEF)]
while {[gets $def line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_microns
  if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> die_width die_height]} { break }
}
close $def
set microns [expr {double([$block getDefUnits])}]
set lef_size [list [expr {[$master getWidth] / $microns}] [expr {[$master getHeight] / $microns}]]
if {![info exists die_width] || ![info exists def_microns]} {
  lappend failures "size: no UNITS or DIEAREA at the head of $::env(FINAL_DEF)"
} else {
  set die_size [list [expr {$die_width / double($def_microns)}] [expr {$die_height / double($def_microns)}]]
  foreach lef_side $lef_size die_side $die_size {
    if {abs($lef_side - $die_side) >= 0.5 / $microns} {
      lappend failures "size: [join $lef_size { x }] um in the abstract against [join $die_size { x }] um in the DEF"
      break
    }
  }
}

# PINS AGAINST PORTS
set ports [dict create]
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [$bterm getIoType]
}
set signal_pins 0
set supply_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getType] eq "ROUTING"} { incr shapes }
    }
  }
  if {!$shapes} { lappend failures "pin $name has no shape on a routing layer" }
  if {$type in {POWER GROUND}} {
    lappend supply_pins $name $type
    continue
  }
  incr signal_pins
  if {![dict exists $ports $name]} {
    lappend failures "pin $name is no port of redm.v"
  } elseif {[dict get $ports $name] ne [$mterm getIoType]} {
    lappend failures "pin $name is [$mterm getIoType] in the abstract and [dict get $ports $name] in redm.v"
  }
}
foreach name [dict keys $ports] {
  if {[$master findMTerm $name] eq "NULL"} { lappend failures "port $name of redm.v has no pin in the abstract" }
}
if {[lsort -stride 2 $supply_pins] ne {VDD POWER VSS GROUND}} {
  lappend failures "supply pins are {$supply_pins}, not VDD and VSS"
}

# OBSTRUCTIONS
# Every routing layer up to the top supply layer carries the block's wiring, so each must be blocked.
set blocked {}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] ne "NULL"} { lappend blocked [[$box getTechLayer] getName] }
}
set top_level [[[$db getTech] findLayer [lindex $supply_layers end]] getRoutingLevel]
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} { continue }
  if {[$layer getName] ni $blocked} { lappend failures "no obstruction on [$layer getName]" }
}

# CONSTRAINTS READ BACK
foreach mode {func shift} {
  sta::redirect_string_begin
  read_sdc -mode $mode $out/redm_$mode.sdc
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  foreach line [split $messages \n] {
    if {[regexp {WARNING|ERROR} $line]} { lappend failures "redm_$mode.sdc: $line" }
  }
}

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
  puts "check_lef: [llength $failures] failures in $abstract"
  exit 1
}
puts [format "check_lef: %s is %.3f x %.3f um with %d signal pins equal to the ports of redm.v and supplies %s;\
  both SDCs read without a warning" [file tail $abstract] {*}$lef_size \
  $signal_pins [join [dict keys $supply_pins] " and "]]
