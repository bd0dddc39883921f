# ---------------------------------------------------------------------------
# detail_route.tcl: detailed route on the global guides
# ---------------------------------------------------------------------------

set flow_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
read_stage

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc [report_path detail_route_drc.rpt] -verbose 1

# Routed timing, once the database is written
proc routed_timing {} {
    extract_stage [file rootname $::env(FLOW_OUT)].spef
    write_slack_summary detail_route_slack.txt
}
write_stage routed_timing
