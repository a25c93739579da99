set_thread_count $::env(THREADS)

# LIBRARIES
read_lef $tech_lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}

set lib_dir $platform_dir/lib/NLDM
foreach vt $vt_tags {
  foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SEQ_*_220123.lib SIMPLE_*_211120.lib.gz} {
    set pattern [string map [list * ${vt}VT_${slow_corner}_nldm] $group]
    read_liberty $lib_dir/asap7sc7p5t_$pattern
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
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
