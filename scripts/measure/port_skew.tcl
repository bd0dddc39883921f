# ---------------------------------------------------------------------------
# port_skew.tcl: clock arrival at the top's port registers, one corner
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set corner [setting MEASURE_CORNER]
set limit [setting MEASURE_SKEW_MAX_PCT]
set port_patterns [setting MEASURE_PORTS]
set tile_lef [input_file MEASURE_TILE_LEF]
set tile_lib [input_file MEASURE_TILE_LIB]

read_cell_lefs [concat [sram_lefs] [list $tile_lef]]
read_cell_libs $corner [concat [sram_libs] [list $tile_lib]]
read_verilog [input_file MEASURE_TOP_NETLIST]
link_design komarno_rcp
read_routed_constraints [input_file MEASURE_TOP_SDC]
read_spef [input_file MEASURE_TOP_SPEF]
check_parasitics

# The latency that the neighbours balance to is the nominal one, so the derates for on-chip variation
# are taken off.
unset_timing_derate

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------------
# The flip-flops that the data ports reach through a few combinational cells: ports are registered with at
# most one gate, and layout adds buffers. Buffers and inverters, of which hold repair strings up to a dozen
# on one input, do not count toward the depth; a walk still ends after 64 cells. Macros, latches and clock
# gates end a walk.
set max_depth 6
set max_cells 64

proc combinational {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    expr {![$master isBlock] && ![is_flop_master $name] && ![is_gate_master $name] && ![regexp {^DHL|^DLL} $name]}
}

proc forward {net depth {cells 0}} {
    set found {}
    if {$depth > $::max_depth || $cells > $::max_cells} { return $found }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_flop_master $master] && [[$iterm getMTerm] getName] ne "CLK"} {
            lappend found [$inst getName]
        } elseif {[combinational $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set step [expr {[is_repeater_master $master] ? 0 : 1}]
                    lappend found {*}[forward [$output getNet] [expr {$depth + $step}] [expr {$cells + 1}]]
                }
            }
        }
    }
    return $found
}

proc backward {net depth {cells 0}} {
    set found {}
    if {$depth > $::max_depth || $cells > $::max_cells} { return $found }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_flop_master $master]} {
            lappend found [$inst getName]
        } elseif {[combinational $inst]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set step [expr {[is_repeater_master $master] ? 0 : 1}]
                    lappend found {*}[backward [$input getNet] [expr {$depth + $step}] [expr {$cells + 1}]]
                }
            }
        }
    }
    return $found
}

set registers [dict create]
set ports 0
set unreached {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set matched 0
    foreach pattern $port_patterns {
        if {[string match $pattern $port]} { set matched 1 }
    }
    if {!$matched || [$bterm getNet] eq "NULL"} continue
    incr ports
    if {[$bterm getIoType] eq "INPUT"} {
        set reached [forward [$bterm getNet] 0]
    } else {
        set reached [backward [$bterm getNet] 0]
    }
    if {![llength $reached]} { lappend unreached $port }
    set group [lindex [split $port _] 0]
    if {$group eq "pt"} { set group [join [lrange [split $port _] 0 1] _] }
    foreach register $reached {
        dict set registers $register $group
    }
}
if {$ports == 0} { cannot_run "no port matches $port_patterns" }
if {[llength $unreached]} {
    cannot_run "[llength $unreached] ports reach no flip-flop within $max_depth gates and $max_cells cells: [lrange $unreached 0 4]"
}
if {![dict size $registers]} { cannot_run "no port registers found" }

# ---------------------------------------------------------------------------
# Arrivals by clock
# ---------------------------------------------------------------------------
set arrivals [dict create]
set by_group [dict create]
dict for {register group} $registers {
    set pin [sta::find_pin $register/CLK]
    if {$pin eq "NULL" || $pin eq ""} { cannot_run "no clock pin on $register" }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} { cannot_run "$register has [llength $clocks] clocks" }
    set clock [get_full_name [lindex $clocks 0]]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} { cannot_run "no clock arrival at $register/CLK" }
    dict lappend arrivals $clock $arrival
    dict lappend by_group "$clock $group" $arrival
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

puts "port registers at the $corner corner, nominal clock arrival in ps"
dict for {key values} $by_group {
    puts [format "  %-22s %5d registers  mean %8.1f  from %8.1f to %8.1f" $key [llength $values] [mean $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

dict for {clock values} $arrivals {
    set period [get_property [get_clocks $clock] period]
    set average [mean $values]
    set deviation 0.0
    foreach value $values {
        set deviation [expr {max($deviation, abs($value - $average))}]
    }
    set allowed [expr {$limit / 100.0 * $period}]
    figure port_registers_${clock}_${corner} [llength $values]
    figure port_latency_${clock}_${corner}_ps [format %.1f $average]
    figure port_skew_${clock}_${corner}_ps [format %.1f $deviation]
    verdict [expr {$deviation <= $allowed}] port_skew_${clock}_$corner \
        [format "%d registers within %.1f ps of their mean %.1f ps, allowed %.1f ps" \
            [llength $values] $deviation $average $allowed]
}
finish
