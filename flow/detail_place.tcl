# ---------------------------------------------------------------------------
# detail_place.tcl: electrical repair and legal placement
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
read_stage

# Port buffers
# Every switching port gets a buffer of its own, so that the outside sees one known cell at each.
buffer_ports

# Slew, capacitance and fan-out repair
estimate_parasitics -placement
repair_design

# Legal placement
set_placement_padding -global -left $place_pad -right $place_pad
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# Placed timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded > [report_path detail_place_paths.txt]
report_checks -path_delay min -group_path_count 5 > [report_path detail_place_hold.txt]
report_worst_slack -max > [report_path detail_place_slack.txt]
report_tns >> [report_path detail_place_slack.txt]
report_worst_slack -min >> [report_path detail_place_slack.txt]
report_design_area >> [report_path detail_place_slack.txt]

# Exchange copy for sign-off and pictures
write_def [file rootname $::env(FLOW_OUT)].def

write_stage
