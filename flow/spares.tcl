# ---------------------------------------------------------------------------
# spares.tcl: spare cell islands on a regular grid
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]

# Island contents
# One list a row, bottom row first: master, count and the tie cell that holds its inputs. The flip-flops are
# the control registers' own scan flip-flop, whose scan input and enable are tied off as well, and stand in
# the middle row, where the island's reach is measured from. Every master is RVT, as the control logic is.
set island_rows {
    {INVx1 2 low INVx2 1 low NAND2x1 2 high NOR2x1 2 high AOI21x1 1 high OAI21x1 1 high}
    {SDFHx1 2 low}
    {XOR2x2 1 low AO22x1 2 high TIEHIx1 1 high TIELOx1 1 low}
}
set island_names {
    SDFHx1 dff INVx1 inv INVx2 inv NAND2x1 nand NOR2x1 nor AOI21x1 aoi OAI21x1 oai XOR2x2 xor AO22x1 ao
    TIEHIx1 tiehi TIELOx1 tielo
}

# Cells in an island keep the placement padding on both sides, as all others do, for pin access.
set gap [expr {2 * $place_pad * $site}]
set island_width 0
foreach row $island_rows {
    set width [expr {-$gap}]
    foreach {cell count tie} $row {
        set master [$db findMaster ${cell}_ASAP7_75t_R]
        if {$master eq "NULL"} { error "spares: no master ${cell}_ASAP7_75t_R" }
        incr width [expr {$count * ([$master getWidth] + $gap)}]
    }
    set island_width [expr {max($island_width, $width)}]
}
set island_height [expr {[llength $island_rows] * $row_height}]

# Free row space
# Rows are cut around the macros and their halos when the taps go in; placed cells with their padding,
# macro halos, hard blockages and exclusive regions are taken off what remains. Inclusive regions bound only their own
# group, so an island may stand in one.
set free [dict create]
set orient [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend free [$box yMin] [list [$box xMin] [$box xMax]]
    dict set orient [$box yMin] [$row getOrient]
}
set taken {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        lappend taken [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    } else {
        lappend taken [list [expr {[$box xMin] - $gap}] [$box yMin] [expr {[$box xMax] + $gap}] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} continue
    foreach box [$region getBoundaries] {
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc subtract {intervals cut} {
    lassign $cut low high
    set result {}
    foreach interval $intervals {
        lassign $interval a b
        if {$high <= $a || $low >= $b} {
            lappend result $interval
            continue
        }
        if {$low > $a} { lappend result [list $a $low] }
        if {$high < $b} { lappend result [list $high $b] }
    }
    return $result
}

proc intersect {first second} {
    set result {}
    foreach one $first {
        foreach other $second {
            set a [expr {max([lindex $one 0], [lindex $other 0])}]
            set b [expr {min([lindex $one 1], [lindex $other 1])}]
            if {$a < $b} { lappend result [list $a $b] }
        }
    }
    return $result
}

set ys [lsort -integer [dict keys $free]]
set first_y [lindex $ys 0]
foreach box $taken {
    lassign $box x0 y0 x1 y1
    set y [expr {$first_y + max(0, ($y0 - $first_y) / $row_height) * $row_height}]
    for {} {$y < $y1} {incr y $row_height} {
        if {$y + $row_height <= $y0 || ![dict exists $free $y]} continue
        dict set free $y [subtract [dict get $free $y] [list $x0 $x1]]
    }
}

# Grid
# The core is cut into spare_grid columns by rows of equal cells. Each cell gets one island where its free
# row space allows, as near its centre as it can stand, so that an island snaps into a channel that passes
# through a cell over a macro; a cell with no room for an island gets none.
set core [$block getCoreArea]
lassign $spare_grid columns grid_rows
set pitch_x [expr {[$core dx] / double($columns)}]
set pitch_y [expr {[$core dy] / double($grid_rows)}]
set island_rows_count [llength $island_rows]

proc island_place {cell_x0 cell_y0 cell_x1 cell_y1} {
    set center_x [expr {($cell_x0 + $cell_x1) / 2.0}]
    set center_y [expr {($cell_y0 + $cell_y1) / 2.0}]
    set best {}
    set best_distance Inf
    set core_x0 [[$::block getCoreArea] xMin]
    foreach y $::ys {
        if {$y + $::island_height / 2.0 < $cell_y0 || $y + $::island_height / 2.0 >= $cell_y1} continue
        set room [dict get $::free $y]
        for {set row 1} {$row < $::island_rows_count} {incr row} {
            set above [expr {$y + $row * $::row_height}]
            if {![dict exists $::free $above]} {
                set room {}
                break
            }
            set room [intersect $room [dict get $::free $above]]
        }
        foreach interval $room {
            lassign $interval a b
            set first [expr {$core_x0 + int(ceil(($a - $core_x0) / double($::site))) * $::site}]
            set last [expr {$core_x0 + int(floor(($b - $::island_width - $core_x0) / double($::site))) * $::site}]
            if {$last < $first} continue
            set wanted [expr {$core_x0 + round(($center_x - $::island_width / 2.0 - $core_x0) / $::site) * $::site}]
            set x [expr {min(max($wanted, $first), $last)}]
            set middle [expr {$x + $::island_width / 2.0}]
            if {$middle < $cell_x0 || $middle >= $cell_x1} continue
            set distance [expr {abs($middle - $center_x) + abs($y + $::island_height / 2.0 - $center_y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $x $y]
            }
        }
    }
    return $best
}

# Islands
# The spares are locked in place and kept from every repair. The flip-flops are marked by the clock tree
# stage once the tree is built, since a dont-touch flip-flop can stop the tree builder; until then the lock
# and their tied pins keep them as they are.
set islands 0
set spares 0
for {set row_index 0} {$row_index < $grid_rows} {incr row_index} {
    for {set column 0} {$column < $columns} {incr column} {
        set cell_x0 [expr {[$core xMin] + $column * $pitch_x}]
        set cell_y0 [expr {[$core yMin] + $row_index * $pitch_y}]
        set place [island_place $cell_x0 $cell_y0 [expr {$cell_x0 + $pitch_x}] [expr {$cell_y0 + $pitch_y}]]
        if {$place eq ""} continue
        lassign $place island_x island_y
        set prefix [format "spare_x%02dy%02d" $column $row_index]
        set ties [dict create \
            high [odb::dbNet_create $block ${prefix}_high] \
            low [odb::dbNet_create $block ${prefix}_low]]
        set y $island_y
        foreach row $island_rows {
            set x $island_x
            foreach {cell count tie} $row {
                set master [$db findMaster ${cell}_ASAP7_75t_R]
                for {set index 0} {$index < $count} {incr index} {
                    set kind [dict get $island_names $cell]
                    set name ${prefix}_$kind
                    if {$count > 1 || [llength [lsearch -all $island_names $kind]] > 1} { append name [incr numbered($prefix,$kind)] }
                    set inst [odb::dbInst_create $block $master $name]
                    $inst setOrient [dict get $orient $y]
                    $inst setLocation $x $y
                    $inst setPlacementStatus LOCKED
                    foreach iterm [$inst getITerms] {
                        set mterm [$iterm getMTerm]
                        if {[$mterm getSigType] in {POWER GROUND}} continue
                        if {[$mterm getIoType] eq "INPUT"} {
                            $iterm connect [dict get $ties $tie]
                        } elseif {[string match TIE* $cell]} {
                            $iterm connect [dict get $ties $tie]
                        }
                    }
                    if {![string match SDF* $cell]} { $inst setDoNotTouch 1 }
                    incr x [expr {[$master getWidth] + $gap}]
                    incr spares
                }
            }
            incr y $row_height
        }
        dict for {tie net} $ties { $net setDoNotTouch 1 }
        incr islands
    }
}
global_connect
puts "Spares: $spares cells in $islands islands of [expr {$island_width / double($dbu)}] by [expr {$island_height / double($dbu)}] um"
