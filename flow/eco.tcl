# ---------------------------------------------------------------------------
# eco.tcl: last setup, hold and slew repair on the routed database
# ---------------------------------------------------------------------------

set flow_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
read_stage
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

# Misses on the extracted wires
# Sign-off times each corner alone with its own extraction; the kit's single set of rules gives the same
# wires at both, so one session with both corners reads the same slacks.
proc timing_misses {tag} {
    set found [dict create]
    foreach timing_corner $::flow_corners {
        dict set found hold_$timing_corner [sta::worst_slack -corner $timing_corner -min]
        dict set found setup_$timing_corner [sta::worst_slack -corner $timing_corner -max]
    }
    report_checks -path_delay min -group_path_count 20 > [report_path eco_hold_$tag.txt]
    return $found
}

proc limit_misses {tag} {
    set found [dict create]
    dict set found slew [sta::max_slew_violation_count]
    dict set found capacitance [sta::max_capacitance_violation_count]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_path eco_limits_$tag.txt]
    return $found
}

# Ports held by case analysis, such as the scan enable, are freed while slews are counted and repaired:
# the timer propagates no slew on a constant net, and sign-off judges those nets all the same.
proc free_case_ports {} {
    foreach port $::eco_case_ports {
        unset_case_analysis [get_ports $port]
    }
}
proc hold_case_ports {} {
    foreach port $::eco_case_ports {
        set_case_analysis 0 [get_ports $port]
    }
}

extract_stage [file rootname $::env(FLOW_OUT)]_before.spef
set before [timing_misses before]
free_case_ports
set before [dict merge $before [limit_misses before]]
hold_case_ports
puts "ECO before: $before"

set needed [expr {[dict get $before slew] > 0 || [dict get $before capacitance] > 0}]
set setup_missed 0
foreach timing_corner $flow_corners {
    if {[dict get $before hold_$timing_corner] < $eco_hold_target} { set needed 1 }
    if {[dict get $before setup_$timing_corner] < $eco_setup_target} { set setup_missed 1 }
}
if {$setup_missed} { set needed 1 }

# Repair round
# New and resized cells only are placed again; the cells that stay are locked around the legalization.
if {$needed} {
    global_route -start_incremental
    free_case_ports
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
    hold_case_ports
    if {$setup_missed} {
        repair_timing -setup -setup_margin $eco_setup_target
    }
    repair_hold
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc [report_path eco_drc.rpt] -verbose 1
}

# Figures after the round, once the database is written
proc eco_after {} {
    extract_stage [file rootname $::env(FLOW_OUT)].spef
    set after [timing_misses after]
    free_case_ports
    set after [dict merge $after [limit_misses after]]
    hold_case_ports
    set report [open [report_path eco_summary.txt] w]
    puts $report [format "%-18s %10s %10s" figure before after]
    dict for {name value} $::before {
        puts $report [format "%-18s %10.2f %10.2f" $name $value [dict get $after $name]]
    }
    puts $report "repair round: [expr {$::needed ? {run} : {not needed}}]"
    close $report
}
write_stage eco_after
