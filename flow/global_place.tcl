# ---------------------------------------------------------------------------
# global_place.tcl: timing-driven global placement
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
read_stage

# Regions of the level
if {[file exists $flow_dir/$level/regions.tcl]} {
    source $flow_dir/$level/regions.tcl
}

# Spare cells
source $flow_dir/spares.tcl

set_placement_padding -global -left $place_pad -right $place_pad
global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left $place_pad -pad_right $place_pad

# Regions dropped
# The legalizer keeps every cell outside a region's group out of that region, so the port, hold, repair
# and clock buffers of fenced flip-flops would be pushed beyond the fence. The flip-flops have their places
# now, and later stages only move cells locally.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Placed timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded > [report_path global_place_paths.txt]
report_worst_slack -max > [report_path global_place_slack.txt]
report_tns >> [report_path global_place_slack.txt]
report_design_area >> [report_path global_place_slack.txt]

# Netlist for the equivalence check, without the well taps
write_verilog -remove_cells [list $tap_master] [file rootname $::env(FLOW_OUT)].v

# Exchange copy for sign-off and pictures
write_def [file rootname $::env(FLOW_OUT)].def

write_stage
