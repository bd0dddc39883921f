# ---------------------------------------------------------------------------
# utilization.tcl: cell utilization of a placed or routed level
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set def [input_file MEASURE_DEF]
set limit [setting MEASURE_UTIL_MAX_PCT]
set floor [setting MEASURE_UTIL_MIN_PCT]
set level [setting MEASURE_LEVEL]
set macro_lefs {}
if {[info exists ::env(MEASURE_MACRO_LEFS)]} { set macro_lefs $::env(MEASURE_MACRO_LEFS) }
foreach lef $macro_lefs {
    if {![file readable $lef]} { cannot_run "missing file $lef" }
}

read_cell_lefs $macro_lefs
read_def $def

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc area_um2 {box} {
    expr {double([$box dx]) * [$box dy] / ($::dbu * $::dbu)}
}

proc master_area_um2 {master} {
    expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

# Areas by class
# Fill and decap cells (CORE SPACER) only occupy what the logic leaves free, and well taps are a fixed
# part of the outline, so neither counts as used area. The specification's outline divides the routed
# cell area by 58% and adds the taps on top.
set core [area_um2 [$block getCoreArea]]
if {$core <= 0.0} { cannot_run "$def has no rows" }
set cells 0
set cell_area 0.0
set tap_area 0.0
set spacer_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set area [master_area_um2 $master]
    if {![$inst isPlaced]} { incr unplaced }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {$type eq "CORE_SPACER" || [is_physical_master [$master getName]]} {
        set spacer_area [expr {$spacer_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$cells == 0} { cannot_run "$def has no standard cells" }
if {$unplaced} { cannot_run "$unplaced instances of $def are not placed" }

set free [expr {$core - $macro_area - $tap_area}]
set utilization [expr {100.0 * $cell_area / $free}]
set with_taps [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core}]

puts "utilization of $level from $def"
puts [format "  %-34s %10.1f um2" "core" $core]
puts [format "  %-34s %10.1f um2" "macros" $macro_area]
puts [format "  %-34s %10.1f um2" "well taps" $tap_area]
puts [format "  %-34s %10.1f um2" "fill and decap, not counted" $spacer_area]
puts [format "  %-34s %10.1f um2 in %d cells" "standard cells" $cell_area $cells]

figure ${level}_cell_area_um2 [format %.1f $cell_area]
figure ${level}_core_area_um2 [format %.1f $core]
figure ${level}_utilization_pct [format %.2f $utilization]
figure ${level}_utilization_with_taps_pct [format %.2f $with_taps]
# The target is a density, so a tile that is too large misses as well
verdict [expr {$utilization >= $floor && $utilization <= $limit}] ${level}_utilization \
    [format "%.2f%% of the core less macros and taps, band %.1f%% to %.1f%%" $utilization $floor $limit]
finish
