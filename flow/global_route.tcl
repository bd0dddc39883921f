# ---------------------------------------------------------------------------
# global_route.tcl: global route, repair on its wires and antennas
# ---------------------------------------------------------------------------

set flow_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
read_stage

# Layers and their reserve
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
set_wire_rc -clock -layer $clock_wire_layer

# Route
set guides [file rootname $::env(FLOW_OUT)].guide
global_route -guide_file $guides -congestion_report_file [report_path global_route_congestion.rpt] -verbose

# Repair on the routed wires
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
if {$route_hold_repair} {
    repair_hold
}
detailed_placement
check_placement -verbose
global_route -end_incremental -guide_file $guides -congestion_report_file [report_path global_route_congestion.rpt]

# Antennas
# Repaired only where the technology file has rules; the ASAP7 kit's has none.
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} { set antenna_rules 1 }
}
if {$antenna_rules} {
    repair_antennas $antenna_diode -ratio_margin 30
    check_antennas -report_file [report_path global_route_antennas.txt]
} else {
    set antennas [open [report_path global_route_antennas.txt] w]
    puts $antennas "no antenna rules in the technology file: nothing to repair"
    close $antennas
}

# Timing on the routed wires
estimate_parasitics -global_routing
foreach timing_corner $flow_corners {
    report_checks -corner $timing_corner -path_delay max -group_path_count 10 -format full_clock_expanded \
        > [report_path global_route_paths_$timing_corner.txt]
    report_checks -corner $timing_corner -path_delay min -group_path_count 10 \
        > [report_path global_route_hold_$timing_corner.txt]
}
write_slack_summary global_route_slack.txt
report_design_area >> [report_path global_route_slack.txt]

write_stage
