# ---------------------------------------------------------------------------
# clock.tcl: top level clock tree with the SRAM clocks on the register tree
# ---------------------------------------------------------------------------

set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the flops that drive
# their inputs. Their clock pins are taken off before the tree and put back on the same gated nets after it,
# so that each hangs on its clock gate like any register.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_clock_masters} continue
    foreach pin $sram_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend sram_clocks $iterm [$iterm getNet]
        $iterm disconnect
    }
}
puts "SRAM clock pins taken off the tree: [expr {[llength $sram_clocks] / 2}]"

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM clock gates beside their clock pins
# A gate left among its enable logic drives a long wire to the pin, whose slew breaks the limit.
foreach {iterm net} $sram_clocks {
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set gate [$driver getInst]
        $gate setLocation {*}[pin_center $iterm]
        $gate setPlacementStatus PLACED
    }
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
