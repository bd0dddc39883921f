# ---------------------------------------------------------------------------
# power.tcl: power of one load from the routed netlists
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set load [setting MEASURE_LOAD]
set saif [input_file MEASURE_SAIF]
set scope [split [setting MEASURE_SAIF_SCOPE] /]
set tiles [setting MEASURE_TILES]
set excluded_units [setting MEASURE_EXCLUDE]
set sram_mw [setting MEASURE_SRAM_MW]
set min_annotated [setting MEASURE_MIN_ANNOTATED_PCT]
set result [setting MEASURE_RESULT]

read_cell_lefs [sram_lefs]
read_cell_libs typical [sram_libs]
link_flat [input_file MEASURE_TOP_NETLIST] [input_file MEASURE_TILE_NETLIST]
check_tiles $tiles
read_routed_constraints [input_file MEASURE_TOP_SDC]
read_parasitics [input_file MEASURE_TOP_SPEF] [input_file MEASURE_TILE_SPEF] $tiles
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Activity
# ---------------------------------------------------------------------------
# The simulator writes the toggles of nets, scope by scope, and the cells' own pins only for cells that it
# models as modules. Each net's density and duty are given to every pin on the net, and a name that is no
# net is tried as a pin.
set file [open $saif]
set stack {}
set kinds {}
set duration 0
set tick_ps 0
set nets 0
set pins 0
set unmatched 0
while {[gets $file line] >= 0} {
    if {[regexp {^\(DURATION\s+([0-9.]+)\)} $line -> duration]} continue
    if {[regexp {^\(TIMESCALE\s+([0-9.]+)\s*(fs|ps|ns|us)\)} $line -> number unit]} {
        set tick_ps [expr {$number * [dict get {fs 0.001 ps 1.0 ns 1000.0 us 1000000.0} $unit]}]
        continue
    }
    if {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
        lappend stack [string map {\\ {}} $name]
        lappend kinds instance
        continue
    }
    if {[regexp {^\((NET|PORT)\s*$} $line]} {
        lappend kinds list
        continue
    }
    if {[regexp {^\((\S+)\s+\(T0\s+([0-9]+)\)\s+\(T1\s+([0-9]+)\)\s+\(TX\s+([0-9]+)\)\s+\(TC\s+([0-9]+)\)} \
            $line -> name low high unknown toggles]} {
        if {[lrange $stack 0 [expr {[llength $scope] - 1}]] ne $scope} continue
        set path [lrange $stack [llength $scope] end]
        lappend path [string map {\\ {}} $name]
        set path [join $path /]
        if {$duration <= 0 || $tick_ps <= 0} { cannot_run "$saif gives no DURATION or TIMESCALE ahead of its nets" }
        set density [expr {double($toggles) / ($duration * $tick_ps)}]
        set duty [expr {double($high) / $duration}]
        set net [sta::find_net $path]
        if {$net ne "NULL" && $net ne ""} {
            set targets [get_pins -quiet -of_objects $net]
            incr nets
        } else {
            set targets [sta::find_pin $path]
            if {$targets eq "NULL" || $targets eq ""} {
                incr unmatched
                continue
            }
        }
        if {[llength $targets]} {
            set_power_activity -pins $targets -density $density -duty $duty
            incr pins [llength $targets]
        }
        if {$path eq "clk_core"} { set clock_toggles $toggles }
        continue
    }
    if {[string trim $line] eq ")"} {
        if {[lindex $kinds end] eq "instance"} { set stack [lrange $stack 0 end-1] }
        set kinds [lrange $kinds 0 end-1]
        continue
    }
    if {[lindex $kinds end] eq "list"} { cannot_run "unread line in $saif: $line" }
}
close $file
if {$nets == 0} { cannot_run "no net of $saif under [join $scope /] matches the design" }
if {![info exists clock_toggles] || $clock_toggles == 0} { cannot_run "$saif has no toggles of clk_core" }

# The bench must clock the design at the constraint's period, and the densities must come back in the
# units given.
set window_ps [expr {$duration * $tick_ps}]
set period_ps [get_property [get_clocks clk_core] period]
set simulated_period_ps [expr {2.0 * $window_ps / $clock_toggles}]
if {abs($simulated_period_ps - $period_ps) > 0.01 * $period_ps} {
    cannot_run [format "the run clocks clk_core at %.1f ps, the constraints at %.1f ps" $simulated_period_ps $period_ps]
}
if {[info exists ::env(MEASURE_WINDOW_PS)] && $::env(MEASURE_WINDOW_PS) ne ""} {
    if {abs($window_ps - $::env(MEASURE_WINDOW_PS)) > $period_ps} {
        cannot_run "$saif covers $window_ps ps, the bench's window $::env(MEASURE_WINDOW_PS) ps"
    }
}
set clock_density [lindex [get_property [get_ports clk_core] activity] 0]
if {abs($clock_density * $period_ps * 1e-12 - 2.0) > 0.02} {
    cannot_run "clk_core reads back $clock_density transitions a second, not two a period"
}

sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set annotated 0
set unannotated 0
foreach {match origin count} [regexp -all -inline -line {^\s*(\S+)\s+([0-9]+)\s*$} $annotation] {
    if {$origin eq "unannotated"} {
        set unannotated $count
    } else {
        incr annotated $count
    }
}
if {$annotated == 0} { cannot_run "no activity annotation reported" }
set annotated_pct [expr {100.0 * $annotated / ($annotated + $unannotated)}]
puts [format "activity of %s: %d nets and %d pins from %s, %d names unmatched, %.2f%% of pins annotated" \
    $load $nets $pins $saif $unmatched $annotated_pct]
if {$annotated_pct < $min_annotated} {
    cannot_run [format "only %.2f%% of the pins have activity from the run, %.0f%% needed" $annotated_pct $min_annotated]
}

# ---------------------------------------------------------------------------
# Pass-through stages
# ---------------------------------------------------------------------------
# They are the neighbour's power. Besides the cells of the unit itself, the buffers and inverters that
# layout put on the bus ports, in the channels and below the unit's clock gates belong to it: a repeater is
# counted with the stages when its driver is, or when all of its loads are.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

set passthrough [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach unit $excluded_units {
        if {[string match $unit.* $name] || [string match $unit/* $name]} { dict set passthrough $name 1 }
    }
}
if {![dict size $passthrough]} { cannot_run "no cells of $excluded_units in the design" }

proc bus_port {bterm} {
    string match pt_* [$bterm getName]
}

set repeaters {}
foreach inst [$block getInsts] {
    if {[is_repeater_master [[$inst getMaster] getName]] && ![dict exists $passthrough [$inst getName]]} {
        lappend repeaters $inst
    }
}
set changed 1
while {$changed} {
    set changed 0
    set remaining {}
    foreach inst $repeaters {
        set input_net ""
        set output_net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set input_net [$iterm getNet] }
            if {[$iterm isOutputSignal]} { set output_net [$iterm getNet] }
        }
        set belongs 0
        if {$input_net ne "" && $input_net ne "NULL"} {
            set driver [net_driver $input_net]
            if {$driver ne "" && [dict exists $passthrough [$driver getName]]} { set belongs 1 }
            foreach bterm [$input_net getBTerms] {
                if {[bus_port $bterm]} { set belongs 1 }
            }
        }
        if {!$belongs && $output_net ne "" && $output_net ne "NULL"} {
            set loads 0
            set outside 0
            foreach iterm [$output_net getITerms] {
                if {![$iterm isInputSignal]} continue
                incr loads
                if {![dict exists $passthrough [[$iterm getInst] getName]]} { incr outside }
            }
            foreach bterm [$output_net getBTerms] {
                incr loads
                if {![bus_port $bterm]} { incr outside }
            }
            if {$loads > 0 && $outside == 0} { set belongs 1 }
        }
        if {$belongs} {
            dict set passthrough [$inst getName] 1
            set changed 1
        } else {
            lappend remaining $inst
        }
    }
    set repeaters $remaining
}

# ---------------------------------------------------------------------------
# Power by group
# ---------------------------------------------------------------------------
# The database escapes the brackets of bus bits in instance names and the timer does not, so the stages
# are looked up by the timer's form of each name.
set passthrough_cells [dict create]
foreach name [dict keys $passthrough] {
    dict set passthrough_cells [string map {\\ {}} $name] 1
}

# The timer's own order: macros and memories, pads, cells whose every output is a clock, cells with
# sequential elements, the rest. Pads are not told apart here; the comparison with the timer's sums below
# fails if the design has any.
proc power_group {inst} {
    set cell [get_property $inst liberty_cell]
    if {$cell eq "" || $cell eq "NULL"} { return none }
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} { return macro }
    set clock 1
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] in {output tristate bidirect} && ![sta::is_clock $pin]} {
            set clock 0
            break
        }
    }
    if {$clock} { return clock }
    if {[get_property $cell is_sequential]} { return sequential }
    return combinational
}

set groups {sequential combinational clock macro pad}
set report_tile [setting MEASURE_REPORT_TILE]
if {$report_tile ni $tiles} { cannot_run "$report_tile is not one of the tiles $tiles" }
foreach scope {all top tile} {
    foreach group [concat $groups passthrough] {
        set sums($scope,$group) {0 0.0 0.0 0.0 0.0}
    }
}
proc add_power {scope group powers} {
    lassign $::sums($scope,$group) cells internal switching leakage total
    lassign $powers add_internal add_switching add_leakage add_total
    set ::sums($scope,$group) [list [incr cells] [expr {$internal + $add_internal}] \
        [expr {$switching + $add_switching}] [expr {$leakage + $add_leakage}] [expr {$total + $add_total}]]
}

set scene [sta::cmd_scene]
set stdcell 0.0
set stdcell_leakage 0.0
set excluded 0.0
set excluded_cells 0
set cells 0
foreach inst [leaf_cells] {
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    set powers [sta::instance_power $inst $scene]
    set group [power_group $inst]
    if {$group eq "none"} { cannot_run "no Liberty cell for $name ($master)" }
    add_power all $group $powers
    if {[string match $report_tile/* $name]} { add_power tile $group $powers }
    if {[dict exists $passthrough_cells $name]} {
        add_power top passthrough $powers
        set excluded [expr {$excluded + [lindex $powers 3]}]
        incr excluded_cells
        continue
    }
    add_power top $group $powers
    if {[dict exists $sram_mw $master]} continue
    set stdcell [expr {$stdcell + [lindex $powers 3]}]
    set stdcell_leakage [expr {$stdcell_leakage + [lindex $powers 2]}]
    incr cells
}
if {$excluded_cells != [dict size $passthrough_cells]} {
    cannot_run "[dict size $passthrough_cells] pass-through cells found, but only $excluded_cells of them in the timer"
}

# The sums by group must be the timer's own, cell for cell.
set design [sta::design_power $scene]
foreach group $groups index {1 2 3 4 5} {
    foreach column {internal switching leakage total} value [lrange $design [expr {4 * $index}] [expr {4 * $index + 3}]] \
            sum [lrange $sums(all,$group) 1 4] {
        if {abs($value - $sum) > 1e-9 + 1e-6 * abs($value)} {
            cannot_run [format "%s %s power sums to %.6g W, the timer gives %.6g W" $group $column $sum $value]
        }
    }
}
report_power -digits 6 > [file rootname $result].report_power.txt

proc pin_density {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { cannot_run "no pin $name" }
    lassign [get_property $pin activity] density duty origin
    if {$origin ne "user"} { cannot_run "the run gives no activity for $name" }
    return $density
}

# The SRAMs' own Liberty power stays in the group report, and the ratios take the specification's
# full-rate figure in its place, scaled by the access rate of the run. A ring SRAM at full rate reads and
# writes in every cycle; a tap SRAM makes one access in every cycle.
set sram_total 0.0
set sram_tile 0.0
set accesses {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $sram_mw $master]} continue
    set name [$inst getName]
    switch -glob $master {
        fakeregfile_* {
            set rate [expr {([pin_density $name/wclk] + [pin_density $name/rclk]) / (2.0 * $clock_density)}]
        }
        fakeram7_* {
            set rate [expr {[pin_density $name/clk] / $clock_density}]
        }
        default { cannot_run "no access rule for $master" }
    }
    set sram_total [expr {$sram_total + $rate * [dict get $sram_mw $master]}]
    if {[string match $report_tile/* $name]} {
        set sram_tile [expr {$sram_tile + $rate * [dict get $sram_mw $master]}]
    }
    lappend accesses [format "%s %.4f" $name $rate]
}
if {![llength $accesses]} { cannot_run "no SRAM of [dict keys $sram_mw] in the design" }

set stdcell_mw [expr {1000.0 * $stdcell}]
set excluded_mw [expr {1000.0 * $excluded}]
set total_mw [expr {$stdcell_mw + $sram_total}]

puts "access rates of the SRAMs, as a share of full rate"
foreach line $accesses {
    puts "  $line"
}
puts [format "%d pass-through cells excluded, %d standard cells counted" $excluded_cells $cells]

set output [open $result w]
foreach {name value} [list \
        window_ns [format %.3f [expr {$window_ps / 1000.0}]] \
        annotated_pct [format %.2f $annotated_pct] \
        stdcell_mw [format %.4f $stdcell_mw] \
        stdcell_leakage_mw [format %.4f [expr {1000.0 * $stdcell_leakage}]] \
        passthrough_mw [format %.4f $excluded_mw] \
        passthrough_cells $excluded_cells \
        sram_mw_estimate [format %.4f $sram_total] \
        total_mw_estimate [format %.4f $total_mw]] {
    figure power_${load}_$name $value
    puts $output "$name $value"
}
close $output

# ---------------------------------------------------------------------------
# Group report
# ---------------------------------------------------------------------------
# Conditions of the typical libraries, from the header of the first one read
set header [open [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib]] 0]]
set conditions [read $header 20000]
close $header
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $conditions -> voltage]
        || ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $conditions -> temperature]} {
    cannot_run "no nominal voltage or temperature in the typical libraries"
}

if {[info exists ::env(MEASURE_WINDOW_START_PS)] && $::env(MEASURE_WINDOW_START_PS) ne ""} {
    set activity_source bench
    set window_start [format %.3f [expr {$::env(MEASURE_WINDOW_START_PS) / 1000.0}]]
} else {
    set activity_source given
    set window_start none
}

set output [open [file rootname $result].groups.txt w]
puts $output "load $load"
puts $output "corner typical [dict get $corner_tags typical]"
puts $output "voltage_v $voltage"
puts $output "temperature_c $temperature"
puts $output "activity_source $activity_source"
puts $output "saif $saif"
puts $output "window_start_ns $window_start"
puts $output [format "window_ns %.3f" [expr {$window_ps / 1000.0}]]
puts $output [format "annotated_pct %.2f" $annotated_pct]
puts $output "top_netlist $::env(MEASURE_TOP_NETLIST)"
puts $output "tile_netlist $::env(MEASURE_TILE_NETLIST)"
puts $output "sram_views typical_only [lsort [dict keys $sram_mw]]"
puts $output "sram_full_rate_mw $sram_mw"
foreach scope {top tile} instance [list [current_design] $report_tile] sram [list $sram_total $sram_tile] {
    puts $output "scope $scope $instance"
    foreach group [concat $groups passthrough] {
        lassign $sums($scope,$group) count internal switching leakage total
        puts $output [format "group %-13s %7d %10.4f %10.4f %10.4f %10.4f" $group $count \
            [expr {1000.0 * $internal}] [expr {1000.0 * $switching}] [expr {1000.0 * $leakage}] [expr {1000.0 * $total}]]
    }
    puts $output [format "sram_rate_mw %.4f" $sram]
}
close $output
exit 0
