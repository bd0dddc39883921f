# ---------------------------------------------------------------------------
# scan_chains.tcl: length and polarity of every scan chain
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set level [setting MEASURE_LEVEL]
set tile_netlist [input_file MEASURE_TILE_NETLIST]
set chains_out [setting MEASURE_CHAINS]

read_cell_lefs [sram_lefs]
if {$level eq "komarno_rcp"} {
    link_flat [input_file MEASURE_TOP_NETLIST] $tile_netlist
} else {
    read_verilog $tile_netlist
    suppress_message ORD 2011
    link_design rcp_tile
}
set block [ord::get_db_block]

# Next element of a chain
# From a net, follows buffers and inverters only, and collects every scan input and scan_out port that it
# reaches, with the inversions on the way. Functional loads end the walk.
proc reachable {net parity depth} {
    set found {}
    if {$depth > 20} { return $found }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName] $parity]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[is_scan_master $master] && $pin eq "SI"} {
            lappend found [list flop $inst $parity]
        } elseif {[is_repeater_master $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set next [expr {$parity ^ [is_inverter_master $master]}]
                    lappend found {*}[reachable [$output getNet] $next [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

# Output of a scan flop and whether it inverts the stored value
proc scan_output {inst} {
    foreach {pin inverts} {QN 1 Q 0} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [list [$iterm getNet] $inverts] }
    }
    return {}
}

proc trace_chain {index} {
    set bterm [$::block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return [list broken "scan_in\[$index\] is not connected"] }
    set net [$bterm getNet]
    set parity 0
    set length 0
    set seen [dict create]
    while {1} {
        set next [reachable $net $parity 0]
        if {[llength $next] == 0} { return [list broken "ends after $length flip-flops with no scan input or port"] }
        if {[llength $next] > 1} { return [list broken "forks after $length flip-flops"] }
        lassign [lindex $next 0] kind target parity
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$index\]"} { return [list broken "reaches $target instead of scan_out\[$index\]"] }
            return [list ok $length $parity [dict keys $seen]]
        }
        set name [$target getName]
        if {[dict exists $seen $name]} { return [list broken "loops at $name after $length flip-flops"] }
        dict set seen $name 1
        incr length
        set output [scan_output $target]
        if {![llength $output]} { return [list broken "$name has no connected output"] }
        lassign $output net inverts
        set parity [expr {$parity ^ $inverts}]
    }
}

set indices {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} { lappend indices $index }
}
set indices [lsort -integer $indices]
if {![llength $indices]} { cannot_run "$level has no scan_in ports" }

set scan_flops 0
foreach inst [$block getInsts] {
    if {[is_unused_spare $inst]} continue
    if {[is_scan_master [[$inst getMaster] getName]]} { incr scan_flops }
}

set file [open $chains_out w]
set chained 0
foreach index $indices {
    set result [trace_chain $index]
    if {[lindex $result 0] eq "broken"} {
        verdict 0 ${level}_scan_chain_$index [lindex $result 1]
        continue
    }
    lassign $result status length parity members
    incr chained $length
    puts $file "$index $length $parity"
    figure ${level}_scan_chain_${index}_length $length
    figure ${level}_scan_chain_${index}_inverts $parity
}
close $file

figure ${level}_scan_flops $scan_flops
figure ${level}_scan_flops_chained $chained
verdict [expr {$chained == $scan_flops}] ${level}_scan_flops_chained "$chained of $scan_flops scan flip-flops on a chain"
finish
