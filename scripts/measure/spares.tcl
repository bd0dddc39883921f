# ---------------------------------------------------------------------------
# spares.tcl: spare cell islands of a routed level
# ---------------------------------------------------------------------------
# Finds the spares by their name prefix, lists them by master and by island, and holds them to the release's
# targets: spare area as a share of the level's standard-cell area, and the Manhattan distance from the
# centre of every cell of the level's own logic to the centre of the nearest spare flip-flop. Every spare
# must stand where the placement stage put it, with its master and orientation, locked and kept from
# repair. An unused spare has each input on its island's tie cells and each output open; spares that a fix
# uses are listed, and the share and reach count the unused ones alone.
#
#   SPARES_DB            routed database
#   SPARES_START_DEF     DEF of the stage that placed the spares
#   SPARES_LABEL         name of the level in the report
#   SPARES_REACH_MAX_UM  largest distance to a spare flip-flop
#   SPARES_SHARE_MIN_PCT, SPARES_SHARE_MAX_PCT  band of the spare area's share

source [file join [file dirname [info script]] common.tcl]

set label [setting SPARES_LABEL]
set reach_max [setting SPARES_REACH_MAX_UM]
set share_min [setting SPARES_SHARE_MIN_PCT]
set share_max [setting SPARES_SHARE_MAX_PCT]
set start_file [input_file SPARES_START_DEF]
set db_file [input_file SPARES_DB]

proc is_spare {inst} {
    string match spare_* [$inst getName]
}

proc island_of {inst} {
    if {![regexp {^(spare_x[0-9]+y[0-9]+)_} [$inst getName] -> island]} { return "" }
    return $island
}

# Spares at the placement stage, from its DEF
set orients {N R0 S R180 FN MY FS MX W R90 E R270 FW MYR90 FE MXR90}
set start [dict create]
set stream [open $start_file]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*-\s+(spare_\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> name master x y orient]} {
        dict set start $name [list $master $x $y [dict get $orients $orient]]
    }
}
close $stream
if {![dict size $start]} { cannot_run "no spare cells in $start_file" }

# Routed level
read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL"} { cannot_run "no block in $db_file" }
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc center_um {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / (2.0 * $::dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $::dbu)}]
}

proc area_um2 {master} {
    expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

set by_master [dict create]
set islands [dict create]
set flops {}
set logic {}
set spare_area 0.0
set cell_area 0.0
set moved {}
set used_spares {}
set loose {}
set wrong_ties {}
set driven {}
set found [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [is_physical_master $name]} continue
    set area [area_um2 $master]
    set cell_area [expr {$cell_area + $area}]
    if {![is_spare $inst]} {
        lappend logic [center_um $inst]
        continue
    }

    # Spare
    # A spare that a fix uses keeps its place, lock and mark, and its inputs and outputs are the fix's.
    set island [island_of $inst]
    if {$island eq ""} { cannot_run "spare [$inst getName] has no island in its name" }
    dict set found [$inst getName] 1
    dict incr by_master $name
    dict lappend islands $island $name
    set used [expr {![is_unused_spare $inst]}]
    if {$used} {
        lappend used_spares [$inst getName]
    } else {
        set spare_area [expr {$spare_area + $area}]
        if {[is_flop_master $name]} { lappend flops [list $island {*}[center_um $inst]] }
    }
    set now [list $name {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $start [$inst getName]] || [dict get $start [$inst getName]] ne $now} {
        lappend moved [$inst getName]
    }
    if {[$inst getPlacementStatus] ni {LOCKED FIRM}} { lappend loose [$inst getName] }
    if {![$inst isDoNotTouch]} { lappend loose [$inst getName] }
    set iterms [$inst getITerms]
    if {$used} { set iterms {} }
    foreach iterm $iterms {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal] || [$mterm getIoType] eq "INPUT"} {
            set tie ""
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} { set tie [$other getInst] }
                }
            }
            if {$tie eq "" || ![string match TIE* [[$tie getMaster] getName]] || [island_of $tie] ne $island} {
                lappend wrong_ties "[$inst getName]/[$mterm getName]"
            }
        } elseif {$net ne "NULL" && ![string match TIE* $name]} {
            lappend driven "[$inst getName]/[$mterm getName]"
        }
    }
}
if {![llength $flops]} { cannot_run "no spare flip-flop in $db_file" }
dict for {name one} $start {
    if {![dict exists $found $name]} { lappend moved $name }
}

# Reach
# Each cell of the level's own logic against every spare flip-flop, by Manhattan distance between centres
set farthest 0.0
set farthest_at {}
foreach point $logic {
    lassign $point x y
    set nearest Inf
    foreach flop $flops {
        set distance [expr {abs($x - [lindex $flop 1]) + abs($y - [lindex $flop 2])}]
        if {$distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_at $point
    }
}

# Report
puts "spares of $label in $db_file, placed by $start_file"
puts [format "  %-24s %6s" master cells]
dict for {name count} [lsort -stride 2 $by_master] {
    puts [format "  %-24s %6d" $name $count]
}
puts [format "  %-14s %6s %6s %10s %10s" island cells flops x_um y_um]
dict for {island masters} [lsort -stride 2 $islands] {
    set island_flops [lsearch -all -inline -index 0 $flops $island]
    set first [lindex $island_flops 0]
    set x [expr {[llength $island_flops] ? [format %.2f [lindex $first 1]] : "-"}]
    set y [expr {[llength $island_flops] ? [format %.2f [lindex $first 2]] : "-"}]
    puts [format "  %-14s %6d %6d %10s %10s" $island [llength $masters] [llength $island_flops] $x $y]
}
if {[llength $used_spares]} {
    puts "  used by a fix: [lsort $used_spares]"
}
set share [expr {100.0 * $spare_area / $cell_area}]
figure ${label}_spare_cells [dict size $found]
figure ${label}_spare_islands [dict size $islands]
figure ${label}_spares_used [llength $used_spares]
figure ${label}_spare_flops [llength $flops]
figure ${label}_spare_area_um2 [format %.2f $spare_area]
figure ${label}_cell_area_um2 [format %.2f $cell_area]
figure ${label}_spare_share_pct [format %.3f $share]
figure ${label}_spare_reach_um [format %.2f $farthest]
puts [format "  farthest cell at (%.2f, %.2f) um" {*}$farthest_at]

verdict [expr {$share >= $share_min && $share <= $share_max}] ${label}_spare_share \
    [format "%.2f%% of %.1f um2 of standard cells, band %.1f%% to %.1f%%" $share $cell_area $share_min $share_max]
verdict [expr {$farthest <= $reach_max}] ${label}_spare_reach \
    [format "%.2f um from the farthest cell of %d to a spare flip-flop, limit %.1f um" $farthest [llength $logic] $reach_max]
verdict [expr {![llength $moved]}] ${label}_spare_places \
    "[llength $moved] of [dict size $start] spares moved, resized, turned, added or removed since placement [lrange $moved 0 4]"
verdict [expr {![llength $loose]}] ${label}_spare_locks \
    "[llength [lsort -unique $loose]] spares not locked or not kept from repair [lrange $loose 0 4]"
verdict [expr {![llength $wrong_ties] && ![llength $driven]}] ${label}_spare_ties \
    "[llength $wrong_ties] inputs off their island's tie cells, [llength $driven] outputs connected [lrange [concat $wrong_ties $driven] 0 4]"
finish
