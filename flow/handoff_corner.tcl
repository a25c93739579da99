set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out $::env(HANDOFF_DIR)
set corner [string toupper $::env(HANDOFF_CORNER)]
set view redm_[string tolower $corner]

# One corner per session. With several loaded, the model takes the slow corner's clock-to-output at each of
# them, which hides hold misses at the top. Without a corner list the loader reads slow_corner's views alone.
set slow_corner $corner
set load_db $::env(FINAL_DB)
source $flow_dir/load.tcl

# PARASITICS
# ASAP7 has one set of extraction rules, so every corner's SPEF comes from the same rules file. The timer reads
# the written file back, so that the model and the SPEF agree.
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/$view.spef
read_spef $out/$view.spef

# TIMING MODEL
# The constraints are a copy without set_driving_cell, because the model would count the clock port's driver
# into every arc. Only the functional mode is modelled.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
write_timing_model -library_name $view -cell_name redm $out/$view.lib
