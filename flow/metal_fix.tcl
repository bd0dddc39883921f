# ---------------------------------------------------------------------------
# metal_fix.tcl: connection edit on a routed level, routing metal only
# ---------------------------------------------------------------------------

set flow_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
read_stage

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

# Edit
# The edit script joins pins to nets. It lists every net whose pins changed in fix_touched, and in
# fix_rerouted those whose wires must go: new nets and nets that lost a pin. No cell is added, moved or
# resized, so placement and fill stay as they were.
global_route -start_incremental
set fix_touched {}
set fix_rerouted {}
source $::env(FLOW_FIX)

# Incremental route of the changed nets
foreach net $fix_rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set fix_touched_names [lmap net $fix_touched {$net getName}]
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc [report_path fix_route_drc.rpt] -verbose 1

# Fill and routing check, as in the final stage
filler_placement $fill_cells
global_connect
check_placement -verbose

set drc [report_path fix_drc.rpt]
detailed_route -check_only -output_drc $drc -verbose 1
if {[file size $drc] > 0} {
    puts "fix: the router's check found violations after fill; routing again"
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $drc -verbose 1
}

# Outputs, all written before extraction
set final_dir [file dirname $::env(FLOW_OUT)]
write_def $final_dir/final.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $final_dir/final.v
write_verilog $final_dir/final_physical.v

proc fix_timing {} {
    set final_dir [file dirname $::env(FLOW_OUT)]
    extract_stage $final_dir/final.spef
    write_slack_summary fix_slack.txt
    foreach timing_corner $::flow_corners {
        report_checks -corner $timing_corner -path_delay max -group_path_count 10 -format full_clock_expanded \
            > [report_path fix_paths_$timing_corner.txt]
        report_checks -corner $timing_corner -path_delay min -group_path_count 10 -format full_clock_expanded \
            > [report_path fix_hold_$timing_corner.txt]
        report_checks -corner $timing_corner -path_delay min_max -through [get_nets $::fix_touched_names] \
            -group_path_count 20 -format full_clock_expanded > [report_path fix_paths_changed_$timing_corner.txt]
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_path fix_limits.txt]
}
write_stage fix_timing
