# ---------------------------------------------------------------------------
# vt_share.tcl: threshold voltage mix of each partition's cells
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set limit [setting MEASURE_SLVT_MAX_PCT]
set partitions [setting MEASURE_PARTITIONS]

# Instances of one module in a structural netlist, as {master name} pairs
set keywords {module endmodule input output inout wire reg tri supply0 supply1 assign}
proc module_instances {path module} {
    set file [open $path]
    set inside 0
    set found 0
    set instances {}
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} $line -> name]} {
            set inside [expr {$name eq $module}]
            if {$inside} { set found 1 }
            continue
        }
        if {[regexp {^\s*endmodule} $line]} {
            set inside 0
            continue
        }
        if {!$inside} continue
        if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master name]} {
            if {$master in $::keywords} continue
            lappend instances [list $master $name]
        }
    }
    close $file
    if {!$found} { cannot_run "$path defines no module $module" }
    return $instances
}

# Count cells, not area
# Fill, decap and well taps are physical cells with no logic, placed in the kit's RVT flavour by the
# layout wherever room is left, so counting them would dilute the share by how much room was left.
# Macros and hardened blocks have no threshold flavour. Spare cells, all RVT, are left out as well, since
# they would dilute the share of the logic.
foreach {partition} $partitions {
    if {![regexp {^([^:]+):(.+)$} $partition -> module path]} { cannot_run "partition '$partition' is not MODULE:NETLIST" }
    if {![file readable $path]} { cannot_run "missing file $path" }
    set count [dict create SL 0 L 0 R 0 SRAM 0]
    set physical 0
    set spares 0
    set blocks {}
    foreach instance [module_instances $path $module] {
        lassign $instance master name
        if {![regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $master -> flavour]} {
            dict incr blocks $master
            continue
        }
        if {[is_physical_master $master]} {
            incr physical
            continue
        }
        if {[string match spare_* $name]} {
            incr spares
            continue
        }
        dict incr count $flavour
    }
    set cells [tcl::mathop::+ {*}[dict values $count]]
    if {$cells == 0} { cannot_run "$module in $path has no standard cells" }

    puts "cells of $module in $path"
    foreach {flavour label} {SL SLVT L LVT R RVT SRAM "SRAM flavour"} {
        set number [dict get $count $flavour]
        puts [format "  %-30s %8d  %6.2f%%" $label $number [expr {100.0 * $number / $cells}]]
    }
    puts [format "  %-30s %8d  (no logic, placed as RVT wherever room is left)" "fill, decap and taps, excluded" $physical]
    puts [format "  %-30s %8d  (RVT, unused until a metal fix)" "spare cells, excluded" $spares]
    dict for {master number} $blocks {
        puts [format "  %-30s %8d  (macro or hardened block)" "$master, excluded" $number]
    }

    set share [expr {100.0 * [dict get $count SL] / $cells}]
    figure ${module}_cells $cells
    figure ${module}_slvt_pct [format %.2f $share]
    figure ${module}_lvt_pct [format %.2f [expr {100.0 * [dict get $count L] / $cells}]]
    figure ${module}_rvt_pct [format %.2f [expr {100.0 * [dict get $count R] / $cells}]]
    verdict [expr {$share <= $limit}] ${module}_slvt_share [format "%.2f%% of %d cells, limit %.1f%%" $share $cells $limit]
}
finish
