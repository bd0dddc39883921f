# ---------------------------------------------------------------------------
# read_back.tcl: hand-off views of a level timed at one corner
# ---------------------------------------------------------------------------

set handoff [file normalize $::env(HANDOFF_DIR)]
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set tolerance $::env(HANDOFF_TOLERANCE_PS)
set signoff_setup $::env(HANDOFF_SIGNOFF_SETUP_PS)
set signoff_hold $::env(HANDOFF_SIGNOFF_HOLD_PS)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set misses 0
cd $handoff

# Verdicts
# A view that is missing or cannot be read ends the session at once with status 1.
proc verdict {ok name detail} {
    puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "MISS"}] $name $detail]
    if {!$ok} { incr ::misses }
}

proc stop {name detail} {
    verdict 0 $name $detail
    exit 1
}

proc view {path} {
    if {![file readable $path] || [file size $path] == 0} { stop view "missing or empty: $path" }
    return $path
}

proc guarded {name file script} {
    if {[catch {uplevel 1 $script} message]} { stop $name "$file not read: [lindex [split $message "\n"] 0]" }
}

proc captured {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$failed} { error $message }
    return $text
}

# Views of this level and of the tile below it
set netlist [view $level/$level.v]
set spef [view $level/$level.spef]
set sdc [view $level/$level.$mode.sdc]
set own_lef [view $level/$level.lef]
set own_lib [view $level/${level}_$corner.lib]
view $level/$level.gds
set block_lefs {}
set block_libs {}
if {$level eq "komarno_rcp"} {
    lappend block_lefs [view rcp_tile/rcp_tile.lef]
    lappend block_libs [view rcp_tile/rcp_tile_$corner.lib]
}

# Kit
# The SRAMs have a typical view only, which stands for every corner.
set kit_lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    lappend kit_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set kit_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend kit_libs [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]] 0]
    }
}
if {$level eq "komarno_rcp"} {
    foreach sram {fakeregfile_128x64 fakeram7_256x32} {
        lappend kit_lefs $platform/lef/$sram.lef
        lappend kit_libs $platform/lib/NLDM/$sram.lib
    }
}

# Libraries and netlist
foreach lef [concat $kit_lefs $block_lefs] {
    guarded lef $lef { read_lef $lef }
}
foreach lib [concat $kit_libs $block_libs] {
    guarded liberty $lib { read_liberty $lib }
}
guarded netlist $netlist { read_verilog $netlist }
guarded link $netlist { link_design $level }

set cells 0
set unlinked {}
foreach instance [sta::network_leaf_instances] {
    incr cells
    if {[$instance liberty_cell] eq "NULL"} { lappend unlinked [get_full_name $instance] }
}
verdict [expr {$cells > 0 && ![llength $unlinked]}] link \
    "$cells cells, [llength $unlinked] without a timing view [lrange $unlinked 0 4]"

# Parasitics
# Every driver must be annotated but for an output that drives nothing (a full adder's unused carry) and an
# input port that drives nothing (the tile's test_mode), which has no wire to extract. A port's net is found
# by the port's name, which it keeps in the flat netlist.
guarded spef $spef { read_spef $spef }
set report [captured { report_parasitic_annotation -report_unannotated }]
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    stop spef "no annotation report"
}
set bare {}
foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        lappend bare $name
        continue
    }
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
    lappend bare $name
}
verdict [expr {![llength $bare] && $partial == 0}] spef \
    "$unannotated drivers unannotated, [llength $bare] of them with loads [lrange $bare 0 4], $partial in part"

# Constraints
# The hand-off SDC must stand alone, so it may source nothing.
set file [open $sdc]
set text [read $file]
close $file
if {[regexp -line {^\s*source\s} $text]} { stop sdc "$sdc sources another file" }
guarded sdc $sdc { read_sdc $sdc }
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set report [captured { check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks }]
set warnings [regexp -all -line {^Warning} $report]

# Unclocked register pins are misses too, but for those tied to a tie cell (the spare flip-flops)
set unclocked {}
set tied 0
foreach line [split [captured { check_setup -verbose -no_clock }] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning* $name]} continue
    set pin [get_pins -quiet $name]
    set driver {}
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} { set driver [get_pins -quiet -of_objects $net -filter "direction == output"] }
    }
    if {[llength $driver] == 1 && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
        incr tied
        continue
    }
    lappend unclocked $name
}
verdict [expr {$warnings == 0 && ![llength $unclocked]}] constrained \
    "check_setup: $warnings warnings[expr {$warnings ? ": [lindex [split [string trim $report] "\n"] 0]" : ""}],\
 [llength $unclocked] unclocked register pins [lrange $unclocked 0 4], $tied tied off"

# Slack against sign-off
set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
set setup_difference [expr {$setup - $signoff_setup}]
set hold_difference [expr {$hold - $signoff_hold}]
puts [format "FIGURE %s %s %s setup %.2f signoff %.2f difference %+.2f" $level $mode $corner $setup $signoff_setup $setup_difference]
puts [format "FIGURE %s %s %s hold %.2f signoff %.2f difference %+.2f" $level $mode $corner $hold $signoff_hold $hold_difference]
verdict [expr {abs($setup_difference) <= $tolerance}] setup \
    [format "%.2f ps, sign-off %.2f ps, %+.2f ps within %.1f ps" $setup $signoff_setup $setup_difference $tolerance]
verdict [expr {abs($hold_difference) <= $tolerance}] hold \
    [format "%.2f ps, sign-off %.2f ps, %+.2f ps within %.1f ps" $hold $signoff_hold $hold_difference $tolerance]
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
report_checks -path_delay max
report_checks -path_delay min

# The level's own abstract and timing model against its netlist
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
guarded liberty $own_lib { read_liberty $own_lib }
set file [open $own_lib]
set lib_text [read $file]
close $file
regexp {library\s*\(\s*"?([^")\s]+)} $lib_text -> library
# Some timers list a bus as well as its bits, so the bus itself is left out.
set buses {}
foreach port $ports {
    if {[regexp {^(.*)\[\d+\]$} $port -> bus]} { dict set buses $bus 1 }
}
set model_ports {}
foreach pin [get_lib_pins -quiet $library/$level/*] {
    set name [get_property $pin name]
    if {![dict exists $buses $name]} { lappend model_ports $name }
}
set model_ports [lsort $model_ports]
verdict [expr {$model_ports eq $ports}] liberty \
    "$library: [llength $model_ports] pins, netlist [llength $ports] ports"
set conditions [dict get {slow {0.63 100.0} typical {0.70 25.0} fast {0.77 0.0}} $corner]
regexp {nom_voltage\s*:\s*([0-9.]+)} $lib_text -> voltage
regexp {nom_temperature\s*:\s*([0-9.-]+)} $lib_text -> temperature
verdict [expr {[info exists voltage] && [info exists temperature] && $voltage == [lindex $conditions 0]
               && $temperature == [lindex $conditions 1]}] conditions \
    "$library at [expr {[info exists voltage] ? $voltage : "?"}] V, [expr {[info exists temperature] ? $temperature : "?"}] C"

guarded lef $own_lef { read_lef $own_lef }
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} { stop lef "$own_lef holds no macro $level" }
set pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    lappend pins [$mterm getName]
}
set pins [lsort $pins]
set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
verdict [expr {$pins eq $ports}] lef \
    [format "%s: %.2f x %.2f um, %d signal pins, netlist %d ports" $level \
        [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}] [llength $pins] [llength $ports]]

if {$misses} { exit 1 }
exit 0
