# ---------------------------------------------------------------------------
# macros.tcl: tiles and SRAMs of the top level by data flow
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

# Instances by master, numbered by their channel or bank
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {![regexp {([0-9]+)} [$inst getName] -> index]} { error "macros: no index in [$inst getName]" }
        dict set found $index $inst
    }
    return $found
}
set tiles [macros_of rcp_tile]
set ingest_rams [macros_of fakeregfile_128x64]
set tap_rams [macros_of fakeram7_256x32]
if {[dict size $tiles] != 8 || [dict size $ingest_rams] != 8 || [dict size $tap_rams] != 2} {
    error "macros: expected 8 tiles, 8 ingest and 2 tap SRAMs, found [dict size $tiles], [dict size $ingest_rams], [dict size $tap_rams]"
}
set tile_master [[dict get $tiles 0] getMaster]
if {[$tile_master getWidth] != round($tile_sites * $site_width * $dbu) || [$tile_master getHeight] != round($tile_rows * $row_height * $dbu)} {
    error "macros: the tile abstract is not $tile_sites sites by $tile_rows rows"
}

# Tile columns
set column_x {}
set x $west_end_sites
foreach gap [list $plain_channel_sites $middle_channel_sites $plain_channel_sites 0] {
    lappend column_x $x
    set x [expr {$x + $tile_sites + $gap}]
}
set spine_bottom $tile_rows
set spine_top [expr {$tile_rows + $spine_rows}]

# The placer moves each macro by less than a track, so that its pins stand on the routing tracks of their
# layer; the tiles keep their rows.
proc place_at {inst x_um y_um orient} {
    place_macro -macro_name [$inst getName] -location [list $x_um $y_um] -orientation $orient
    $inst setPlacementStatus FIRM
}

# Tiles: channels 0 to 3 in the north row, R0, and 4 to 7 in the south row, MX, with their pins on the spine
for {set column 0} {$column < 4} {incr column} {
    set x [expr {[lindex $column_x $column] * $site_width}]
    place_at [dict get $tiles $column] $x [expr {$spine_top * $row_height}] [dict get $macro_orient rcp_tile $column]
    set south [expr {$column + 4}]
    place_at [dict get $tiles $south] $x 0 [dict get $macro_orient rcp_tile $south]
}

# Ingest SRAMs upright in the spine, two in each column, pins toward the logic between them
set ram_width [[[dict get $ingest_rams 0] getMaster] getWidth]
set ram_height [[[dict get $ingest_rams 0] getMaster] getHeight]
set ram_y [expr {($spine_bottom + round(($spine_rows - $ram_height / ($row_height * $dbu)) / 2.0)) * $row_height}]

# Their M4 pins stand at the pin edge. The router reaches them cleanly only where an M5 track lies a few
# nanometres outside that edge; at 40 nm or more its vias crowd the neighbouring pins (700 spacing
# violations at three SRAMs in one run). Each SRAM is therefore moved by whole sites toward its logic until
# the first M5 track beyond its pin edge is 4 to 12 nm away.
set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
proc track_shift {edge direction} {
    set site [expr {round($::site_width * $::dbu)}]
    for {set sites 0} {$sites < 8} {incr sites} {
        set moved [expr {$edge + $direction * $sites * $site}]
        set index [lsearch -sorted -integer -bisect $::m5_tracks $moved]
        set track [lindex $::m5_tracks [expr {$direction > 0 ? $index + 1 : $index}]]
        if {$track == $moved} { set track [lindex $::m5_tracks [expr {$index + $direction}]] }
        set gap [expr {$direction * ($track - $moved)}]
        if {$gap >= 4 && $gap <= 12} { return [expr {$direction * $sites * $::site_width}] }
    }
    error "macros: no site within 8 puts an M5 track beside the SRAM pin edge at $edge"
}

for {set column 0} {$column < 4} {incr column} {
    set left [expr {[lindex $column_x $column] * $site_width}]
    set left [expr {$left + [track_shift [expr {round($left * $dbu) + $ram_width}] 1]}]
    place_at [dict get $ingest_rams $column] $left $ram_y [dict get $macro_orient fakeregfile_128x64 $column]
    set south [expr {$column + 4}]
    set right [expr {([lindex $column_x $column] + $tile_sites) * $site_width - $ram_width / double($dbu)}]
    set right [expr {floor($right / $site_width) * $site_width}]
    set right [expr {$right + [track_shift [expr {round($right * $dbu)}] -1]}]
    place_at [dict get $ingest_rams $south] $right $ram_y [dict get $macro_orient fakeregfile_128x64 $south]
}

# Tap SRAMs in the middle channel against the spine, bank 0 north and bank 1 south, pins facing west
set tap_width [[[dict get $tap_rams 0] getMaster] getWidth]
set tap_height [[[dict get $tap_rams 0] getMaster] getHeight]
set channel_east [expr {[lindex $column_x 2] * $site_width - $macro_halo}]
set tap_x [expr {floor(($channel_east - $tap_width / double($dbu)) / $site_width) * $site_width}]
place_at [dict get $tap_rams 0] $tap_x [expr {$spine_top * $row_height + $macro_halo}] [dict get $macro_orient fakeram7_256x32 0]
set south_y [expr {$spine_bottom * $row_height - $macro_halo - $tap_height / double($dbu)}]
place_at [dict get $tap_rams 1] $tap_x [expr {floor($south_y / $row_height) * $row_height}] \
    [dict get $macro_orient fakeram7_256x32 1]

# Macro legality: inside the core, on the manufacturing grid, no overlap
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macros: [$inst getName] lies outside the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} { error "macros: [$inst getName] is off the grid" }
    foreach other $placed {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros: [$inst getName] overlaps [$other getName]"
        }
    }
    if {[$inst getMaster] eq $tile_master && [$box yMin] % round($row_height * $dbu)} {
        error "macros: [$inst getName] is off the rows"
    }
    lappend placed $inst
}
puts "Macros placed: [llength $placed]"

# Cut keep-out at the tiles' pin edges
# The tile's abstract shows its real metal within a micron of the pin edge, where the top may reach in, but
# none of its via cuts, so a V4 of the top stood 24 nm from one of the tile's at 113 places in run R17
# (V4.S.1-2-3). The top places no cut below M5 in that band. The pin edge is the one nearest the pins.
foreach tile [dict values $tiles] {
    set box [$tile getBBox]
    set pin_y 0
    set pins 0
    foreach iterm [$tile getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin_box [$iterm getBBox]
        set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
        incr pins
    }
    set depth [expr {round($tile_cut_keepout * $dbu)}]
    if {$pin_y / $pins < ([$box yMin] + [$box yMax]) / 2} {
        set band [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $depth}]]
    } else {
        set band [list [$box xMin] [expr {[$box yMax] - $depth}] [$box xMax] [$box yMax]]
    }
    foreach cut {V1 V2 V3 V4} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $cut] {*}$band
    }
}
puts "Cut keep-outs at the tile pin edges: [dict size $tiles]"
