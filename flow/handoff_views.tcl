set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out $::env(HANDOFF_DIR)

# Port budgets count from a register whose clock arrival lies near the mean at every corner loaded, so the
# constraints are written with all three handed-off corners in one session.
set timing_corners {slow SS typical TT fast FF}
set load_corners 1
set ::clock_tree_built 1
set load_db $::env(FINAL_DB)
source $flow_dir/load.tcl

# NETLISTS
# Fillers, taps and decaps have no timing view, so the logical netlist leaves them out. The supply netlist keeps
# every cell for LVS.
set physical_only {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {![$master isBlock] && ![llength [get_lib_cells -quiet [$master getName]]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/redm.v
write_verilog -include_pwr_gnd $out/redm_pg.v

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $out/redm.lef

# CONSTRAINTS
foreach mode {func shift} {
  set_mode $mode
  write_sdc $out/redm_$mode.sdc
}
