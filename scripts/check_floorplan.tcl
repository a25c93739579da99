# TARGETS
set target_utilization 52.0
set utilization_tolerance 2.0
set target_aspect 1.6
set aspect_tolerance 0.01
set die_aspect_tolerance 0.001
set height_step 2.16
set least_halo 2.0
set chain_count 16
set bank_range {12 18}
set rob_count 5
set signal_top M7
set supply_layers {M8 M9}
set sides {
  north {core_clk core_rst_n scan_en scan_mode scan_in* scan_out* cfg_* status_*}
  west  {fft_clk fft_rst_n fft_*}
  east  {pdcch_* pdsch_*}
}
set middle_pins {core_clk north fft_clk west core_rst_n north fft_rst_n west}

set failures 0
proc result {ok what} {
  global failures
  if {$ok} { puts "PASS $what" } else { puts "FAIL $what"; incr failures }
}
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}
proc plain_name {inst} { string map {\\ {}} [$inst getName] }

if {[catch {
  set def_file $::env(PLACED_DEF)
  set settings_file $::env(FLOW_SETTINGS)
  set chains_file $::env(SCAN_CHAINS)
  source $settings_file

  # LIBRARIES AND LAYOUT
  read_lef $tech_lef
  foreach vt $vt_tags { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
  foreach macro $macro_masters { read_lef $platform_dir/lef/$macro.lef }
  read_def $def_file
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDefUnits]

  # OUTLINE
  set rows [$block getRows]
  if {[llength $rows] == 0} { error "the layout has no rows" }
  set core_lx 1e18; set core_ly 1e18; set core_ux -1e18; set core_uy -1e18
  foreach row $rows {
    set box [$row getBBox]
    set core_lx [expr {min($core_lx, [$box xMin])}]
    set core_ly [expr {min($core_ly, [$box yMin])}]
    set core_ux [expr {max($core_ux, [$box xMax])}]
    set core_uy [expr {max($core_uy, [$box yMax])}]
  }
  set core_width [um [expr {$core_ux - $core_lx}]]
  set core_height [um [expr {$core_uy - $core_ly}]]
  set aspect [expr {$core_width / $core_height}]
  result [expr {abs($aspect - $target_aspect) <= $aspect_tolerance * $target_aspect}] \
    [format "aspect %.3f (core %.2f x %.2f um), target %.2f within %.0f%%" $aspect $core_width $core_height $target_aspect [expr {$aspect_tolerance * 100}]]
  result [expr {abs($core_aspect - $target_aspect) < 1e-6}] "settings aspect $core_aspect"
  set die [$block getDieArea]
  set die_width [um [$die dx]]
  set die_height [um [$die dy]]
  set die_ratio [expr {$die_width / $die_height}]
  result [expr {abs($die_ratio - $target_aspect) <= $die_aspect_tolerance * $target_aspect}] \
    [format "die aspect %.4f (die %.3f x %.3f um, %.0f um2), target %.2f within %.1f%%" $die_ratio $die_width $die_height \
      [expr {$die_width * $die_height}] $target_aspect [expr {$die_aspect_tolerance * 100}]]

  # UTILIZATION
  set cell_area 0.0
  set macros {}
  set cells {}
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} { incr unplaced }
    if {[string match FILLER* [$master getName]]} { continue }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { lappend macros $inst } else { lappend cells $inst }
  }
  set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
  result [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "utilization %.1f%% of the core with cells, taps and macros, target %.0f%% within %.0f points" $utilization $target_utilization $utilization_tolerance]
  result [expr {$unplaced == 0}] "$unplaced instances unplaced"

  # The core height moves in steps of the macro grid, so the core is the smallest such 1.6:1 core that keeps the
  # placed design at or under the target. One step smaller must push the design over it.
  set smaller_height [expr {$core_height - $height_step}]
  set smaller_utilization [expr {$utilization * $core_width * $core_height / ($smaller_height * $smaller_height * $target_aspect)}]
  result [expr {$smaller_utilization > $target_utilization}] \
    [format "core one %.2f um step lower would hold the design at %.1f%%, over the %.0f%% target" \
      $height_step $smaller_utilization $target_utilization]

  # MACROS
  set banks {}
  set robs {}
  foreach inst $macros {
    set name [plain_name $inst]
    set master [[$inst getMaster] getName]
    if {$master eq $bank_master && [regexp {^g_bank\[\d+\]\.u_grid_bank\.u_ram$} $name]} { lappend banks $inst }
    if {$master eq $rob_master && [regexp {^g_lane\[\d+\]\.u_reorder_buffer\.u_rob_ram\.u_ram$} $name]} { lappend robs $inst }
  }
  set bank_count [llength $banks]
  lassign $bank_range bank_least bank_most
  result [expr {$bank_count >= $bank_least && $bank_count <= $bank_most}] "$bank_count grid banks, range $bank_range"
  result [expr {[llength $robs] == $rob_count}] "[llength $robs] reorder buffers"
  result [expr {[llength $macros] == $bank_count + $rob_count && [llength $macros] == $bank_count + [llength $robs]}] \
    "[llength $macros] macros, [expr {$bank_count + $rob_count}] expected"

  set site_width [[lindex $rows 0] getSpacing]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  foreach inst $macros {
    set box [$inst getBBox]
    set status [$inst getPlacementStatus]
    set inside [expr {[$box xMin] >= $core_lx && [$box yMin] >= $core_ly && [$box xMax] <= $core_ux && [$box yMax] <= $core_uy}]
    set on_grid [expr {([$box xMin] - $core_lx) % $site_width == 0 && ([$box yMin] - $core_ly) % $row_height == 0}]
    if {!($inside && $on_grid && $status in {FIRM LOCKED COVER})} {
      result 0 "macro [plain_name $inst] status $status, inside core $inside, on placement grid $on_grid"
    }
  }
  set clean 1
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set a [[lindex $macros $i] getBBox]
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} { set clean 0 }
    }
  }
  result $clean "macros do not overlap"

  # HALOS
  # No standard cell may stand within the halo of a macro.
  result [expr {$macro_halo >= $least_halo}] "settings halo $macro_halo um, at least $least_halo"
  set halo [expr {round($macro_halo * $dbu) - 1}]
  set intruders 0
  foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
      set m [$macro getBBox]
      if {[$box xMin] < [$m xMax] + $halo && [$m xMin] - $halo < [$box xMax] &&
          [$box yMin] < [$m yMax] + $halo && [$m yMin] - $halo < [$box yMax]} {
        if {$intruders < 5} { puts "  [plain_name $inst] stands within the halo of [plain_name $macro]" }
        incr intruders
      }
    }
  }
  result [expr {$intruders == 0}] "$intruders standard cells within $macro_halo um of a macro"

  # ORIENTATION
  # Banks form rows along the north and south edges. In each row, seen west to east, an MY bank faces the R0 bank after
  # it across a channel; an odd row ends on one R0 bank.
  set row_banks {}
  foreach inst $banks {
    dict lappend row_banks [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] $inst]
  }
  result [expr {[dict size $row_banks] == 2}] "banks stand in [dict size $row_banks] rows"
  set row_edges {}
  dict for {y entries} $row_banks {
    set entries [lsort -integer -index 0 $entries]
    set faced 1
    set i 0
    while {$i < [llength $entries]} {
      set first [lindex $entries $i 1]
      if {$i + 1 == [llength $entries]} {
        if {[$first getOrient] ne "R0"} { set faced 0 }
        incr i
        continue
      }
      set second [lindex $entries [expr {$i + 1}] 1]
      set channel [um [expr {[[$second getBBox] xMin] - [[$first getBBox] xMax]}]]
      if {[$first getOrient] ne "MY" || [$second getOrient] ne "R0" || $channel < 2 * $macro_halo} {
        puts "  [plain_name $first] [$first getOrient] and [plain_name $second] [$second getOrient], channel $channel um"
        set faced 0
      }
      incr i 2
    }
    set count [llength $entries]
    set even [expr {abs($count - $bank_count / 2.0) <= 0.5}]
    result [expr {$faced && $even}] "bank row at y [um $y]: $count banks in facing pairs, MY then R0"
    set top [[[lindex $entries 0 1] getBBox] yMax]
    lappend row_edges [um [expr {min($y - $core_ly, $core_uy - $top)}]]
  }
  set flush 1
  foreach edge $row_edges { if {$edge > 2.16 + 1e-6} { set flush 0 } }
  result $flush "bank rows lie along the south and north core edges, gaps $row_edges um"

  # Every bank port and wrapper cell stands on its bank's pin side, between the pin edge and the next macro, within the bank's
  # height.
  set bank_of {}
  foreach inst $banks {
    regexp {^g_bank\[(\d+)\]} [plain_name $inst] -> index
    dict set bank_of $index $inst
  }
  set port_cells 0
  set strays 0
  foreach inst $cells {
    if {![regexp {^g_bank\[(\d+)\]\.} [plain_name $inst] -> index]} { continue }
    incr port_cells
    if {![dict exists $bank_of $index]} { incr strays; continue }
    set bank [dict get $bank_of $index]
    set m [$bank getBBox]
    set box [$inst getBBox]
    if {[$bank getOrient] eq "MY"} {
      set lo [$m xMax]
      set hi $core_ux
      foreach other $macros {
        set o [$other getBBox]
        if {[$o xMin] >= [$m xMax] && [$o yMin] < [$m yMax] && [$m yMin] < [$o yMax]} { set hi [expr {min($hi, [$o xMin])}] }
      }
    } else {
      set hi [$m xMin]
      set lo $core_lx
      foreach other $macros {
        set o [$other getBBox]
        if {[$o xMax] <= [$m xMin] && [$o yMin] < [$m yMax] && [$m yMin] < [$o yMax]} { set lo [expr {max($lo, [$o xMax])}] }
      }
    }
    if {[$box xMin] < $lo || [$box xMax] > $hi || [$box yMin] < [$m yMin] || [$box yMax] > [$m yMax]} {
      if {$strays < 3} { puts "  [plain_name $inst] stands outside the channel of [plain_name $bank]" }
      incr strays
    }
  }
  result [expr {$port_cells > 0 && $strays == 0}] "$strays of $port_cells bank port and wrapper cells outside their bank's channel"

  set west_facing 1
  set rob_spans {}
  foreach inst $robs {
    if {[$inst getOrient] ni {R0 MX}} { set west_facing 0 }
    regexp {^g_lane\[(\d+)\]} [plain_name $inst] -> lane
    dict set rob_spans $lane [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
  result $west_facing "reorder buffers face west"
  set bank_xs {}
  set rob_xs {}
  foreach inst $banks { lappend bank_xs [[$inst getBBox] xMax] }
  foreach inst $robs { lappend rob_xs [[$inst getBBox] xMin] }
  set core_middle_x [expr {($core_lx + $core_ux) / 2}]
  set band 1
  foreach inst $robs {
    set box [$inst getBBox]
    if {[$box xMin] < $core_middle_x} { set band 0 }
    foreach bank $banks {
      set b [$bank getBBox]
      if {[$box yMin] < [$b yMax] && [$b yMin] < [$box yMax]} { set band 0 }
    }
  }
  result $band "reorder buffers stand in the east half of the centre band"

  # PINS
  set die [$block getDieArea]
  set side_of {}
  set unmatched {}
  set misplaced {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set want {}
    dict for {side patterns} $sides {
      foreach pattern $patterns {
        if {[string match $pattern $name] && $want eq {}} { set want $side }
      }
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} { lappend unmatched $name; continue }
    set box [[lindex $pins 0] getBBox]
    set got {}
    if {[$box yMax] >= [$die yMax]} { set got north }
    if {[$box yMin] <= [$die yMin]} { set got south }
    if {[$box xMin] <= [$die xMin]} { set got west }
    if {[$box xMax] >= [$die xMax]} { set got east }
    if {$want eq {}} { lappend unmatched $name; continue }
    if {$got ne $want} { lappend misplaced "$name ($got)" }
    dict set side_of $name [list $got [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach layer_box [[lindex $pins 0] getBoxes] {
      set layer [[$layer_box getTechLayer] getName]
      if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $signal_top] getRoutingLevel]} {
        lappend misplaced "$name (on $layer)"
      }
    }
  }
  result [expr {[llength $unmatched] == 0}] "[llength $unmatched] ports outside the interface table [lrange $unmatched 0 4]"
  result [expr {[llength $misplaced] == 0}] "[llength $misplaced] ports on the wrong edge or above $signal_top [lrange $misplaced 0 4]"
  dict for {name side} $middle_pins {
    if {![dict exists $side_of $name]} { result 0 "$name has no pin"; continue }
    lassign [dict get $side_of $name] got x y
    if {$side eq "north"} {
      set offset [expr {abs($x - ([$die xMin] + [$die xMax]) / 2.0) / ([$die xMax] - [$die xMin])}]
    } else {
      set offset [expr {abs($y - ([$die yMin] + [$die yMax]) / 2.0) / ([$die yMax] - [$die yMin])}]
    }
    result [expr {$got eq $side && $offset <= 0.05}] [format "%s on the %s edge, %.1f%% from its middle" $name $got [expr {$offset * 100}]]
  }

  # Each lane's pins take a span of the east edge of their own, level with part of its reorder buffer.
  set lane_spans {}
  dict for {name entry} $side_of {
    if {[regexp {^pdcch_(\w+)\[(\d+)\]$} $name -> bus bit]} {
      set width [dict get {valid 1 ready 1 first 1 last 1 cand 6 occ 4 data 64} $bus]
      set lane [expr {$bit / $width}]
      set y [lindex $entry 2]
      if {![dict exists $lane_spans $lane]} { dict set lane_spans $lane [list $y $y] }
      lassign [dict get $lane_spans $lane] lo hi
      dict set lane_spans $lane [list [expr {min($lo, $y)}] [expr {max($hi, $y)}]]
    }
  }
  set lanes_apart 1
  dict for {lane span} $lane_spans {
    lassign $span lo hi
    dict for {other other_span} $lane_spans {
      if {$other != $lane && [lindex $other_span 0] <= $hi && $lo <= [lindex $other_span 1]} { set lanes_apart 0 }
    }
    if {[dict exists $rob_spans $lane]} {
      lassign [dict get $rob_spans $lane] rob_lo rob_hi
      if {$hi < $rob_lo || $lo > $rob_hi} { set lanes_apart 0 }
    } else {
      set lanes_apart 0
    }
  }
  result [expr {$lanes_apart && [dict size $lane_spans] == $rob_count}] "each lane's pins sit together beside its reorder buffer"

  # LAYERS
  lassign $signal_layers signal_low signal_high
  result [expr {$signal_high eq $signal_top && [[$tech findLayer $signal_low] getRoutingLevel] >= 1}] \
    "settings signal layers $signal_low to $signal_high, top $signal_top"
  result [expr {$supply_layers eq [lsort $supply_layers] && $supply_layers eq {M8 M9}}] "settings supply mesh on $supply_layers"
  result [expr {$supply_pin_layer eq [lindex $supply_layers end]}] "settings supply pins on $supply_pin_layer"
  foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} { result 0 "no $supply net"; continue }
    set layers {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} { dict set layers [[$box getTechLayer] getName] 1 }
      }
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { dict set pin_layers [[$box getTechLayer] getName] 1 }
      }
    }
    set mesh [expr {[dict exists $layers M8] && [dict exists $layers M9]}]
    result [expr {$mesh && [dict keys $pin_layers] eq $supply_pin_layer}] \
      "$supply straps on [lsort [dict keys $layers]], pins on [dict keys $pin_layers]"
  }

  # SCAN CHAINS
  # Chains are traced in the layout from each scan input through SI and QN, and through the buffers and inverter
  # pairs that repair added. Loads behind an odd number of inverters carry the inverse and are not counted.
  proc loads_of {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set flip [regexp {^(INV|CKINV)} $master]
      if {$flip || [regexp {^(BUF|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend found {*}[loads_of [$out getNet] [expr {$inverted ^ $flip}]]
          }
        }
      } elseif {!$inverted} {
        lappend found [list iterm $iterm]
      }
    }
    if {!$inverted} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list bterm $bterm] }
      }
    }
    return $found
  }
  proc clock_source {net} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : {}}]
      if {$pin eq {}} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set pin $input }
        }
      }
      if {$pin ne {} && [$pin getNet] ne "NULL"} { return [clock_source [$pin getNet]] }
    }
    return {}
  }

  set file_chains {}
  set channel [open $chains_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\S+) (\S+) (\S+) (\d+)$} $line -> in_port out_port clock length]} {
      set current $in_port
      dict set file_chains $current [list $out_port $clock $length {}]
    } elseif {[regexp {^\s+(\S+) \S+ \S+( lockup)?$} $line -> name]} {
      set entry [dict get $file_chains $current]
      lset entry 3 [concat [lindex $entry 3] [list $name]]
      dict set file_chains $current $entry
    } elseif {[string trim $line] ne {}} {
      error "unread line in $chains_file: $line"
    }
  }
  close $channel

  set scan_flops {}
  foreach inst $cells {
    if {[$inst findITerm SI] ne "NULL"} { dict set scan_flops [$inst getName] 0 }
  }
  result [expr {[dict size $file_chains] == $chain_count}] "[dict size $file_chains] chains in $chains_file"

  set domain_flops {}
  set chain_lengths {}
  set lockups [dict create]
  set latch_list {}
  set traced_ok 1
  for {set i 0} {$i < $chain_count} {incr i} {
    set in_port "scan_in\[$i\]"
    set out_port "scan_out\[$i\]"
    set order {}
    set net [[$block findBTerm $in_port] getNet]
    set ended 0
    while {$net ne "NULL" && !$ended} {
      set next {}
      foreach load [loads_of $net] {
        lassign $load kind object
        if {$kind eq "bterm"} {
          if {[$object getName] eq $out_port} { set ended 1 } else { set next wrong }
        } elseif {[[$object getMTerm] getName] eq "SI"} {
          lappend next $object
        } elseif {[[$object getMTerm] getName] eq "D" && [string match $scan_lockup_pattern [[[$object getInst] getMaster] getName]]} {
          lappend next $object
        }
      }
      if {$ended} { break }
      if {[llength $next] != 1 || $next eq "wrong"} { break }
      set inst [[lindex $next 0] getInst]
      # A lockup latch passes the chain on from D to Q. It must stand between two flops and be clocked from the
      # flop after it.
      if {[[[lindex $next 0] getMTerm] getName] eq "D"} {
        if {[dict exists $lockups [$inst getName]] || [llength $order] == 0 || [lindex $order end] in $latch_list} {
          result 0 "lockup latch [plain_name $inst] in chain $in_port is used twice, leads the chain or follows a latch"
          break
        }
        dict set lockups [$inst getName] 1
        lappend order $inst
        lappend latch_list $inst
        set net [[$inst findITerm Q] getNet]
        continue
      }
      if {[llength $order] && [lindex $order end] in $latch_list
          && [[[lindex $order end] findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
        result 0 "lockup latch [plain_name [lindex $order end]] in chain $in_port is not clocked from the flop after it"
        break
      }
      if {[dict get $scan_flops [$inst getName]]} { break }
      dict set scan_flops [$inst getName] 1
      lappend order $inst
      set net [[$inst findITerm QN] getNet]
    }
    if {!$ended || [llength $order] == 0} {
      result 0 "chain $in_port does not reach $out_port (traced [llength $order] flops)"
      set traced_ok 0
      continue
    }
    set names {}
    set clocks {}
    set flops {}
    foreach inst $order {
      lappend names [$inst getName]
      dict set clocks [clock_source [[$inst findITerm CLK] getNet]] 1
      if {$inst ni $latch_list} { lappend flops $inst }
    }
    if {![dict exists $file_chains $in_port] || [lindex [dict get $file_chains $in_port] 3] ne $names} {
      result 0 "chain $in_port differs from its entry in $chains_file"
      set traced_ok 0
    }
    set clock_list [dict keys $clocks]
    if {[llength $clock_list] != 1 || [lindex $clock_list 0] ni {core_clk fft_clk}} {
      result 0 "chain $in_port mixes or lacks clocks: $clock_list"
      set traced_ok 0
    }
    if {[string match *.meta_q* [plain_name [lindex $flops end]]]} {
      result 0 "chain $in_port ends on a synchronizer's first stage [plain_name [lindex $flops end]]"
      set traced_ok 0
    }
    dict lappend domain_flops [lindex $clock_list 0] [llength $flops]
    lappend chain_lengths [llength $flops]
  }
  # Spare flops are stitched with the rest once the clock tree is built, so the chains of global placement lack
  # them. With SPARE_FLOPS_CHAINED set to 0 they may be on no chain, and are counted apart.
  set spares_chained [expr {![info exists ::env(SPARE_FLOPS_CHAINED)] || $::env(SPARE_FLOPS_CHAINED)}]
  set missing 0
  set spares_apart 0
  dict for {name seen} $scan_flops {
    if {$seen} { continue }
    if {!$spares_chained && [string match ${spare_prefix}* $name]} { incr spares_apart; continue }
    incr missing
  }
  set latches 0
  foreach inst $cells {
    if {[string match $scan_lockup_pattern [[$inst getMaster] getName]]} { incr latches }
  }
  result [expr {$latches == [dict size $lockups]}] "$latches latches in the layout, [dict size $lockups] of them lockup latches on the chains"
  result [expr {$traced_ok && $missing == 0}] \
    "chains traced from scan_in to scan_out with one clock each and no synchronizer first stage at the end; $missing scan flops on no chain, $spares_apart spare flops left to the tree stage"

  # The longest chain may be no longer than the best split of each clock's flops over the sixteen chains allows.
  if {[llength $chain_lengths] == $chain_count} {
    set totals {}
    dict for {clock lengths} $domain_flops { lappend totals [tcl::mathop::+ {*}$lengths] }
    set best 1e18
    if {[llength $totals] == 1} {
      set best [expr {int(ceil(double([lindex $totals 0]) / $chain_count))}]
    } else {
      lassign $totals first second
      for {set n 1} {$n < $chain_count} {incr n} {
        set longest [expr {max(int(ceil(double($first) / $n)), int(ceil(double($second) / ($chain_count - $n))))}]
        set best [expr {min($best, $longest)}]
      }
    }
    set longest [tcl::mathfunc::max {*}$chain_lengths]
    set shortest [tcl::mathfunc::min {*}$chain_lengths]
    result [expr {$longest <= $best}] "chains of $shortest to $longest flops, best split by clock gives $best"
  }

  set fanout [llength [[[$block findBTerm scan_en] getNet] getITerms]]
  set se_pins 0
  set reached 0
  foreach load [loads_of [[$block findBTerm scan_en] getNet]] {
    lassign $load kind object
    if {$kind eq "iterm" && [[$object getMTerm] getName] eq "SE"} { incr reached }
  }
  dict for {name seen} $scan_flops { incr se_pins }
  result [expr {$reached >= $se_pins && $fanout <= 64}] "scan_en reaches $reached SE pins through a buffer tree, $fanout loads at the port"
} message]} {
  puts "FAIL check could not run: $message"
  exit 2
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
exit 0
