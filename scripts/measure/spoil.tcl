# ---------------------------------------------------------------------------
# spoil.tcl: netlists with a known fault, for the measurements' self-test
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set spoil [setting MEASURE_SPOIL]
set netlist [input_file MEASURE_NETLIST]
set output [setting MEASURE_SPOILED]

if {$spoil eq "delay"} {
    read_cell_lefs [concat [sram_lefs] [list [input_file MEASURE_TILE_LEF]]]
    set level komarno_rcp
} else {
    read_cell_lefs {}
    set level rcp_tile
}
read_verilog $netlist
suppress_message ORD 2011
link_design $level
set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return ""
}

switch $spoil {
    ungate {
        # every tile flip-flop behind a clock gate moved onto the clock port
        set clock_net [[$block findBTerm clk_core] getNet]
        set moved 0
        foreach inst [$block getInsts] {
            if {![is_flop_master [[$inst getMaster] getName]]} continue
            set pin [$inst findITerm CLK]
            set net [$pin getNet]
            while {$net ne "NULL"} {
                set driver [driver_of $net]
                if {$driver eq ""} break
                set master [[$driver getInst] getMaster]
                if {[is_gate_master [$master getName]]} {
                    $pin disconnect
                    $pin connect $clock_net
                    incr moved
                    break
                }
                if {![is_repeater_master [$master getName]]} break
                set net [[input_of [$driver getInst]] getNet]
            }
        }
        if {$moved == 0} { cannot_run "no flip-flop behind a clock gate to move" }
        puts "moved $moved flip-flops from their clock gates onto clk_core"
    }
    delay {
        # sixteen buffers ahead of the clock pin of the top's out_valid register
        set net [[$block findBTerm out_valid] getNet]
        set register ""
        for {set step 0} {$step < 10 && $register eq ""} {incr step} {
            set driver [driver_of $net]
            if {$driver eq ""} break
            set inst [$driver getInst]
            if {[is_flop_master [[$inst getMaster] getName]]} {
                set register $inst
            } else {
                set net [[input_of $inst] getNet]
            }
        }
        if {$register eq ""} { cannot_run "no register drives out_valid" }
        set pin [$register findITerm CLK]
        set net [$pin getNet]
        set buffer [$db findMaster BUFx2_ASAP7_75t_R]
        for {set index 0} {$index < 16} {incr index} {
            set inst [odb::dbInst_create $block $buffer spoil_delay_$index]
            [$inst findITerm A] connect $net
            set net [odb::dbNet_create $block spoil_delay_net_$index]
            [$inst findITerm Y] connect $net
        }
        $pin disconnect
        $pin connect $net
        puts "sixteen buffers ahead of [$register getName]/CLK"
    }
    scan_enable {
        # scan enable tied low on one tile flip-flop inside a chain
        set victim ""
        foreach inst [$block getInsts] {
            if {![is_scan_master [[$inst getMaster] getName]]} continue
            set net [[$inst findITerm SI] getNet]
            if {$net eq "NULL"} continue
            set driver [driver_of $net]
            if {$driver ne "" && [is_scan_master [[[$driver getInst] getMaster] getName]] \
                    && [$driver getInst] ne $inst} {
                set victim $inst
                break
            }
        }
        if {$victim eq ""} { cannot_run "no flip-flop inside a stitched chain" }
        set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spoil_tie]
        set low [odb::dbNet_create $block spoil_scan_enable_low]
        [$tie findITerm L] connect $low
        set enable [$victim findITerm SE]
        $enable disconnect
        $enable connect $low
        puts "scan enable of [$victim getName] tied low"
    }
    default { cannot_run "unknown fault $spoil" }
}

write_verilog $output
exit 0
