set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(HOLD_CORNER)

foreach variable {HOLD_NETLIST HOLD_SPEF HOLD_SDC HOLD_PINS} {
  if {![file readable $::env($variable)] || [file size $::env($variable)] == 0} {
    puts "hold-buffers: FAIL $variable $::env($variable) is missing or empty"
    exit 1
  }
}

# LIBRARIES
foreach vt {LVT RVT SLVT} {
  foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SEQ_*_220123.lib SIMPLE_*_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list * ${vt}_${corner}_nldm] $group]
  }
}
foreach macro {fakeram_256x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# DESIGN
read_verilog $::env(HOLD_NETLIST)
link_design redm

# PARASITICS AND CONSTRAINTS
# The port budgets count from clock arrivals with wires, and set_load in the SDC is only timed right once the
# SPEF is read again after it.
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
read_spef $::env(HOLD_SPEF)
set annotated [report_parasitic_annotation]

# WORST HOLD PATH THROUGH EACH BUFFER
# For every hold buffer that drives loads of its own, the worst hold path to each endpoint below it. The chain's
# delay runs from the first hold buffer's input on the path to the last one's output.
set pins [split [string trim [read [open $::env(HOLD_PINS)]]] "\n"]
set out [open $::env(HOLD_OUT) w]
set unmatched 0
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "hold-buffers: FAIL pin $name is not in the netlist"
    exit 1
  }
  set paths [find_timing_paths -path_delay min -through $pin -sort_by_slack -group_path_count 100 -endpoint_path_count 1]
  if {![llength $paths]} {
    puts $out "$name\tnone"
    incr unmatched
    continue
  }
  foreach path $paths {
    set first {}
    set last {}
    set buffers 0
    foreach point [get_property $path points] {
      set point_pin [get_full_name [get_property $point pin]]
      if {[regexp {^hold\d+/A$} $point_pin] && $first eq {}} { set first [get_property $point arrival] }
      if {[regexp {^hold\d+/Y$} $point_pin]} {
        set last [get_property $point arrival]
        incr buffers
      }
    }
    set start [get_property $path startpoint]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    puts $out [join [list $name path [get_full_name $start] \
      [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
      [get_full_name [get_property $path endpoint]] \
      [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}] \
      [get_property $path slack] [expr {$last - $first}] $buffers] "\t"]
  }
}
close $out
puts "hold-buffers: $corner [file tail $::env(HOLD_SDC)]: [llength $pins] buffer outputs, $unmatched with no hold path"
