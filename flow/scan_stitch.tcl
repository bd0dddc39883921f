# ---------------------------------------------------------------------------
# scan_stitch.tcl: scan chains stitched by location
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
read_stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock port behind a clock pin
# The clock reaches the flops through clock gates, buffers and inverters only, before the tree is built.
proc clock_source {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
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

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine through a set of flops in bands across one axis (0 for x, 1 for y), ascending or descending
proc serpentine {flops band axis ascending} {
    set other [expr {1 - $axis}]
    set bands [dict create]
    foreach inst $flops {
        set point [center $inst]
        dict lappend bands [expr {[lindex $point $axis] / $band}] [list [lindex $point $other] $inst]
    }
    set keys [lsort -integer [dict keys $bands]]
    if {!$ascending} { set keys [lreverse $keys] }
    set order {}
    set forward 1
    foreach key $keys {
        set line [lsort -integer -index 0 [dict get $bands $key]]
        if {!$forward} { set line [lreverse $line] }
        foreach item $line {
            lappend order [lindex $item 1]
        }
        set forward [expr {!$forward}]
    }
    return $order
}

# A loop through a strip of flops that starts and ends on the same side: out along one half, back along the
# other. Axis 1 goes up and down (halves split by x), axis 0 goes out and back along x (halves split by y).
proc loop_order {flops band axis} {
    set split [expr {1 - $axis}]
    set sorted {}
    foreach inst $flops {
        lappend sorted [list [lindex [center $inst] $split] $inst]
    }
    set sorted [lmap item [lsort -integer -index 0 $sorted] { lindex $item 1 }]
    set half [expr {[llength $sorted] / 2}]
    return [concat [serpentine [lrange $sorted 0 [expr {$half - 1}]] $band $axis 1] \
        [serpentine [lrange $sorted $half end] $band $axis 0]]
}

proc pin_center {name} {
    set box [[$::block findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Flops by clock
set by_clock [dict create]
set clock_of_net [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $clock_of_net $net]} { dict set clock_of_net $net [clock_source $net] }
    dict lappend by_clock [dict get $clock_of_net $net] $inst
}
set chain_clocks [lsort -unique [dict values $scan_chains]]
dict for {clock flops} $by_clock {
    if {$clock ni $chain_clocks} { error "scan_stitch: [llength $flops] scan flops on '$clock', which has no chain" }
}

# Flops behind one clock gate, kept together along a chain
# A link between flops behind different gates has only the root of the tree in common, so the early and late
# derates of both branches and the skew between them fall on a path of one clock-to-output and a wire, and
# hold repair pads it. The flops of each gate therefore follow one another, as a block at the median place of
# its flops along the chain's loop, and each block keeps the loop's order within it. Flops on ungated clock
# nets keep their places.
proc gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [$net getName]
        }
    }
    return ""
}

proc gate_blocks {order} {
    set members [dict create]
    set index 0
    foreach inst $order {
        set gate [gate_of $inst]
        if {$gate ne ""} { dict lappend members $gate $index }
        incr index
    }
    set median [dict create]
    dict for {gate indices} $members {
        dict set median $gate [lindex $indices [expr {[llength $indices] / 2}]]
    }
    set keyed {}
    set index 0
    foreach inst $order {
        set gate [gate_of $inst]
        if {$gate eq ""} {
            lappend keyed [list $index "" $index $inst]
        } else {
            lappend keyed [list [dict get $median $gate] $gate $index $inst]
        }
        incr index
    }
    set sorted [lsort -integer -index 2 $keyed]
    set sorted [lsort -dictionary -index 1 $sorted]
    set sorted [lsort -integer -index 0 $sorted]
    return [lmap item $sorted { lindex $item 3 }]
}

# Order of each chain
# The flops of a clock are cut by x into as many strips as it has chains, equal to one flop. Each chain loops
# through its strip, up and down or out and back along x, in the direction that puts its ends nearest to its
# scan_in and scan_out pins.
set band [expr {round($scan_band * $dbu)}]
set chains [dict create]
foreach clock $chain_clocks {
    set indices {}
    dict for {index chain_clock} $scan_chains {
        if {$chain_clock eq $clock} { lappend indices $index }
    }
    set sorted {}
    foreach inst [dict get $by_clock $clock] {
        lappend sorted [list [lindex [center $inst] 0] $inst]
    }
    set sorted [lmap item [lsort -integer -index 0 $sorted] { lindex $item 1 }]
    set count [llength $sorted]
    set start 0
    foreach index $indices position [lsearch -all $indices *] {
        set end [expr {($count * ($position + 1)) / [llength $indices]}]
        set strip [lrange $sorted $start [expr {$end - 1}]]
        set start $end
        set scan_in [pin_center "scan_in\[$index\]"]
        set scan_out [pin_center "scan_out\[$index\]"]
        set best {}
        foreach axis {1 0} {
            set loop [loop_order $strip $band $axis]
            foreach candidate [list $loop [lreverse $loop]] {
                set cost [expr {[distance $scan_in [center [lindex $candidate 0]]] + \
                    [distance [center [lindex $candidate end]] $scan_out]}]
                if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $candidate] }
            }
        }
        set order [gate_blocks [lindex $best 1]]

        # A synchronizer's first stage may not end a chain, since scan_out would then carry its output.
        set last [lindex $order end]
        foreach pattern $scan_end_exclude {
            if {[string match $pattern [$last getName]]} {
                set order [linsert [lrange $order 0 end-1] end-1 $last]
                break
            }
        }
        dict set chains $index $order
    }
}

# Wiring
# Each scan input takes the QN of the flop before it. An SDFHx1 has only QN, so the stored value inverts at
# every flop along the chain.
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc connect_input {iterm net} {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    if {$old ne "NULL" && $old ne $net && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
    }
}

proc drive_output {name net} {
    set out_net [port_net $name]
    set driver "NULL"
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set tie [[$input getNet] getName]
        connect_input $input $net
        remove_unloaded_tie $tie
        return
    }
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        $driver disconnect
        if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    set bterm [$::block findBTerm $name]
    $bterm disconnect
    $bterm connect $net
    if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} { odb::dbNet_destroy $out_net }
}

proc remove_unloaded_tie {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} return
    set loads 0
    set tie "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set tie [$iterm getInst] } else { incr loads }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0 && $tie ne "NULL" && [string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}

set report [open [report_path scan_chains.txt] w]
puts $report "# Scan chains of $level as stitched after global placement, before repair buffers."
puts $report "# Polarity is that of each flop's stored value against the bit shifted in at scan_in (0 true, 1 inverted)."
puts $report "# A chain inverts at scan_out when its length is odd, since each flop passes QN to the next."
dict for {index order} [lsort -stride 2 -integer -index 0 $chains] {
    set net [port_net "scan_in\[$index\]"]
    foreach inst $order {
        connect_input [$inst findITerm SI] $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
            [$inst findITerm QN] connect $net
        }
    }
    drive_output "scan_out\[$index\]" $net

    set length [llength $order]
    puts $report [format "chain %-3d clock %-9s length %-5d scan_out inverted %d" $index [dict get $scan_chains $index] \
        $length [expr {$length % 2}]]
    set position 0
    foreach inst $order {
        lassign [center $inst] x y
        puts $report [format "  %5d  %d  %8.2f %8.2f  %s" $position [expr {$position % 2}] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getName]]
        incr position
    }
    puts "Scan chain $index: $length flops on [dict get $scan_chains $index]"
}
close $report

write_stage
