# ---------------------------------------------------------------------------
# cfg_err.tcl: STATUS.CFG_ERR on one top spare island
# ---------------------------------------------------------------------------

source $::env(FIX_BINDINGS)
set block [ord::get_db_block]

proc spare {kind} {
    set inst [$::block findInst ${::fix_island}_$kind]
    if {$inst eq "NULL"} { error "no spare ${::fix_island}_$kind" }
    return $inst
}

proc existing_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    return $net
}

# Moves a pin to a net
# A net that loses a pin is routed again, since its wire still reaches that pin. A net that only gains pins
# keeps its wire and gets a branch to them.
proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin [$inst getName]/$pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::fix_touched $old
        lappend ::fix_rerouted $old
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::fix_touched $net
}

# Spares and tie nets released for the edit
set used_spares {nand1 nor1 nor2 ao1 aoi oai dff1 inv1 ao2}
foreach kind $used_spares {
    [spare $kind] setDoNotTouch 0
}
set tie_nets [list [existing_net ${fix_island}_high] [existing_net ${fix_island}_low]]
foreach net $tie_nets {
    $net setDoNotTouch 0
}

# Tapped nets
foreach name {write_strobe addr_status addr_code_len addr_shift code_len_kept shift_kept wdata_5_n rst
              read_5_before} {
    set tap($name) [existing_net $fix_net($name)]
}
set clock_leaf [existing_net $fix_clock_leaf]
set scan_enable [existing_net $fix_scan_enable]
set read_register [$block findInst $fix_read_register]
set scan_from [$block findInst $fix_scan_from]
set scan_to [$block findInst $fix_scan_to]
foreach {name inst} [list $fix_read_register $read_register $fix_scan_from $scan_from $fix_scan_to $scan_to] {
    if {$inst eq "NULL"} { error "no instance $name" }
}
set scan_link [[$scan_from findITerm QN] getNet]

# New nets
foreach name {status_write_n clear kept ignored next_n next flag_n flag read_5} {
    set new($name) [odb::dbNet_create $block cfg_err_$name]
    lappend fix_rerouted $new($name)
}

# Set, clear and hold
join_pin [spare nand1] A $tap(write_strobe)
join_pin [spare nand1] B $tap(addr_status)
join_pin [spare nand1] Y $new(status_write_n)

join_pin [spare nor1] A $new(status_write_n)
join_pin [spare nor1] B $tap(wdata_5_n)
join_pin [spare nor1] Y $new(clear)

join_pin [spare nor2] A $new(flag_n)
join_pin [spare nor2] B $new(clear)
join_pin [spare nor2] Y $new(kept)

join_pin [spare ao1] A1 $tap(addr_code_len)
join_pin [spare ao1] A2 $tap(code_len_kept)
join_pin [spare ao1] B1 $tap(addr_shift)
join_pin [spare ao1] B2 $tap(shift_kept)
join_pin [spare ao1] Y $new(ignored)

join_pin [spare aoi] A1 $tap(write_strobe)
join_pin [spare aoi] A2 $new(ignored)
join_pin [spare aoi] B $new(kept)
join_pin [spare aoi] Y $new(next_n)

# Reset last, the OAI's B input stays on the tie-high net
join_pin [spare oai] A1 $tap(rst)
join_pin [spare oai] A2 $new(next_n)
join_pin [spare oai] Y $new(next)

# Flag register on the settings clock, in scan chain between the two registers of the link
join_pin [spare dff1] D $new(next)
join_pin [spare dff1] CLK $clock_leaf
join_pin [spare dff1] SE $scan_enable
join_pin [spare dff1] SI $scan_link
join_pin [spare dff1] QN $new(flag_n)
join_pin $scan_to SI $new(flag_n)

join_pin [spare inv1] A $new(flag_n)
join_pin [spare inv1] Y $new(flag)

# Read multiplexer bit 5, the AO22's B2 input stays on the tie-high net
join_pin [spare ao2] A1 $tap(addr_status)
join_pin [spare ao2] A2 $new(flag)
join_pin [spare ao2] B1 $tap(read_5_before)
join_pin [spare ao2] Y $new(read_5)
join_pin $read_register D $new(read_5)

foreach kind $used_spares {
    [spare $kind] setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

# Plan of the edit
set fix_touched [lsort -unique $fix_touched]
set fix_rerouted [lsort -unique $fix_rerouted]
set plan [open [report_path fix_plan.txt] w]
puts $plan "island $fix_island, spares used: $used_spares"
puts $plan "nets whose pins changed: [llength $fix_touched]"
foreach net $fix_touched {
    puts $plan [format "  %-28s %s" [$net getName] [expr {$net in $fix_rerouted ? "routed again" : "branch added"}]]
}
close $plan
