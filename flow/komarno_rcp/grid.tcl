# ---------------------------------------------------------------------------
# grid.tcl: top level power grid
# ---------------------------------------------------------------------------

# Rails and straps of the spine and channels, and the M8 and M9 mesh
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.216 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.2 -pitch 10.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.2 -pitch 20.0 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# The stack from M5 to M8 passes V6, whose cuts need 78 nm of pitch.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_max_rows
# V8 cuts need 114 nm of pitch.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles: via stacks from the mesh down to their M5 straps
define_pdn_grid -name tiles -macro -cells rcp_tile -voltage_domains CORE -halo 0
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_max_rows

# SRAMs: M5 straps across their M4 supply pins, then up to the mesh
define_pdn_grid -name srams -macro -cells {fakeregfile_128x64 fakeram7_256x32} -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid srams -layer M5 -width 0.216 -spacing 0.096 -pitch 2.7 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_max_rows

# Supply metal clear of the tiles' pin edges
# The spine's M5 straps and their vias end at the tile edges, where the tiles' M5 pins stand; each is
# pulled back from every tile edge by the clearance, so that no supply shape comes near a pin.
proc clear_tile_edges {clearance} {
    set block [ord::get_db_block]
    set keep [expr {round($clearance * [$block getDbUnitsPerMicron])}]
    set edges {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "rcp_tile"} continue
        set box [$inst getBBox]
        lappend edges [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
    set trimmed 0
    set removed 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                foreach edge $edges {
                    lassign $edge x0 x1 y0 y1
                    if {[$box xMax] <= $x0 || [$box xMin] >= $x1} continue
                    set above [expr {[$box yMin] >= $y1 - 1 && [$box yMin] < $y1 + $keep}]
                    set below [expr {[$box yMax] <= $y0 + 1 && [$box yMax] > $y0 - $keep}]
                    if {!$above && !$below} continue
                    if {[$box isVia]} {
                        set via [$box getBlockVia]
                        if {$via eq "NULL"} { set via [$box getTechVia] }
                        if {"M5" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
                            odb::dbSBox_destroy $box
                            incr removed
                        }
                    } elseif {[[$box getTechLayer] getName] eq "M5"} {
                        set ymin [expr {$above ? $y1 + $keep : [$box yMin]}]
                        set ymax [expr {$below ? $y0 - $keep : [$box yMax]}]
                        set layer [$box getTechLayer]
                        set shape [$box getWireShapeType]
                        set xmin [$box xMin]
                        set xmax [$box xMax]
                        odb::dbSBox_destroy $box
                        if {$ymax > $ymin} {
                            odb::dbSBox_create $swire $layer $xmin $ymin $xmax $ymax $shape
                        }
                        incr trimmed
                    }
                    break
                }
            }
        }
    }
    puts "Supply shapes at tile edges: $trimmed straps shortened, $removed vias removed"
}

proc finish_grid {} {
    clear_tile_edges $::tile_supply_clearance
}
