# ---------------------------------------------------------------------------
# clock_tree.tcl: clock tree and timing repair at slow and fast
# ---------------------------------------------------------------------------

set flow_corners {slow fast}
source [file join [file dirname [info script]] common.tcl]
read_stage

# Clock wires
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Tree
# A level with a clock structure of its own builds it in its clock script; the others take one balanced tree.
if {[file exists $flow_dir/$level/clock.tcl]} {
    source $flow_dir/$level/clock.tcl
} else {
    clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
        -max_slew $clock_max_slew -max_skew $clock_max_skew
}

# Spare flip-flops kept from the repairs
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# Constraints again, with the port budgets counted from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew > [report_path clock_tree_skew.txt]
report_clock_latency > [report_path clock_tree_latency.txt]

# Setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement -verbose

# Timing with the tree
estimate_parasitics -placement
foreach timing_corner $flow_corners {
    report_checks -corner $timing_corner -path_delay max -group_path_count 10 -format full_clock_expanded \
        > [report_path clock_tree_paths_$timing_corner.txt]
    report_checks -corner $timing_corner -path_delay min -group_path_count 10 -format full_clock_expanded \
        > [report_path clock_tree_hold_$timing_corner.txt]
}
write_slack_summary clock_tree_slack.txt
report_design_area >> [report_path clock_tree_slack.txt]
write_def [file rootname $::env(FLOW_OUT)].def

write_stage
