set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set load_netlist $::env(NETLIST)
source $flow_dir/load.tcl
read_sdc $::env(SDC_FUNC)

proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }
proc master_area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# MEASURED AREA
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regsub "^$scan_swap_from\$" [$master getName] $scan_swap_to scan_name]} {
    set scan_area [expr {$scan_area + [master_area [$db findMaster $scan_name]] - [master_area $master]}]
    incr flop_count
  }
}

# CORE OUTLINE
# Taps depend on the outline, so the outline is worked out twice.
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} { break }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set tap_area [master_area [$db findMaster $tap_master]]
set tap_cells 0
for {set pass 0} {$pass < 2} {incr pass} {
  set tap_total [expr {$tap_cells * $tap_area}]
  set core_area [expr {($cell_area + $scan_area + $tap_total + $macro_area) / $core_utilization}]
  set core_height [snap_up [expr {sqrt($core_area / $core_aspect)}] $macro_grid]
  set core_width [snap_up [expr {$core_height * $core_aspect}] $site_width]
  set rows [expr {int($core_height / $row_height)}]
  set tap_cells [expr {$rows * (int(ceil($core_width / $tap_distance)) + 2)}]
}
set die_height [expr {$core_height + 2 * $core_margin}]
set die_width [snap_up [expr {$die_height * $die_aspect}] [expr {2 * $site_width}]]
set core_margin_x [expr {($die_width - $core_width) / 2}]
puts [format "floorplan: cells %.1f um2, scan swap %+.1f um2 (%d flops), taps %.1f um2, macros %.1f um2" \
  $cell_area $scan_area $flop_count $tap_total $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin [expr {$core_margin_x + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set core_lx $core_margin_x
set core_ly $core_margin
set core_ux [expr {$core_margin_x + $core_width}]
set core_uy [expr {$core_margin + $core_height}]

# MACRO SIZES AND CHANNELS
proc signal_pins {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr count }
  }
  return $count
}
proc input_pins {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} { incr count }
  }
  return $count
}
proc pin_logic_area {master_name} {
  global block
  set area 0.0
  set macros 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} { continue }
    incr macros
    set neighbours {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
      # Clock and broadcast nets reach far beyond the macro and are left out.
      if {[$net getITermCount] > 8} { continue }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {![[$cell getMaster] isBlock]} { dict set neighbours [$cell getId] $cell }
      }
    }
    dict for {id cell} $neighbours {
      set area [expr {$area + [master_area [$cell getMaster]]}]
    }
  }
  expr {$area / max(1, $macros)}
}

set bank [$db findMaster $bank_master]
set bank_width [expr {double([$bank getWidth]) / $dbu}]
set bank_height [expr {double([$bank getHeight]) / $dbu}]
set rob [$db findMaster $rob_master]
set rob_width [expr {double([$rob getWidth]) / $dbu}]
set rob_height [expr {double([$rob getHeight]) / $dbu}]
set hold_area [master_area [$db findMaster $hold_buffer_master]]

set banks {}
set robs {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] getName] eq $bank_master && [regexp {^g_bank\[(\d+)\]} $name -> index]} {
    lappend banks [list $index $inst]
  }
  if {[[$inst getMaster] getName] eq $rob_master && [regexp {^g_lane\[(\d+)\]} $name -> index]} {
    lappend robs [list $index $inst]
  }
}
set banks [lsort -integer -index 0 $banks]
set robs [lsort -integer -index 0 $robs]
set bank_count [llength $banks]
puts "floorplan: $bank_count grid banks, [llength $robs] reorder buffers"

# A channel must turn every pin of its macros onto a vertical track, and hold the cells wired to those pins and
# their hold buffers.
set bank_cells [expr {[pin_logic_area $bank_master] + [input_pins $bank] * $hold_buffers_per_input * $hold_area}]
set bank_channel_routes [expr {2.0 * [signal_pins $bank] / $channel_tracks_per_um}]
set bank_channel_cells [expr {2.0 * $bank_cells / ($channel_density * $bank_height) + 2 * $macro_halo}]
set bank_channel [snap_up [expr {max($bank_channel_routes, $bank_channel_cells)}] 1.08]

set rob_cells [expr {[pin_logic_area $rob_master] + [input_pins $rob] * $hold_buffers_per_input * $hold_area}]
set rob_channel_routes [expr {1.0 * [signal_pins $rob] / $channel_tracks_per_um}]
set rob_channel_cells [expr {$rob_cells / ($channel_density * $rob_height) + 2 * $macro_halo}]
set rob_channel [snap_up [expr {max($rob_channel_routes, $rob_channel_cells)}] 1.08]
puts [format "floorplan: bank channel %.2f um (routes %.2f, cells %.2f), reorder channel %.2f um (routes %.2f, cells %.2f)" \
  $bank_channel $bank_channel_routes $bank_channel_cells $rob_channel $rob_channel_routes $rob_channel_cells]

# GRID BANKS
# Each row is split into units: a facing pair (MY, channel, R0) or, for an odd row, one R0 bank behind its channel.
# Units are spread evenly along the row with equal gaps at both ends.
proc place_bank_row {row_banks y} {
  global core_lx core_width bank_width bank_height bank_channel site_width macro_grid channels
  set units {}
  for {set i 0} {$i + 1 < [llength $row_banks]} {incr i 2} {
    lappend units [list pair [lindex $row_banks $i] [lindex $row_banks [expr {$i + 1}]]]
  }
  if {[llength $row_banks] % 2} {
    lappend units [list single [lindex $row_banks end]]
  }
  set used 0.0
  foreach unit $units {
    set used [expr {$used + $bank_channel + $bank_width * ([llength $unit] - 1)}]
  }
  set gap [expr {($core_width - $used) / ([llength $units] + 1)}]
  if {$gap < 0} { error "bank row needs [format %.1f $used] um, core is [format %.1f $core_width] um" }
  set x [expr {$core_lx + $gap}]
  foreach unit $units {
    set x [snap_down $x $site_width]
    if {[lindex $unit 0] eq "pair"} {
      place_macro -macro_name [[lindex $unit 1 1] getName] -location [list $x $y] -orientation MY
      set channel_lx [expr {$x + $bank_width}]
      set x [snap_up [expr {$x + $bank_width + $bank_channel}] $site_width]
      place_macro -macro_name [[lindex $unit 2 1] getName] -location [list $x $y] -orientation R0
      lappend channels [list $channel_lx $x $y [expr {$y + $bank_height}] [lindex $unit 1 0] [lindex $unit 2 0]]
      set x [expr {$x + $bank_width + $gap}]
    } else {
      set channel_lx $x
      set x [snap_up [expr {$x + $bank_channel}] $site_width]
      place_macro -macro_name [[lindex $unit 1 1] getName] -location [list $x $y] -orientation R0
      lappend channels [list $channel_lx $x $y [expr {$y + $bank_height}] [lindex $unit 1 0]]
      set x [expr {$x + $bank_width + $gap}]
    }
  }
  return $gap
}

set channels {}
set half [expr {($bank_count + 1) / 2}]
set south_banks [lrange $banks 0 [expr {$half - 1}]]
set north_banks [lrange $banks $half end]
# Macro origins stand on the die's grid, which the core's edges need not follow.
set south_y [snap_up $core_ly $macro_grid]
set north_y [snap_down [expr {$core_uy - $bank_height}] $macro_grid]
set south_gap [place_bank_row $south_banks $south_y]
set north_gap [place_bank_row $north_banks $north_y]
puts [format "floorplan: bank rows at y %.2f and %.2f, gaps %.2f and %.2f um" $south_y $north_y $south_gap $north_gap]


# REORDER BUFFERS
# They stand side by side at the east end of the centre band, pins west, and step down from lane 0 so that each lane's
# port pins can sit level with its own buffer.
set band_lo [expr {$south_y + $bank_height + $macro_halo}]
set band_hi [expr {$north_y - $macro_halo}]
set rob_count [llength $robs]
set rob_step [expr {min($rob_step_limit, ($band_hi - $band_lo - $rob_height) / max(1, $rob_count - 1))}]
if {$rob_step < 0} { error "centre band of [format %.1f [expr {$band_hi - $band_lo}]] um is lower than a reorder buffer" }
set rob_step [snap_down $rob_step $macro_grid]
set rob_top [snap_down $band_hi $macro_grid]
# The pins are reached from M5, so each west edge lies on an M5 track, on the site grid and clear of the core M5
# straps. Edges 1.0 and 1.3 um east of a strap left the router markers at every pin row there that it could not clear.
set m5_grid [$block findTrackGrid [[$db getTech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_track_origin m5_track_count m5_track_step
proc strap_clear_edge {x} {
  global core_lx m5_offset m5_pitch rob_strap_clearance dbu m5_track_origin m5_track_step site_width
  set site [expr {round($site_width * $dbu)}]
  set core [expr {round($core_lx * $dbu)}]
  set start [expr {$core + (round($x * $dbu) - $core) / $site * $site}]
  for {set sites 0} {$sites < 4000} {incr sites} {
    foreach candidate [list [expr {$start + $sites * $site}] [expr {$start - $sites * $site}]] {
      if {($candidate - $m5_track_origin) % $m5_track_step != 0} { continue }
      set edge [expr {double($candidate) / $dbu}]
      set gap [expr {fmod($edge - $core_lx - $m5_offset + 100 * $m5_pitch, $m5_pitch)}]
      if {$gap >= [lindex $rob_strap_clearance 0] && $gap <= $m5_pitch - [lindex $rob_strap_clearance 1]} {
        return $edge
      }
    }
  }
  error "no edge on the site and M5 track grids clear of the M5 straps near x $x"
}

set x [expr {$core_ux - $east_strip}]
set lane_spans {}
foreach entry $robs {
  lassign $entry index inst
  set x [strap_clear_edge [snap_down [expr {$x - $rob_width}] $site_width]]
  set y [snap_down [expr {$rob_top - $rob_height - $index * $rob_step}] $macro_grid]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  dict set lane_spans $index [list $y [expr {$y + $rob_height}]]
  set x [expr {$x - $rob_channel}]
}
puts [format "floorplan: reorder buffers step %.2f um, westmost channel ends at x %.2f" $rob_step $x]

# TAPS AND ROWS
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# SCAN SWAP
# The scan flop has more pins than the plain one, so each flop is rebuilt under its own name with its nets.
set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![regsub "^$scan_swap_from\$" $old_master $scan_swap_to scan_name]} { continue }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}
puts "floorplan: $swapped flops swapped to scan flops"

# BANK PORT FENCES
# Each channel holds the bank ports and wrapper logic of the banks on either side of it. The fence is inclusive,
# so other cells may use what room is left. It comes after the swap, which rebuilds the flops.
set bank_ports {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  if {[regexp {^g_bank\[(\d+)\]\.} [string map {\\ {}} [$inst getName]] -> index]} {
    dict lappend bank_ports $index $inst
  }
}
foreach channel $channels {
  lassign $channel channel_lx channel_ux channel_ly channel_uy
  set name "bank_port_channel_[join [lrange $channel 4 end] _]"
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($channel_lx * $dbu)}] [expr {round($channel_ly * $dbu)}] \
    [expr {round($channel_ux * $dbu)}] [expr {round($channel_uy * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach index [lrange $channel 4 end] {
    if {![dict exists $bank_ports $index]} { error "bank $index has no bank port cells" }
    foreach inst [dict get $bank_ports $index] { $group addInst $inst }
  }
}
puts "floorplan: [llength $channels] bank port fences"

# PINS
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -unique $names]
}
proc span {from to} { format "%.3f-%.3f" $from $to }

set middle_x [expr {$die_width / 2}]
set middle_y [expr {$die_height / 2}]
set_io_pin_constraint -pin_names [port_names {core_clk core_rst_n}] \
  -region top:[span [expr {$middle_x - $clock_pin_span / 2}] [expr {$middle_x + $clock_pin_span / 2}]]
set_io_pin_constraint -pin_names [port_names {fft_clk fft_rst_n}] \
  -region left:[span [expr {$middle_y - $clock_pin_span / 2}] [expr {$middle_y + $clock_pin_span / 2}]]

set north_ports [port_names [dict get $pin_sides north]]
set north_ports [lsearch -all -inline -not -regexp $north_ports {^core_(clk|rst_n)$}]
set_io_pin_constraint -pin_names $north_ports -region top:*
set west_ports [port_names [dict get $pin_sides west]]
set west_ports [lsearch -all -inline -not -regexp $west_ports {^fft_(clk|rst_n)$}]
set_io_pin_constraint -pin_names $west_ports -region left:*

# Each lane takes its own slice of the east edge, lane 0 highest like its reorder buffer, and the slices are centred
# on the buffers. A slice is one buffer step high, or what the lane's pins need at two tracks apart on both layers.
set lane_pin_count [expr {4 + 6 + 4 + 64}]
set pins_per_um 0.0
foreach layer $pin_layers_hor {
  set pitch [expr {double([[[$db getTech] findLayer $layer] getPitch]) / $dbu}]
  set pins_per_um [expr {$pins_per_um + 1.0 / (2 * $pitch)}]
}
set slice [expr {max($rob_step, 1.5 * $lane_pin_count / $pins_per_um)}]
set lane_tops {}
set lane_bottoms {}
dict for {index span} $lane_spans {
  lappend lane_tops [lindex $span 1]
  lappend lane_bottoms [lindex $span 0]
}
set lanes_centre [expr {([tcl::mathfunc::max {*}$lane_tops] + [tcl::mathfunc::min {*}$lane_bottoms]) / 2}]
set lane_top [expr {$lanes_centre + $slice * $rob_count / 2}]
foreach index [lsort -integer [dict keys $lane_spans]] {
  set slice_hi [expr {$lane_top - $index * $slice}]
  set slice_lo [expr {$slice_hi - $slice}]
  set lane_ports {}
  foreach bus {pdcch_valid pdcch_ready pdcch_first pdcch_last} {
    lappend lane_ports "$bus\[$index\]"
  }
  for {set bit 0} {$bit < 6} {incr bit} { lappend lane_ports "pdcch_cand\[[expr {$index * 6 + $bit}]\]" }
  for {set bit 0} {$bit < 4} {incr bit} { lappend lane_ports "pdcch_occ\[[expr {$index * 4 + $bit}]\]" }
  for {set bit 0} {$bit < 64} {incr bit} { lappend lane_ports "pdcch_data\[[expr {$index * 64 + $bit}]\]" }
  set_io_pin_constraint -pin_names $lane_ports -region right:[span $slice_lo $slice_hi]
}
set lane_bottom [expr {$lane_top - $slice * $rob_count}]
puts [format "floorplan: lane pin slices %.2f um high from y %.2f down to %.2f" $slice $lane_top $lane_bottom]
set_io_pin_constraint -pin_names [port_names {pdsch_*}] -region right:[span $core_ly $lane_bottom]

place_pins -hor_layers $pin_layers_hor -ver_layers $pin_layers_ver

# SUPPLY GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $mesh_pitch -offset [expr {$mesh_offset + ($mesh_width - $m7_width) / 2}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# M5 straps over each macro reach its M4 rails.
set strap_halo [expr {$macro_halo / 2}]
define_pdn_grid -name macros -macro -cells $macro_masters -halo [list $strap_halo $strap_halo $strap_halo $strap_halo]
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch -offset [expr {$macro_m5_pitch / 2}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
pdngen

write_db $::env(BUILD_DIR)/1_floorplan.odb
