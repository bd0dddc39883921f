# ---------------------------------------------------------------------------
# flat_paths.tcl: worst paths of the top, flat or with tile models
# ---------------------------------------------------------------------------

set handoff [file normalize $::env(HANDOFF_DIR)]
set view $::env(HANDOFF_VIEW)
set corner $::env(HANDOFF_CORNER)
set side $::env(HANDOFF_SIDE)
set window $::env(HANDOFF_WINDOW_PS)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}

proc cannot_run {reason} {
    puts "ERROR $reason"
    exit 2
}

proc input_file {path} {
    if {![file readable $path]} { cannot_run "missing file $path" }
    return $path
}

# Libraries
foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]] 0]
    }
}
foreach sram {fakeregfile_128x64 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$sram.lib
}

# Design
# Flat, each tile is linked from the tile's netlist under its instance name and takes the tile's SPEF
# there; the top's SPEF is read last, since it holds the longer side of every net across a tile edge.
set top_netlist [input_file $handoff/komarno_rcp/komarno_rcp.v]
switch $view {
    flat {
        read_verilog $top_netlist
        read_verilog [input_file $handoff/rcp_tile/rcp_tile.v]
        link_design -hier komarno_rcp
        foreach tile $tiles {
            read_spef -path $tile [input_file $handoff/rcp_tile/rcp_tile.spef]
        }
    }
    model {
        read_liberty [input_file $handoff/rcp_tile/rcp_tile_$corner.lib]
        read_verilog $top_netlist
        link_design komarno_rcp
    }
    default { cannot_run "HANDOFF_VIEW is $view, not flat or model" }
}
read_spef [input_file $handoff/komarno_rcp/komarno_rcp.spef]
read_sdc [input_file $handoff/komarno_rcp/komarno_rcp.func.sdc]

# Worst path of each kind
# A path is inside a tile when it starts and ends there, crosses a tile edge when one end is in a tile,
# and is the top's own when neither is. With the models, a path into a tile ends at the tile's pin.
proc place {pin} {
    if {[regexp {^(u_tile\d+)/} [get_full_name $pin] -> tile]} { return $tile }
    return top
}

# The timer takes the slack window in the libraries' unit, ps, and gives slacks in seconds.
set worst_slack [expr {1e12 * [sta::worst_slack_cmd $side]}]
set ends [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max [expr {$worst_slack + $window}]]
set worst {}
foreach end $ends {
    set from [place [get_property $end startpoint]]
    set to [place [$end pin]]
    if {$from eq "top" && $to eq "top"} {
        set kind top
    } elseif {$from eq $to} {
        set kind inside
    } elseif {$from eq "top"} {
        set kind into
    } elseif {$to eq "top"} {
        set kind out_of
    } else {
        set kind between
    }
    set slack [expr {1e12 * [$end slack]}]
    if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
    }
}
puts [format "FIGURE %s %s %s worst %.2f ps over %d endpoints within %.0f ps" $view $corner $side \
    $worst_slack [llength $ends] $window]
foreach kind {inside into out_of between top} {
    if {![dict exists $worst $kind]} {
        puts [format "PATH %s %s %s %-7s none within the window" $view $corner $side $kind]
        continue
    }
    lassign [dict get $worst $kind] slack from to
    puts [format "PATH %s %s %s %-7s %8.2f ps from %s to %s" $view $corner $side $kind $slack $from $to]
}
