# ---------------------------------------------------------------------------
# fix_paths.tcl: slack of the paths that a fix made, one mode and corner
# ---------------------------------------------------------------------------
# Times the fixed top with its own SPEF and reports the worst setup and hold slack of the paths through
# the fix's new nets (FIX_NETS, a pattern) and at the scan inputs that the fix rewired (FIX_SCAN_PINS).
#
#   MEASURE_CORNER, FIX_MODE, FIX_SDC, MEASURE_TOP_NETLIST, MEASURE_TOP_SPEF, MEASURE_TILE_LEF,
#   MEASURE_TILE_LIB, FIX_NETS, FIX_SCAN_PINS

source [file join [file dirname [info script]] .. measure common.tcl]

set corner [setting MEASURE_CORNER]
set mode [setting FIX_MODE]
read_cell_lefs [concat [sram_lefs] [list [input_file MEASURE_TILE_LEF]]]
read_cell_libs $corner [concat [sram_libs] [list [input_file MEASURE_TILE_LIB]]]
read_verilog [input_file MEASURE_TOP_NETLIST]
link_design komarno_rcp
read_routed_constraints [input_file FIX_SDC]
read_spef [input_file MEASURE_TOP_SPEF]
check_parasitics

set nets [get_nets -quiet [setting FIX_NETS]]
if {![llength $nets]} { cannot_run "no net matches [setting FIX_NETS]" }

proc worst {kind args} {
    set paths [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args]
    if {![llength $paths]} { return "" }
    return [format %.2f [get_property [lindex $paths 0] slack]]
}

# Paths through the new nets
set worst_slack Inf
foreach kind {max min} {
    set slack [worst $kind -through $nets]
    if {$slack eq ""} { cannot_run "no $kind path through the fix's nets in $mode at $corner" }
    figure fix_${mode}_${corner}_[expr {$kind eq "max" ? "setup" : "hold"}]_ps $slack
    set worst_slack [expr {min($worst_slack, $slack)}]
    report_checks -path_delay $kind -through $nets -format full_clock_expanded
}

# Scan inputs that the fix rewired
set link 0
foreach pin [setting FIX_SCAN_PINS] {
    incr link
    puts "scan input $link: $pin"
    set pins [get_pins -quiet $pin]
    if {![llength $pins]} { cannot_run "no pin $pin" }
    set slack [worst min -to $pins]
    if {$slack eq ""} {
        puts "note: no hold path to $pin in $mode at $corner"
        continue
    }
    figure fix_${mode}_${corner}_hold_scan_input_${link}_ps $slack
    set worst_slack [expr {min($worst_slack, $slack)}]
}
verdict [expr {$worst_slack >= 0}] fix_${mode}_${corner} \
    "worst slack $worst_slack ps of the paths through [llength $nets] nets of the fix and at the rewired scan inputs"
finish
