# ---------------------------------------------------------------------------
# regions.tcl: pass-through stages at the west and east ends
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
    puts "Region $name: [llength $flops] flip-flops"
}

# The bus leaves the first stage over the north tile row and reaches the second at the east end
set north_bottom [expr {round(($tile_rows + $spine_rows) * 0.27 * $dbu)}]
set die [$block getDieArea]
set west_end [expr {round($west_end_sites * 0.054 * $dbu)}]
set east_start [expr {[$die xMax] - round($east_end_sites * 0.054 * $dbu)}]
set spine_bottom [expr {round($tile_rows * 0.27 * $dbu)}]
fence passthrough_west [list [$die xMin] $spine_bottom $west_end [$die yMax]] [port_flops {pt_in_valid pt_in_data*} input]
fence passthrough_east [list $east_start $spine_bottom [$die xMax] [$die yMax]] [port_flops {pt_out_valid pt_out_data*} output]
