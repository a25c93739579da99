set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set load_db $::env(CHECK_DB)
source $flow_dir/load.tcl

# CONSTRAINTS MATCH
sta::redirect_string_begin
read_sdc $::env(CHECK_SDC)
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
set failures {}
foreach line [split $sdc_messages \n] {
  if {[regexp {WARNING|ERROR} $line]} { lappend failures "sdc: $line" }
}

# EVERY ENDPOINT CONSTRAINED
sta::redirect_string_begin
check_setup -verbose
set setup_messages [sta::redirect_string_end]
puts -nonewline $setup_messages
foreach line [split $setup_messages \n] {
  if {[string trim $line] ne {}} { lappend failures "check_setup: $line" }
}

# LEGAL MACROS AND CELLS
if {[catch {check_placement -verbose} message]} { lappend failures "placement: $message" }
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { continue }
  if {![$inst isFixed]} { lappend failures "macro [$inst getName] is not fixed" }
  set box [$inst getBBox]
  set core [$block getCoreArea]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
}

# SUPPLIES CONNECTED
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend failures "supply $net: $message" }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set type [$mterm getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[$mterm getName] is unconnected"
    }
  }
}

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
  puts "check_place: [llength $failures] failures in $::env(CHECK_SDC)"
  exit 1
}
puts "check_place: clean with $::env(CHECK_SDC)"
