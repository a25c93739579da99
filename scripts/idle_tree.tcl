set_thread_count $::env(THREADS)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set macro_masters {fakeram_256x64 fakeregfile_128x64}

# LIBRARIES
# The same views, corner and parasitics as the idle power check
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

read_def $::env(POWER_DIR)/layout.def
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# IDLE POWER BY INSTANCE
read_saif -scope $::env(POWER_SCOPE_IDLE) $::env(POWER_DIR)/idle_pins.saif
report_power
report_power -instances [get_cells *] -digits 9 > $::env(TREE_DIR)/idle_instances.rpt
puts "idle_tree: instance report written"
