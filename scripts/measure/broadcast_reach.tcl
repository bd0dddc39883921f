# ---------------------------------------------------------------------------
# broadcast_reach.tcl: reach of each shared broadcast field, launching register to farthest capture
# ---------------------------------------------------------------------------
# Reads the top's database (REACH_DB). The capturing registers are the tiles' broadcast registers of the
# feeder (u_feeder.g_tile[c]), their clock gates included, since a gate latches its enable. From the data
# and enable pins of each, the cone is followed back through combinational cells to the flip-flops that
# launch it; SRAMs end a walk. Each launching flip-flop belongs to the field that its name gives (block
# specification, section 6.4): taps from the tap store, phase from the oscillator, shift, and the stage
# flags and enables. The core reset's synchronizer, which reaches the same registers, is left out. Reach is the sum of the x and y distances between the two cells' centres. A field with
# no launching register found, or a launching register of no field, fails the measurement.
#
#   REACH_DB        database to read
#   REACH_MAX_UM    limit on every field's reach (optional)

source [file join [file dirname [info script]] common.tcl]

set db_file [input_file REACH_DB]
read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL"} { cannot_run "no block in $db_file" }
set dbu [$block getDbUnitsPerMicron]

# Fields by the names of their launching registers
set fields {
    taps       {^u_tap_store\.}
    phase      {^u_feeder\.u_oscillator\.}
    shift      {^u_feeder\.shift(\[|\$|_)}
    stage      {^u_feeder\.(stage_|sample_load)}
}
set tile_pattern {^u_feeder\.g_tile\[([0-9])\]\.}
# The core reset reaches the same registers and gates, and is no broadcast field.
set ignored {^u_core_reset\.}

# Names as written, without the escapes that the database keeps before brackets
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc field_of {name} {
    foreach {field pattern} $::fields {
        if {[regexp $pattern $name]} { return $field }
    }
    return ""
}

proc is_register {inst} {
    set master [[$inst getMaster] getName]
    expr {[is_flop_master $master] || [is_gate_master $master]}
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Launching flip-flops behind an input pin, through combinational cells
proc launchers {iterm} {
    set found {}
    set seen [dict create]
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[is_flop_master [$master getName]]} {
                lappend found $inst
                continue
            }
            if {[is_gate_master [$master getName]]} continue
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
            }
        }
    }
    return [lsort -unique $found]
}

set reach [dict create]
set captures 0
set unknown {}
foreach inst [$block getInsts] {
    if {![regexp $tile_pattern [plain_name $inst] -> tile]} continue
    if {![is_register $inst]} continue
    incr captures
    lassign [center $inst] cx cy
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin in {CLK SE SI}} continue
        foreach launcher [launchers $iterm] {
            set name [plain_name $launcher]
            if {[regexp $tile_pattern $name] || [regexp $ignored $name]} continue
            set field [field_of $name]
            if {$field eq ""} {
                lappend unknown $name
                continue
            }
            lassign [center $launcher] lx ly
            set distance [expr {abs($lx - $cx) + abs($ly - $cy)}]
            if {![dict exists $reach $field] || $distance > [lindex [dict get $reach $field] 0]} {
                dict set reach $field [list $distance $name $lx $ly [plain_name $inst] $cx $cy]
            }
            dict set launched $field $name $lx
        }
    }
}
if {$captures == 0} { cannot_run "no broadcast register matches $tile_pattern" }
set unknown [lsort -unique $unknown]
if {[llength $unknown]} {
    cannot_run "[llength $unknown] launching registers belong to no field: [lrange $unknown 0 4]"
}

puts "broadcast reach of $db_file: $captures capturing registers and clock gates"
set worst 0
foreach {field pattern} $fields {
    if {![dict exists $reach $field]} { cannot_run "no launching register of field $field found" }
    lassign [dict get $reach $field] distance from from_x from_y to to_x to_y
    set xs [dict values [dict get $launched $field]]
    puts [format "  %-6s %4d launching registers at x = %.1f to %.1f um, reach %6.1f um, from %s (%.1f, %.1f) to %s (%.1f, %.1f)" \
        $field [llength $xs] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] $distance $from $from_x $from_y \
        $to $to_x $to_y]
    figure reach_${field}_um [format %.1f $distance]
    set worst [expr {max($worst, $distance)}]
}
if {[info exists ::env(REACH_MAX_UM)] && $::env(REACH_MAX_UM) ne ""} {
    verdict [expr {$worst <= $::env(REACH_MAX_UM)}] broadcast_reach [format "%.1f um, limit %s um" $worst $::env(REACH_MAX_UM)]
}
finish
