# ---------------------------------------------------------------------------
# regions.tcl: pass-through stages at the west and east ends, the feeder at the middle channel
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Flip-flops next to a port, through buffers and inverters, found from the port's net
proc port_flops {port_pattern side} {
    set flops {}
    foreach port [get_ports $port_pattern] {
        set nets [list [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $port]]]]
        for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {$side eq "input" && [$iterm isInputSignal]} {
                        if {[string match BUF* $master] || [string match INV* $master]} {
                            lappend next [[$inst findITerm Y] getNet]
                        } elseif {[[$inst getMaster] isSequential]} {
                            lappend flops $inst
                        }
                    } elseif {$side eq "output" && [$iterm isOutputSignal]} {
                        if {[string match BUF* $master] || [string match INV* $master]} {
                            lappend next [[$inst findITerm A] getNet]
                        } elseif {[[$inst getMaster] isSequential]} {
                            lappend flops $inst
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return [lsort -unique $flops]
}

proc fence {name box flops} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region ${name}_cells]
    foreach inst $flops {
        $group addInst $inst
    }
    puts "Region $name: [llength $flops] cells"
}

# The bus leaves the first stage over the north tile row and reaches the second at the east end
set north_bottom [expr {round(($tile_rows + $spine_rows) * 0.27 * $dbu)}]
set die [$block getDieArea]
set west_end [expr {round($west_end_sites * 0.054 * $dbu)}]
set east_start [expr {[$die xMax] - round($east_end_sites * 0.054 * $dbu)}]
set spine_bottom [expr {round($tile_rows * 0.27 * $dbu)}]
fence passthrough_west [list [$die xMin] $spine_bottom $west_end [$die yMax]] [port_flops {pt_in_valid pt_in_data*} input]
fence passthrough_east [list $east_start $spine_bottom [$die xMax] [$die yMax]] [port_flops {pt_out_valid pt_out_data*} output]

# The feeder's own registers and clock gates, which launch the shared broadcast fields to every tile, stand in
# the middle half of the spine's height in the middle channel, between the ring SRAMs on either side of it,
# so that no tile column is more than about 170 um away (block specification, section 6.4). The tap store's
# output word, which every tile takes too, stands with them, between its two SRAM banks. The tiles' broadcast
# registers (u_feeder.g_tile) stay free, so that each stands in its own column.
proc module_cells {prefix exclude} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string match $prefix $name] && ![string match $exclude $name]} { lappend cells $inst }
    }
    return $cells
}
set middle_x0 [expr {round(($west_end_sites + 2 * $tile_sites + $plain_channel_sites) * 0.054 * $dbu)}]
set middle_x1 [expr {$middle_x0 + round($middle_channel_sites * 0.054 * $dbu)}]
set spine_quarter [expr {round($spine_rows / 4 * 0.27 * $dbu)}]
set spine_top [expr {round(($tile_rows + $spine_rows) * 0.27 * $dbu)}]
fence feeder [list $middle_x0 [expr {$spine_bottom + $spine_quarter}] $middle_x1 [expr {$spine_top - $spine_quarter}]] \
    [concat [module_cells u_feeder.* u_feeder.g_tile*] [module_cells u_tap_store.tap_word* {}]]
