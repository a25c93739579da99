set options [dict create -threads 4 -parameters {} -defines {} -include {}]
foreach {name value} $argv {
    dict set options $name $value
}
set top [dict get $options -top]
set out [dict get $options -out]
file mkdir $out

# LIBRARIES
# The first file sets the units, so the cells come ahead of the macros.
foreach file [dict get $options -liberty] {
    read_liberty $file
}

# RTL
set rtl_options [list -top $top]
foreach parameter [dict get $options -parameters] {
    lappend rtl_options -parameter $parameter
}
foreach define [dict get $options -defines] {
    lappend rtl_options -define $define
}
foreach folder [dict get $options -include] {
    lappend rtl_options -include $folder
}
read_rtl {*}$rtl_options {*}[dict get $options -files]

# SETTINGS
set_thread_count [dict get $options -threads]
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Logic is optimised across module borders and then grouped back, so that every cell keeps its unit's path.
set_keep_hierarchy -all -across

# Weak cells crowd the pins, so the platform bars them. DFFHQx4, DFFLQx4 and DFFASRHQNx1 have no scan twin,
# and latches and scan flops belong to later steps. Clock gates are freed one by one below.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG*}

# Flops are LVT, the threshold of the clock tree that drives them.
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff [dict get $options -sdc]
set_dont_touch [get_cells -hierarchical *u_icg]

# CLOCK GATING
# ASAP7 has no flop with an enable, so every held register costs a hold mux and an inverter on QN.
# Banks of 16 bits or more that share an enable get an LVT gate instead. Smaller sets keep their
# muxes, because a gate there saves little and adds a sink that the clock tree has to balance.
unset_dont_use ICGx1_ASAP7_75t_L
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 16

# SYNTHESIS
# High effort with the area goal takes about 50 s and gives 1,500 fewer cells than the default.
synthesize -goal area -effort high -stages [file join $out stages]

# The equivalence check finds the hints for inferred gates beside the stages.
write_hints [file join $out stages]

# REPORTS
report_results > [file join $out results.txt]
report_cell_usage > [file join $out cell_usage.txt]
write_register_record [file join $out registers.tsv]

proc unit_of {name} {
    set path {}
    foreach part [split $name ./] {
        lappend path [regsub {\[\d+\]$} $part {[*]}]
        if {[string match u_* $part]} {
            return [join $path .]
        }
    }
    return "(top level)"
}

set registers [lmap cell [all_registers -cells] {get_full_name $cell}]
set units [dict create]
set thresholds [dict create L 0 R 0 SL 0]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set unit [unit_of $name]
    if {![dict exists $units $unit]} {
        dict set units $unit [dict create cells 0 registers 0 area 0.0 macros 0]
    }
    set counts [dict get $units $unit]
    if {[get_property $cell is_macro]} {
        dict incr counts macros
    } else {
        dict incr counts cells
        dict set counts area [expr {[dict get $counts area] + [get_property $cell area]}]
        if {$name in $registers} {
            dict incr counts registers
        }
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
            dict incr thresholds $vt
        }
    }
    dict set units $unit $counts
}

set report [open [file join $out units.tsv] w]
puts $report "unit\tcells\tregisters\tarea_um2\tmacros"
dict for {unit counts} [lsort -stride 2 $units] {
    puts $report [format "%s\t%d\t%d\t%.1f\t%d" $unit {*}[dict values $counts]]
}
close $report

set total 0
dict for {vt count} $thresholds {
    incr total $count
}
set report [open [file join $out thresholds.txt] w]
dict for {vt count} $thresholds {
    puts $report [format "%-3s %6d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $report

# CHECKS
# SLVT is held to 35% of the cells. Only the layout's figure counts, so synthesis warns.
set slvt_share [expr {100.0 * [dict get $thresholds SL] / $total}]
if {$slvt_share > 35} {
    flow_warning [format "SLVT is %.1f%% of the cells, over 35%%" $slvt_share]
}

write_netlist -flat -paths [file join $out $top.v]

# TEST ENABLE OF INFERRED GATES
# Synthesis ties the SE pin of the gates that it infers to a tie-low cell. They are moved to scan_en,
# as the instantiated gates are, so that every gated register still shifts in scan mode.
set netlist_file [file join $out $top.v]
set channel [open $netlist_file]
set text [read $channel]
close $channel

set tie_low_nets {}
foreach {match net} [regexp -all -inline {TIELOx\d+_ASAP7_75t_\w+ +\S+ +\(\s*\.L\(([^)]+)\)} $text] {
    lappend tie_low_nets [string trim $net]
}

set lines {}
set gates {}
set gate {}
set on_scan_en 0
set moved 0
foreach line [split $text \n] {
    if {[regexp {^\s+ICGx\w+_ASAP7_75t_\w+ +(\S+)} $line -> gate]} {
        lappend gates $gate
    }
    if {$gate ne {} && [regexp {^(\s*\.SE\()([^)]+)(\).*)$} $line -> head net tail]} {
        set net [string trim $net]
        if {$net in $tie_low_nets} {
            set line "${head}scan_en$tail"
            incr moved
            incr on_scan_en
        } elseif {$net eq "scan_en"} {
            incr on_scan_en
        }
        set gate {}
    }
    lappend lines $line
}

set channel [open $netlist_file w]
puts -nonewline $channel [join $lines \n]
close $channel

if {$on_scan_en != [llength $gates]} {
    error "[expr {[llength $gates] - $on_scan_en}] of [llength $gates] clock gates have SE off scan_en"
}
puts "clock gates: [llength $gates], of which $moved were moved to scan_en"
