set_thread_count $::env(THREADS)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set macro_masters {fakeram_256x64 fakeregfile_128x64}
set out_dir $::env(POWER_DIR)

# LIBRARIES
# Both runs are judged at the typical corner, where the sign-off takes its own power figure.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SEQ_*_220123.lib SIMPLE_*_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list * ${vt}_TT_nldm] $group]
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

# LAYOUT
read_def $::env(POWER_DEF)
set block [ord::get_db_block]

# PARASITICS
# A routed layout is extracted with the platform's rules. A placed one gets the placement estimate, and the
# figures are then marked as such.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  puts "idle_power: parasitics extracted from the routed wires"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "idle_power: parasitics estimated from placement (no routed wires)"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# ACTIVITY
# Both activity files come from simulations of this netlist and name the same pins, so the second one replaces
# every activity that the first one set.
foreach run {full idle} {
  read_saif -scope $::env(POWER_SCOPE_[string toupper $run]) $out_dir/${run}_pins.saif
  report_activity_annotation > $out_dir/${run}_annotation.rpt
  report_power -format json > $out_dir/${run}_power.json
  report_power > $out_dir/${run}_power.rpt
  puts "idle_power: $run run reported"
}
