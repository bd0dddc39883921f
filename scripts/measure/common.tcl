# ---------------------------------------------------------------------------
# common.tcl: libraries, design loading and verdicts for measurements
# ---------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set misses 0
set corner_tags {slow SS typical TT fast FF}

# Inputs
# A measurement that lacks an input stops with exit status 2, never with a pass.
proc cannot_run {reason} {
    puts "ERROR $reason"
    exit 2
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { cannot_run "$name is not set" }
    return $::env($name)
}

proc input_file {name} {
    set path [setting $name]
    if {![file readable $path]} { cannot_run "missing file $path ($name)" }
    return $path
}

# Results
proc figure {name value} {
    puts "FIGURE $name $value"
}

proc verdict {ok name detail} {
    puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "MISS"}] $name $detail]
    if {!$ok} { incr ::misses }
}

proc finish {} {
    if {$::misses} { exit 1 }
    exit 0
}

# Cell classes, by the kit's names
proc is_flop_master {name} {
    regexp {^(ASYNC_)?(DFF|SDF)} $name
}

proc is_scan_master {name} {
    regexp {^SDF} $name
}

proc is_gate_master {name} {
    regexp {^ICG} $name
}

proc is_repeater_master {name} {
    regexp {^(BUF|HB[0-9]|CKINVDC|INV)} $name
}

proc is_inverter_master {name} {
    regexp {^(INV|CKINVDC)} $name
}

# A spare cell that no fix has used: every input on a net that a tie cell drives
proc is_unused_spare {inst} {
    if {![string match spare_* [lindex [split [$inst getName] /] end]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set tied 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} { set tied 1 }
        }
        if {!$tied} { return 0 }
    }
    return 1
}

proc is_physical_master {name} {
    regexp {^(TAPCELL|FILLER|DECAP)} $name
}

# Libraries
proc read_cell_lefs {macro_lefs} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef $macro_lefs {
        read_lef $lef
    }
}

proc read_cell_libs {corner macro_libs} {
    set tag [dict get $::corner_tags $corner]
    foreach vt {RVT LVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            read_liberty [lindex [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
        }
    }
    foreach lib $macro_libs {
        read_liberty $lib
    }
}

proc sram_lefs {} {
    list $::platform/lef/fakeregfile_128x64.lef $::platform/lef/fakeram7_256x32.lef
}

# The kit gives the SRAMs a typical view only, which serves every corner.
proc sram_libs {} {
    list $::platform/lib/NLDM/fakeregfile_128x64.lib $::platform/lib/NLDM/fakeram7_256x32.lib
}

# Design
# The top netlist holds the tiles as instances of rcp_tile. With the tile netlist read as well, every copy
# is linked under its instance name (u_tile0/...). The hierarchy is kept because a tile's SPEF can only be
# read at its instance, across the tile's ports, in a hierarchical design.
proc link_flat {top_netlist tile_netlist} {
    read_verilog $top_netlist
    read_verilog $tile_netlist
    # structural walks need no Liberty, whose absence each master would report
    suppress_message ORD 2011
    link_design -hier komarno_rcp
}

proc check_tiles {tiles} {
    foreach tile $tiles {
        if {![llength [get_cells -quiet $tile/*]]} { cannot_run "no cells under $tile in the linked design" }
    }
}

proc leaf_cells {} {
    get_cells -hierarchical -filter "is_hierarchical == false" *
}

# Routed timing: the tree exists, so the port delays follow the mean clock arrival at the port registers.
proc read_routed_constraints {sdc} {
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

# A net that crosses a tile's edge is one net once flat, and each file holds only its own side of it. The
# tiles' files are read first and the top's last, because the top's side (up to the feeder or the
# collector) is far longer than the tile's (a port buffer or an edge register).
proc read_parasitics {top_spef tile_spef tiles} {
    foreach tile $tiles {
        read_spef -path $tile $tile_spef
    }
    read_spef $top_spef
    check_parasitics
}

# Extracted parasitics must cover the routed nets: at most one driver with loads in a hundred cells may have
# none.
proc check_parasitics {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    if {![regexp {Found ([0-9]+) unannotated drivers} $report -> unannotated]} {
        cannot_run "no parasitic annotation report"
    }

    # An output that drives nothing (a spare cell's, a full adder's unused carry) has no wire to extract.
    set loaded 0
    foreach line [split $report "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[llength [get_ports -quiet $name]]} {
            set net [get_nets -quiet $name]
        } else {
            incr loaded
            continue
        }
        if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
        incr loaded
    }
    set cells [llength [leaf_cells]]
    figure parasitics_unannotated_drivers $unannotated
    figure parasitics_unannotated_loaded_drivers $loaded
    if {$loaded > 0.01 * $cells} {
        cannot_run "$loaded drivers with loads of $cells cells have no extracted parasitics"
    }
}
