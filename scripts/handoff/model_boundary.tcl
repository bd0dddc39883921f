# ---------------------------------------------------------------------------
# model_boundary.tcl: tile model against the routed tile at its ports
# ---------------------------------------------------------------------------

set handoff [file normalize $::env(HANDOFF_DIR)]
set view $::env(HANDOFF_VIEW)
set corner $::env(HANDOFF_CORNER)
set figures $::env(HANDOFF_FIGURES)
set drivers $::env(HANDOFF_DRIVERS)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set level rcp_tile

proc cannot_run {reason} {
    puts "ERROR $reason"
    exit 2
}

proc input_file {path} {
    if {![file readable $path]} { cannot_run "missing file $path" }
    return $path
}

# Kit cells at this corner
foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]] 0]
    }
}

# The routed tile, or its model inside a netlist of the same ports
# The boundary netlist takes the tile's port list from its netlist and wires each port straight to the
# model, so that both views are timed at the same ports under the same constraints.
set netlist [input_file $handoff/$level/$level.v]
switch $view {
    layout {
        read_verilog $netlist
        link_design $level
        read_spef [input_file $handoff/$level/$level.spef]
    }
    model {
        read_liberty [input_file $handoff/$level/${level}_$corner.lib]
        set file [open $netlist]
        set header [lindex [split [read $file] ";"] 0]
        seek $file 0
        set declarations {}
        set connections {}
        while {[gets $file line] >= 0} {
            if {[regexp {^\s*wire\s} $line]} break
            if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
                lappend declarations "  $direction $range$name;"
                lappend connections ".$name\($name\)"
            }
        }
        close $file
        set wrapper [file join [file dirname $figures] ${level}_boundary.v]
        set file [open $wrapper w]
        puts $file "module ${level}_boundary[string range $header [string length "module $level"] end];"
        puts $file [join $declarations "\n"]
        puts $file "  $level u_model ([join $connections {, }]);"
        puts $file "endmodule"
        close $file
        read_verilog $wrapper
        link_design ${level}_boundary
    }
    default { cannot_run "HANDOFF_VIEW is $view, not layout or model" }
}

# Constraints
# The hand-off SDC gives the clock, its uncertainty, loads, mode and derates, and every port is timed from
# or to the clock edge at the port. The port drivers are left out, as when the model was written, or kept
# to time the model at the slews that the top gives it.
set sdc [input_file $handoff/$level/$level.func.sdc]
set dropped {set_input_delay set_output_delay current_design}
if {!$drivers} { lappend dropped set_driving_cell }
set kept {}
set file [open $sdc]
foreach line [split [read $file] "\n"] {
    if {[lindex [split $line] 0] in $dropped} continue
    lappend kept $line
}
close $file
set filtered [file rootname $figures].sdc
set file [open $filtered w]
puts $file [join $kept "\n"]
close $file
read_sdc $filtered

set data_inputs [get_ports fd_*]
set outputs [get_ports bin_*]
set_input_delay 0.0 -clock clk_core $data_inputs
set_output_delay 0.0 -clock clk_core $outputs

# Worst slack of each port, edge and check, in ps
set file [open $figures w]
foreach port $data_inputs {
    foreach edge {rise fall} {
        foreach {check side} {setup max hold min} {
            set ends [find_timing_paths -${edge}_from $port -path_delay $side]
            if {![llength $ends]} continue
            puts $file [format "%s\t%s\t%s\t%.3f" [get_full_name $port] $edge $check [expr {1e12 * [[lindex $ends 0] slack]}]]
        }
    }
}
foreach port $outputs {
    foreach edge {rise fall} {
        foreach {check side} {late max early min} {
            set ends [find_timing_paths -${edge}_to $port -path_delay $side]
            if {![llength $ends]} continue
            puts $file [format "%s\t%s\t%s\t%.3f" [get_full_name $port] $edge $check [expr {1e12 * [[lindex $ends 0] data_arrival_time]}]]
        }
    }
}
close $file
puts "model_boundary: $view at $corner written to $figures"
