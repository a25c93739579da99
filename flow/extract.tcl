source $::env(FLOW_SETTINGS)

# The router's own extraction reads about 9% more capacitance than the sign-off's extractor on the same rules, so
# routed timing in the flow comes from this session's extraction of the written DEF.
read_lef $tech_lef
foreach vt $vt_tags { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro $macro_masters { read_lef $platform_dir/lef/$macro.lef }
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
read_def $::env(EXTRACT_DEF)

# The platform's resistances, cuts included
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(EXTRACT_SPEF)
