# ---------------------------------------------------------------------------
# clock.tcl: top level clock tree with the SRAM clocks scheduled early
# ---------------------------------------------------------------------------

set block [ord::get_db_block]

proc sta_pin {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc lib_cell {inst} {
    lindex [get_lib_cells */[[$inst getMaster] getName]] 0
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return NULL
}

# Pins of an instance that its Liberty view marks as clocks
proc clock_iterms {inst} {
    set iterms {}
    foreach port [get_lib_pins -of_objects [lib_cell $inst]] {
        if {[get_property $port is_clock]} { lappend iterms [$inst findITerm [get_name $port]] }
    }
    return $iterms
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM clock pins off the tree
# The SRAMs are the memories of the Liberty views, and their clock pins those that Liberty marks as clocks.
# The tree builder would give them a macro tree of their own, so their pins are taken off before the tree
# and put back on the same gated nets after it.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![get_property [lib_cell $inst] is_memory]} continue
    foreach iterm [clock_iterms $inst] {
        if {[$iterm getNet] eq "NULL"} continue
        lappend sram_clocks $iterm [$iterm getNet]
        $iterm disconnect
    }
}
puts "SRAM clock pins taken off the tree: [expr {[llength $sram_clocks] / 2}]"
if {![llength $sram_clocks]} {
    error "no SRAM clock pin found: no macro has a Liberty view with a memory group and a clock pin"
}

# SRAM clock gates beside their clock pins
# A gate left among its enable logic drives a long wire to the pin, whose slew breaks the limit.
foreach {iterm net} $sram_clocks {
    set gate [[driver_of $net] getInst]
    $gate setLocation {*}[pin_center $iterm]
    $gate setPlacementStatus PLACED
}
detailed_placement

# Tree
# The tiles' clock pins are sinks with the insertion delay of their timing model, so each is driven earlier
# than the spine's flops by that delay.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_slew $clock_max_slew -max_skew $clock_max_skew

# SRAM clock pins back on their gates, each through a buffer beside the pin
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set index 0
foreach {iterm net} $sram_clocks {
    incr index
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
    set leaf [odb::dbNet_create $block sram_clock_$index]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    $iterm connect $leaf
    $buffer setLocation {*}[pin_center $iterm]
    $buffer setPlacementStatus PLACED
}
global_connect
estimate_parasitics -placement

# SRAM clocks ahead of their input registers
# Hung on its gate's leaf, an SRAM is clocked after the flops that drive its inputs and misses hold at the
# fast corner. Such a gate is fed instead through a tap buffer from a tree net above its leaf, chosen by
# the arrivals that the timer gives at each level. The tap buffer stands at the tap net's nearest pin, so
# the new wire loads the tap buffer and not the tree.
proc least_slack {pins property} {
    set least {}
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack ne "" && ($least eq "" || $slack < $least)} { set least $slack }
    }
    return $least
}

proc checked_pins {clock_pin} {
    set pins {}
    foreach edge [get_timing_edges -from $clock_pin] {
        if {[$edge role] eq "setup"} { lappend pins [$edge to_pin] }
    }
    return [lsort -unique $pins]
}

# Distance to the net's pin nearest a point, and that pin's place, in database units
proc nearest_pin {net point} {
    lassign $point x y
    set nearest {}
    foreach iterm [$net getITerms] {
        lassign [pin_center $iterm] pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $pin_x $pin_y] }
    }
    return $nearest
}

proc move_tap {tap tap_input net gate_point} {
    $tap_input disconnect
    $tap setLocation {*}[lrange [nearest_pin $net $gate_point] 1 2]
    $tap_input connect $net
}

set units [$block getDbUnitsPerMicron]
set schedule [open [report_path clock_tree_sram_clocks.txt] w]
puts $schedule [format "%-32s %-5s %8s %8s %8s %8s  %-26s %8s %8s %8s" \
    SRAM pin hold setup needed allowed "clock net" early late "wire um"]
foreach {iterm net} $sram_clocks {
    set gate [[driver_of $net] getInst]
    set gate_clock [lindex [clock_iterms $gate] 0]
    set line [format "%-32s %-5s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    if {$gate_clock eq ""} {
        puts $schedule "$line  no clock gate"
        continue
    }

    # Hold slack at the SRAM inputs, setup slack there and at the gate's enable
    set gate_clock_pin [sta_pin $gate_clock]
    set hold [least_slack [checked_pins [sta_pin $iterm]] slack_min]
    set setup [least_slack [concat [checked_pins [sta_pin $iterm]] [checked_pins $gate_clock_pin]] slack_max]
    set needed [expr {$sram_hold_target - $hold}]
    set allowed [expr {$setup - $sram_setup_reserve}]
    append line [format " %8.1f %8.1f %8.1f %8.1f" $hold $setup $needed $allowed]

    # Tree nets above the gate, through buffers only
    set leaf [$gate_clock getNet]
    set above {}
    set tree_net $leaf
    while {1} {
        set driver [driver_of $tree_net]
        if {$driver eq "NULL" || ![get_property [lib_cell [$driver getInst]] is_buffer]} break
        set tree_net [[input_of [$driver getInst]] getNet]
        lappend above $tree_net
    }
    if {$needed <= 0 || ![llength $above]} {
        puts $schedule "$line  [$leaf getName]"
        continue
    }

    # Tap buffer timed at each level, up to the first that takes more setup than allowed
    set early [get_property $gate_clock_pin arrival_min_rise]
    set late [get_property $gate_clock_pin arrival_max_rise]
    set gate_point [pin_center $gate_clock]
    $gate_clock disconnect
    $gate_clock connect [lindex $above 0]
    lassign [nearest_pin [lindex $above 0] $gate_point] wire x y
    insert_buffer -buffer_cell $sram_tap_buffer -load_pins $gate_clock_pin -buffer_name sram_tap -net_name sram_tap \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    set tap_net [$gate_clock getNet]
    $tap_net setSigType CLOCK
    set tap [[driver_of $tap_net] getInst]
    set tap_input [input_of $tap]
    set levels {}
    foreach tree_net $above {
        move_tap $tap $tap_input $tree_net $gate_point
        estimate_parasitics -placement
        set gain_early [expr {$early - [get_property $gate_clock_pin arrival_min_rise]}]
        set gain_late [expr {$late - [get_property $gate_clock_pin arrival_max_rise]}]
        if {$gain_late > $allowed} break
        set wire [expr {double([lindex [nearest_pin $tree_net $gate_point] 0]) / $units}]
        lappend levels [list $tree_net $gain_early $gain_late $wire]
    }

    # Level that meets hold with the shortest tap wire, the lowest within the tolerance
    # A tap wire toggles every cycle and crowds the tree's own routes, so a higher level with a much shorter
    # wire is preferred to the lowest level that meets hold. Where no level meets it, the most gain is taken.
    set fitting {}
    foreach level $levels {
        if {[lindex $level 1] >= $needed} { lappend fitting $level }
    }
    set choice {}
    if {[llength $fitting]} {
        set shortest [tcl::mathfunc::min {*}[lmap level $fitting { lindex $level 3 }]]
        foreach level $fitting {
            if {[lindex $level 3] <= $shortest + $sram_tap_wire_tolerance} {
                set choice $level
                break
            }
        }
    } elseif {[llength $levels]} {
        set choice [lindex [lsort -real -decreasing -index 1 $levels] 0]
    }

    # Tap on the chosen net, or the gate back on its leaf
    if {$choice eq ""} {
        $gate_clock disconnect
        $gate_clock connect $leaf
        odb::dbInst_destroy $tap
        odb::dbNet_destroy $tap_net
        puts $schedule "$line  [$leaf getName]"
        continue
    }
    lassign $choice tree_net gain_early gain_late wire
    move_tap $tap $tap_input $tree_net $gate_point
    puts $schedule [format "%s  %-26s %8.1f %8.1f %8.1f" $line [$tree_net getName] $gain_early $gain_late $wire]
}
close $schedule
estimate_parasitics -placement
