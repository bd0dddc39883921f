# ---------------------------------------------------------------------------
# repair_cells.tcl: repair buffers of a level by kind and by the first cell that they feed
# ---------------------------------------------------------------------------
# Reads one database (REPAIR_DB) and counts its placed cells, its synthesized cells and the buffers that
# repair added, by the names that repair gives them. Each hold buffer is followed through the hold buffers
# after it to the first pins that are not a hold buffer's, and counted by that pin's kind (SI, D, another
# input, an output port) and by the group of its instance (the first part of its name, or the register's
# name at the level's own root). The limits, when given, are the release's targets for hold buffers and
# placed cells; a level without a limit only reports.
#
#   REPAIR_DB           database to read
#   REPAIR_LABEL        name of the level in the report
#   REPAIR_HOLD_MAX     at most this many hold buffers (optional)
#   REPAIR_CELLS_MAX    at most this many placed cells of the level's own (optional)
#   REPAIR_GROUPS       how many groups to list (default 12)

source [file join [file dirname [info script]] common.tcl]

set db_file [input_file REPAIR_DB]
set label [setting REPAIR_LABEL]
set list_groups 12
if {[info exists ::env(REPAIR_GROUPS)] && $::env(REPAIR_GROUPS) ne ""} { set list_groups $::env(REPAIR_GROUPS) }

# The database holds its technology and masters.
read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL"} { cannot_run "no block in $db_file" }

# Kinds of cell, by the name that each step gives
# Repair names its cells after the repair: hold, rebuffer, load_slew, max_length, split, ... The taps, fill,
# port buffers (input, output) and clock tree (clkbuf, clkload) are counted apart. Every other cell is
# counted as logic: the synthesized cells, with the flow's own cells named after their purpose.
set kinds {
    spare      {^spare_}
    hold       {^hold[0-9]+$}
    rebuffer   {^rebuffer[0-9]+$}
    load_slew  {^load_slew[0-9]+$}
    max_length {^max_length[0-9]+$}
    split      {^split[0-9]+$}
    remap      {^remap[0-9]+$}
    gate_clone {^(clone|gate_clone)[0-9]+$}
    port       {^(input|output)[0-9]+$}
    clock_tree {^(clkbuf|clkload|cts|delaybuf)_}
    tap        {^(TAP|PHY_|tap)}
    fill       {^FILLER}
}
proc kind_of {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    foreach {kind pattern} $::kinds {
        if {[regexp $pattern $name]} { return $kind }
    }
    if {[string match TAPCELL* $master]} { return tap }
    if {[string match FILLER* $master] || [string match DECAP* $master]} { return fill }
    return logic
}

set counts [dict create]
set masters [dict create]
set placed 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { incr macros; continue }
    set kind [kind_of $inst]
    if {$kind eq "fill"} continue
    dict incr counts $kind
    if {$kind ni {tap spare}} { incr placed }
    if {$kind eq "hold"} { dict incr masters [$master getName] }
}

# Hold chains
# A hold buffer's group is that of the first non-hold pins after it; a buffer that feeds several groups is
# counted in each group's share equally.
proc group_of {inst} {
    set name [$inst getName]
    if {[regexp {^([^./]+)[./]} $name -> first]} { return $first }
    set kind [kind_of $inst]
    if {$kind ne "logic"} { return "($kind)" }
    regsub {\\?\[.*$} $name {} name
    regsub {\$_[A-Z_]+_$} $name {} name
    return $name
}

proc sinks_after {inst} {
    set sinks {}
    set seen [dict create]
    set todo [list $inst]
    while {[llength $todo]} {
        set current [lindex $todo 0]
        set todo [lrange $todo 1 end]
        set out "NULL"
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} { set out [$iterm getNet] }
        }
        if {$out eq "NULL"} continue
        foreach iterm [$out getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[kind_of $load] eq "hold"} {
                if {![dict exists $seen [$load getName]]} {
                    dict set seen [$load getName] 1
                    lappend todo $load
                }
            } else {
                lappend sinks [list [[$iterm getMTerm] getName] [group_of $load]]
            }
        }
        foreach bterm [$out getBTerms] {
            lappend sinks [list port [$bterm getName]]
        }
    }
    return $sinks
}

set by_group [dict create]
set by_pin [dict create]
foreach inst [$block getInsts] {
    if {[kind_of $inst] ne "hold"} continue
    set sinks [lsort -unique [sinks_after $inst]]
    if {![llength $sinks]} {
        dict set by_group "none unloaded" [expr {[dict exists $by_group "none unloaded"] ? [dict get $by_group "none unloaded"] + 1 : 1}]
        continue
    }
    set share [expr {1.0 / [llength $sinks]}]
    foreach sink $sinks {
        lassign $sink pin group
        set pin_kind [expr {$pin in {SI D port} ? $pin : "other"}]
        set key "$pin_kind $group"
        dict set by_group $key [expr {([dict exists $by_group $key] ? [dict get $by_group $key] : 0) + $share}]
        dict set by_pin $pin_kind [expr {([dict exists $by_pin $pin_kind] ? [dict get $by_pin $pin_kind] : 0) + $share}]
    }
}

# Report
# Placed cells are those of the level's own, without taps, fill, spares and the macros.
puts "level $label, database $db_file"
figure ${label}_placed_cells $placed
figure ${label}_macros $macros
foreach kind {logic hold rebuffer load_slew max_length split remap gate_clone port clock_tree tap spare} {
    figure ${label}_$kind [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
}
set hold_total [expr {[dict exists $counts hold] ? [dict get $counts hold] : 0}]
puts "hold buffers by master:"
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
    puts [format "  %6d  %s" $count $master]
}
puts "hold buffers by pin kind of the first cell fed:"
foreach {pin count} [lsort -stride 2 -index 1 -real -decreasing $by_pin] {
    puts [format "  %8.1f  %s" $count $pin]
    figure ${label}_hold_at_$pin [format %.0f $count]
}
puts "hold buffers by pin kind and group of the first cell fed (first $list_groups):"
set listed 0
foreach {key count} [lsort -stride 2 -index 1 -real -decreasing $by_group] {
    if {[incr listed] > $list_groups} break
    puts [format "  %8.1f  %s" $count $key]
}

if {[info exists ::env(REPAIR_HOLD_MAX)] && $::env(REPAIR_HOLD_MAX) ne ""} {
    verdict [expr {$hold_total <= $::env(REPAIR_HOLD_MAX)}] ${label}_hold_buffers "$hold_total, limit $::env(REPAIR_HOLD_MAX)"
}
if {[info exists ::env(REPAIR_CELLS_MAX)] && $::env(REPAIR_CELLS_MAX) ne ""} {
    verdict [expr {$placed <= $::env(REPAIR_CELLS_MAX)}] ${label}_placed_cells "$placed, limit $::env(REPAIR_CELLS_MAX)"
}
finish
