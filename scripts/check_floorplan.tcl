# ---------------------------------------------------------------------------
# check_floorplan.tcl: placed design against floorplan and scan targets
# ---------------------------------------------------------------------------
# Run by the router on a stitched FLOW_IN for FLOW_LEVEL; FLOW_PLACED=global skips the checks that need legal
# placement.
# Exits 1 on any miss.

set level $::env(FLOW_LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner slow
if {![info exists ::env(FLOW_TILE_VIEWS)]} { set ::env(FLOW_TILE_VIEWS) build/rcp_tile/views }
set legal [expr {!([info exists ::env(FLOW_PLACED)] && $::env(FLOW_PLACED) eq "global")}]
source [file join [file dirname [info script]] .. flow $level config.tcl]
read_db $::env(FLOW_IN)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set misses 0

proc result {ok name detail} {
    puts [format "%-5s %-16s %s" [expr {$ok ? "PASS" : "MISS"}] $name $detail]
    if {!$ok} { incr ::misses }
}

proc area_of {box} {
    expr {[$box dx] * [$box dy] / ($::dbu * $::dbu)}
}

proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

set macros {}
set cells {}
set taps {}
set spares {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getName] eq $tap_master} {
        lappend taps $inst
    } elseif {[string match spare_* [$inst getName]]} {
        lappend spares $inst
    } else {
        lappend cells $inst
    }
}

# Utilization
set free [area_of $core]
foreach inst $macros {
    set free [expr {$free - [area_of [$inst getBBox]]}]
}
set cell_area 0.0
foreach inst $cells {
    set cell_area [expr {$cell_area + [area_of [$inst getBBox]]}]
}
# The placed area grows by what the clock tree and the repairs add after placement, not by the whole
# allowance from the scan-mapped netlist. Spare cells take no repair.
set spare_area 0.0
foreach inst $spares {
    set spare_area [expr {$spare_area + [area_of [$inst getBBox]]}]
}
set placed_pct [expr {100.0 * ($cell_area + $spare_area) / $free}]
set projected_pct [expr {100.0 * ($cell_area * (1.0 + $placed_growth_allowance) + $spare_area) / $free}]
lassign $util_window low high
result [expr {$projected_pct >= $low && $projected_pct <= $high}] utilization \
    [format "placed %.1f%%, projected at routing %.1f%%, window %.0f to %.0f%%" $placed_pct $projected_pct $low $high]

# Keep-outs around macros
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach macro $macros {
    set box [$macro getBBox]
    set keepout [odb::Rect]
    if {$legal} {
        $keepout init [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
            [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]
    } else {
        $keepout init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    foreach inst [concat $cells $spares] {
        if {[overlaps [$inst getBBox] $keepout]} { incr intruders }
    }
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $keepout]} { incr intruders }
    }
}
result [expr {$intruders == 0}] keep-outs "$intruders cells or rows inside a macro or its [format %.2f $macro_halo] um halo"

# Taps in every row
set untapped 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    foreach tap $taps {
        set tap_box [$tap getBBox]
        if {[$tap_box yMin] == [$box yMin] && [$tap_box xMin] >= [$box xMin] && [$tap_box xMax] <= [$box xMax]} {
            set found 1
            break
        }
    }
    if {!$found} { incr untapped }
}
result [expr {$untapped == 0}] taps "[llength [$block getRows]] rows, $untapped without a tap"

# Pin sides and layers
proc edge_of {box} {
    set die $::die
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
    if {[$box yMin] <= [$die yMin]} { return bottom }
    if {[$box yMax] >= [$die yMax]} { return top }
    return inside
}
set expected {}
foreach {port x y layer} $pin_fixed {
    set edge [expr {$y >= [$die yMax] / $dbu ? "top" : ($y <= 0 ? "bottom" : ($x <= 0 ? "left" : "right"))}]
    dict set expected $port [list $edge $layer]
}
set wrong {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[dict exists $expected $name]} {
        lassign [dict get $expected $name] edge layers
    } else {
        set edge ""
        foreach {region patterns} $pin_regions {
            foreach pattern $patterns {
                # A bus bit such as scan_in[16] names itself, as it does to get_ports, not a character class.
                set literal [string map {[ \\[ ] \\]} $pattern]
                if {$edge eq "" && [string match $literal $name]} { set edge [lindex [split $region :] 0] }
            }
        }
        set layers [expr {$edge in {left right} ? $pin_hor_layers : $pin_ver_layers}]
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend wrong "$name unplaced"
        continue
    }
    foreach box [[lindex $pins 0] getBoxes] {
        set layer [[$box getTechLayer] getName]
        set side [edge_of $box]
        if {$side ne $edge || $layer ni $layers} { lappend wrong "$name on $side $layer, planned $edge $layers" }
    }
}
result [expr {![llength $wrong]}] pin-sides "[llength [$block getBTerms]] ports, [llength $wrong] off plan [lrange $wrong 0 3]"

# Macro orientations, tiles facing the spine, plain channels
set wrong {}
set rows {}
foreach inst $macros {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_orient $master]} {
        lappend wrong "[$inst getName] has no planned orientation"
        continue
    }
    regexp {([0-9]+)} [$inst getName] -> index
    set orient [dict get $macro_orient $master $index]
    if {[$inst getOrient] ne $orient} { lappend wrong "[$inst getName] is [$inst getOrient], planned $orient" }
    if {$master eq "rcp_tile"} {
        set box [$inst getBBox]
        set pin_y [expr {$orient eq "R0" ? [$box yMin] : [$box yMax]}]
        if {$pin_y != round(($orient eq "R0" ? $tile_rows + $spine_rows : $tile_rows) * 0.27 * $dbu)} {
            lappend wrong "[$inst getName] does not face the spine"
        }
        dict lappend rows [$box yMin] $inst
    }
}
set channels {}
dict for {y tiles} $rows {
    set tiles [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tiles]
    foreach west [lrange $tiles 0 end-1] east [lrange $tiles 1 end] {
        set gap [odb::Rect]
        $gap init [[$west getBBox] xMax] [[$west getBBox] yMin] [[$east getBBox] xMin] [[$west getBBox] yMax]
        set plain 1
        foreach inst $macros {
            if {[overlaps [$inst getBBox] $gap]} { set plain 0 }
        }
        set width [expr {[$gap dx] / $dbu}]
        lappend channels [format %.2f $width]
        if {$plain && $width > $plain_channel_max} { lappend wrong "plain channel of [format %.2f $width] um" }
    }
}
result [expr {![llength $wrong]}] macros "[llength $macros] macros, channels $channels um [lrange $wrong 0 3]"

# Routing layers
set tech [ord::get_db_tech]
set top_signal [lindex [split $signal_layers -] 1]
set signal_level [[$tech findLayer $top_signal] getRoutingLevel]
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
set wrong {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $supply_level} { lappend wrong "[$net getName] on [$layer getName]" }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $signal_level}]
            if {[$layer getRoutingLevel] > $limit} { lappend wrong "pin [$bterm getName] on [$layer getName]" }
        }
    }
}
set wrong [lsort -unique $wrong]
result [expr {![llength $wrong]}] routing-layers "signals to $top_signal, supply to $top_supply_layer [lrange $wrong 0 3]"

# Scan flip-flops
# The scan enable may reach the flops through the buffer and inverter tree that repair builds; it must arrive
# with its own polarity.
set enable_net [[$block findBTerm $scan_enable_port] getNet]
proc tree_source {net} {
    set inverted 0
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match INV* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match BUF* $master]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list $net $inverted]
}
set plain 0
set scan 0
set loose 0
foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[string match DFFHQN* $name]} {
        set excluded 0
        foreach pattern $scan_exclude {
            if {[string match $pattern [$inst getName]]} { set excluded 1 }
        }
        if {!$excluded} { incr plain }
    } elseif {[string match SDFH* $name]} {
        incr scan
        if {[tree_source [[$inst findITerm SE] getNet]] ne [list $enable_net 0]} { incr loose }
    }
}
result [expr {$plain == 0 && $scan > 0 && $loose == 0}] scan-swap \
    "$scan scan flip-flops, $plain plain ones left, $loose with the scan enable elsewhere"

# Scan chains
# Each chain is followed from its scan_in port through the scan inputs, across any repair buffers, to its
# scan_out port. Every scan flip-flop must sit in exactly one chain, each chain on one clock, the chains of a
# clock within one flip-flop of each other in length, and no chain may end on an excluded flip-flop.
proc clock_source {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

proc scan_loads {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend found $iterm
                } elseif {[string match BUF* $master] || [string match INV* $master]} {
                    set out [[$inst findITerm Y] getNet]
                    if {$out ne "NULL"} { lappend next $out }
                }
            }
        }
        set nets $next
    }
    return $found
}

set chained {}
set lengths {}
set wrong {}
foreach {index clock} $scan_chains {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend wrong "scan_in\[$index\] missing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set last ""
    set ended ""
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend wrong "chain $index splits or stops after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
            break
        }
        set load [lindex $loads 0]
        if {[string match scan_out* $load]} {
            set ended $load
            break
        }
        set last [$load getInst]
        if {[dict exists $chained [$last getName]]} {
            lappend wrong "[$last getName] in two chains"
            break
        }
        dict set chained [$last getName] $index
        incr length
        dict set clocks [clock_source [[$last findITerm CLK] getNet]] 1
        set net [[$last findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend wrong "chain $index stops at [$last getName]"
            break
        }
    }
    if {$ended ne "" && $ended ne "scan_out\[$index\]"} { lappend wrong "chain $index ends at $ended" }
    if {[dict keys $clocks] ne [list $clock]} { lappend wrong "chain $index on [dict keys $clocks], planned $clock" }
    if {$last ne ""} {
        foreach pattern $scan_end_exclude {
            if {[string match $pattern [$last getName]]} { lappend wrong "chain $index ends on [$last getName]" }
        }
    }
    dict lappend lengths $clock $length
}
set unchained [expr {$scan - [dict size $chained]}]
if {$unchained} { lappend wrong "$unchained scan flip-flops in no chain" }
dict for {clock counts} $lengths {
    set counts [lsort -integer $counts]
    if {[lindex $counts end] - [lindex $counts 0] > 1} { lappend wrong "chains on $clock from [lindex $counts 0] to [lindex $counts end]" }
}
result [expr {![llength $wrong]}] scan-chains "[dict size $chained] flip-flops, lengths $lengths [lrange $wrong 0 3]"

if {$misses} {
    puts "check_floorplan: $level has $misses misses"
    exit 1
}
puts "check_floorplan: $level meets the floorplan and scan targets"
