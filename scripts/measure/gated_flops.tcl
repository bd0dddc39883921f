# ---------------------------------------------------------------------------
# gated_flops.tcl: share of flip-flops behind a clock gate
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set top_netlist [input_file MEASURE_TOP_NETLIST]
set tile_netlist [input_file MEASURE_TILE_NETLIST]
set tiles [setting MEASURE_TILES]
set limit [setting MEASURE_GATED_MIN_PCT]

read_cell_lefs [sram_lefs]
link_flat $top_netlist $tile_netlist
check_tiles $tiles
set block [ord::get_db_block]

# Clock source of one clock pin
# Walks back through buffers and inverters. The walk ends at a clock gate's output, at a port, or at any
# other cell, which counts as ungated logic.
proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list pin $iterm] }
    }
    return [list none {}]
}

proc clock_source {clock_pin} {
    set net [$clock_pin getNet]
    for {set step 0} {$step < 100} {incr step} {
        if {$net eq "NULL"} { return {undriven -} }
        lassign [driver_of $net] kind driver
        if {$kind eq "port"} { return [list port $driver] }
        if {$kind eq "none"} { return [list undriven [$net getName]] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[is_gate_master $master] && [[$driver getMTerm] getName] eq "GCLK"} {
            return [list gate [$inst getName]]
        }
        if {![is_repeater_master $master]} { return [list logic [$inst getName]] }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set input $iterm }
        }
        set net [$input getNet]
    }
    return [list loop [$net getName]]
}

# Partition of an instance: a tile's copy or the top's own logic
proc partition_of {name} {
    set index [string first / $name]
    if {$index < 0} { return top }
    return [string range $name 0 [expr {$index - 1}]]
}

# Spare flip-flops have their clock pins tied and take no clock, so they are counted apart. A spare that a
# fix has put into use counts as any other flip-flop.
set spares 0
set total [dict create]
set gated [dict create]
set ungated [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![is_flop_master $master]} continue
    if {[is_unused_spare $inst]} {
        incr spares
        continue
    }
    set partition [partition_of [$inst getName]]
    dict incr total $partition
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} { cannot_run "flip-flop [$inst getName] ($master) has no CLK pin" }
    lassign [clock_source $clock_pin] kind source
    if {$kind eq "gate"} {
        dict incr gated $partition
        continue
    }
    # group the ungated flops by partition, unit and source
    set unit [lindex [split [lindex [split [$inst getName] /] end] .] 0]
    if {[string match *\[* $unit] || [string match *\$* $unit]} { set unit "own registers" }
    dict incr ungated "$partition, $unit: $kind $source"
}

set all_flops 0
set all_gated 0
dict for {partition flops} $total {
    set behind [expr {[dict exists $gated $partition] ? [dict get $gated $partition] : 0}]
    incr all_flops $flops
    incr all_gated $behind
    figure gated_flops_${partition}_pct [format %.2f [expr {100.0 * $behind / $flops}]]
}
if {$all_flops == 0} { cannot_run "no flip-flops found" }
foreach partition [concat top $tiles] {
    if {![dict exists $total $partition]} { cannot_run "no flip-flops in $partition" }
}

puts "flip-flops not behind a clock gate, by source and unit"
dict for {group count} $ungated {
    puts [format "  %6d  %s" $count $group]
}
set share [expr {100.0 * $all_gated / $all_flops}]
figure flops $all_flops
figure spare_flops $spares
figure gated_flops $all_gated
figure gated_flops_pct [format %.2f $share]
verdict [expr {$share >= $limit}] gated_flops \
    [format "%d of %d flip-flops (top and %d tiles) behind a clock gate, %.2f%%, limit %.1f%%" \
        $all_gated $all_flops [llength $tiles] $share $limit]
finish
