# ---------------------------------------------------------------------------
# final.tcl: fill, last routing check and the final outputs
# ---------------------------------------------------------------------------

set flow_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
read_stage
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

# Fill every gap in the rows
# Decap cells are left out, since cells added after routing may break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Routing check after fill, and a cleanup route where it finds anything
set drc [report_path final_drc.rpt]
detailed_route -check_only -output_drc $drc -verbose 1
if {[file size $drc] > 0} {
    puts "final: the router's check found violations after fill; routing again"
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $drc -verbose 1
}

# Outputs, all written before extraction
set final_dir [file dirname $::env(FLOW_OUT)]
write_def $final_dir/final.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $final_dir/final.v
write_verilog $final_dir/final_physical.v

proc final_timing {} {
    set final_dir [file dirname $::env(FLOW_OUT)]
    extract_stage $final_dir/final.spef
    write_slack_summary final_slack.txt
    foreach timing_corner $::flow_corners {
        report_checks -corner $timing_corner -path_delay max -group_path_count 10 -format full_clock_expanded \
            > [report_path final_paths_$timing_corner.txt]
        report_checks -corner $timing_corner -path_delay min -group_path_count 10 -format full_clock_expanded \
            > [report_path final_hold_$timing_corner.txt]
    }
    report_clock_skew > [report_path final_skew.txt]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_path final_limits.txt]
    report_design_area >> [report_path final_slack.txt]
}
write_stage final_timing
