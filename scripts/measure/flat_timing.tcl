# ---------------------------------------------------------------------------
# flat_timing.tcl: the top with its tiles flat, or the top alone
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set view [setting MEASURE_VIEW]
set corner [setting MEASURE_CORNER]
set top_figures [setting MEASURE_TOP_FIGURES]
set tiles [setting MEASURE_TILES]
set top_netlist [input_file MEASURE_TOP_NETLIST]
set top_spef [input_file MEASURE_TOP_SPEF]
set sdc [input_file MEASURE_TOP_SDC]

# Linked from Liberty alone, with no LEF
# The flat view holds both netlists and every SPEF, the top view the top with the tile's timing model. The
# top view runs first and leaves its figures for the flat view to compare with. The parasitics come before
# the constraints, because the constraints pick the register that the port budgets count from by the clock
# arrivals at the time they are read.
switch $view {
    flat {
        read_cell_libs $corner [sram_libs]
        link_flat $top_netlist [input_file MEASURE_TILE_NETLIST]
        check_tiles $tiles
        read_parasitics $top_spef [input_file MEASURE_TILE_SPEF] $tiles
        read_routed_constraints $sdc
    }
    top {
        read_cell_libs $corner [concat [sram_libs] [list [input_file MEASURE_TILE_LIB]]]
        read_verilog $top_netlist
        link_design komarno_rcp
        read_spef $top_spef
        check_parasitics
        read_routed_constraints $sdc
    }
    default { cannot_run "MEASURE_VIEW is $view, not flat or top" }
}

# The timer's own commands give seconds.
set figures [dict create]
foreach {name command side} {
    setup_wns_ps worst_slack_cmd max
    setup_tns_ps total_negative_slack_cmd max
    hold_wns_ps worst_slack_cmd min
    hold_tns_ps total_negative_slack_cmd min
} {
    set value [sta::$command $side]
    if {![string is double -strict $value]} { cannot_run "the timer gives '$value' for $name" }
    dict set figures $name [expr {1e12 * $value}]
    figure ${view}_${corner}_$name [format %.2f [dict get $figures $name]]
}

puts "note: the SRAMs are timed by their typical-only view with a 10% derate, so slacks of their paths are estimates"
puts "worst paths of the $view view at the $corner corner"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

if {$view eq "top"} {
    set file [open $top_figures w]
    puts $file $figures
    close $file
    exit 0
}

# Flat against the top's own
if {![file readable $top_figures]} { cannot_run "missing file $top_figures from the top view" }
set file [open $top_figures]
set own [read $file]
close $file
foreach name {setup_wns_ps hold_wns_ps} {
    figure flat_minus_top_${corner}_$name [format %.2f [expr {[dict get $figures $name] - [dict get $own $name]}]]
}
set setup [dict get $figures setup_wns_ps]
set hold [dict get $figures hold_wns_ps]
verdict [expr {$setup >= 0.0}] flat_setup_$corner \
    [format "worst slack %.2f ps flat, %.2f ps at the top alone" $setup [dict get $own setup_wns_ps]]
verdict [expr {$hold >= 0.0}] flat_hold_$corner \
    [format "worst slack %.2f ps flat, %.2f ps at the top alone" $hold [dict get $own hold_wns_ps]]
finish
