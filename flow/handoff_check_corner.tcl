set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out $::env(HANDOFF_DIR)
set corner [string toupper $::env(HANDOFF_CORNER)]
set view redm_[string tolower $corner]
set spef $::env(HANDOFF_SPEF)
set model $::env(HANDOFF_LIB)
set failures {}

# LIBRARIES
set lib_dir $platform_dir/lib/NLDM
foreach vt $vt_tags {
  foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SEQ_*_220123.lib SIMPLE_*_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list * ${vt}VT_${corner}_nldm] $group]
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

# NETLIST AND PARASITICS
read_verilog $out/redm.v
link_design redm
read_spef $spef

# ANNOTATION
# A net without a load, and an output left open, have no wire, so extraction writes nothing for them. Every other
# net must be annotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) partially} $line -> partial] && $partial} { lappend failures "spef: $line" }
  if {[regexp {^ (\S+)$} $line -> pin]} { lappend unannotated $pin }
}
proc load_count {net} {
  expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}
}
set loaded 0
foreach net [get_nets *] {
  if {[load_count $net] > 0} { incr loaded }
}
set loadless 0
set open_outputs 0
foreach name $unannotated {
  set pin [lindex [get_pins -quiet $name] 0]
  if {$pin ne {}} {
    set net [$pin net]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_ports $name]]
  } else {
    lappend failures "spef: driver $name is not in redm.v"
    continue
  }
  if {$net eq "NULL" || $net eq {}} {
    incr open_outputs
  } elseif {[load_count $net] > 0} {
    lappend failures "spef: net [get_full_name $net] driven by $name has loads but no parasitics"
  } else {
    incr loadless
  }
}

# TIMING MODEL
read_liberty $model
set cell [get_lib_cells -quiet $view/redm]
if {![llength $cell]} {
  puts "FAIL lib: $model holds no cell $view/redm"
  exit 1
}
set ports [get_ports *]
foreach port $ports {
  set name [get_full_name $port]
  set pin [get_lib_pins -quiet $view/redm/$name]
  if {![llength $pin]} {
    lappend failures "lib: port $name of redm.v is missing"
  } elseif {[get_property $pin direction] ne [get_property $port direction]} {
    lappend failures "lib: $name is [get_property $pin direction], [get_property $port direction] in redm.v"
  }
}
foreach pin [get_lib_pins $view/redm/*] {
  if {[get_property $pin direction] ni {input output bidirect}} {
    lappend failures "lib: pin [get_full_name $pin] has no direction"
  }
}

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
  puts "check_corner $corner: [llength $failures] failures"
  exit 1
}
puts [format "check_corner %s: %s annotates all %d nets with a load (%d nets without a load and %d open outputs\
  have no wire); %s has all %d ports with their directions" $corner [file tail $spef] $loaded $loadless $open_outputs \
  [file tail $model] [llength $ports]]
