set_thread_count $::env(THREADS)

# LIBRARIES
read_lef $tech_lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}

# Stages from the clock tree on set load_corners and time every corner of timing_corners. The SRAMs have one
# typical view, which serves in each corner.
set lib_dir $platform_dir/lib/NLDM
if {[info exists load_corners]} {
  define_corners {*}[dict keys $timing_corners]
  set corner_list $timing_corners
} else {
  set corner_list [list {} $slow_corner]
}
set corner_libraries {}
foreach {corner tag} $corner_list {
  set corner_option [expr {$corner eq {} ? {} : [list -corner $corner]}]
  set files {}
  foreach vt $vt_tags {
    foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SEQ_*_220123.lib SIMPLE_*_211120.lib.gz} {
      set pattern [string map [list * ${vt}VT_${tag}_nldm] $group]
      lappend files $lib_dir/asap7sc7p5t_$pattern
    }
  }
  foreach macro $macro_masters {
    lappend files $lib_dir/$macro.lib
  }
  foreach file $files {
    read_liberty {*}$corner_option $file
  }
  dict set corner_libraries $corner $files
}

# DESIGN
if {[info exists load_netlist]} {
  read_verilog $load_netlist
  link_design redm
} else {
  read_db $load_db
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# PARASITICS
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
if {![info exists load_netlist]} {
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# MODES
# The first corner's scenes take the functional mode. The shift mode gets one scene for each corner.
if {[info exists load_corners]} {
  read_sdc -mode func $::env(SDC_FUNC)
  read_sdc -mode shift $::env(SDC_SHIFT)
  foreach {corner tag} $timing_corners {
    define_scene shift_$corner -mode shift -liberty [dict get $corner_libraries $corner]
  }
}

# DESIGN RULES ON THE MODE PORTS
# Case analysis holds scan_en and scan_mode in every mode, so the timer gives their trees no slew, while the
# sign-off's timer still checks those slews. Design rules are repaired and counted with the case values lifted, and
# the constraints are read again afterwards.
proc read_mode_constraints {} {
  if {[info exists ::load_corners]} {
    read_sdc -mode func $::env(SDC_FUNC)
    read_sdc -mode shift $::env(SDC_SHIFT)
  } else {
    read_sdc $::env(SDC_FUNC)
  }
}

proc repair_design_rules {args} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design {*}$args
  read_mode_constraints
}

proc design_rule_violations {} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set counts [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  read_mode_constraints
  return $counts
}
