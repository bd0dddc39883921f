# ---------------------------------------------------------------------------
# spoil_db.tcl: a copy of a database with a known fault, for the measurements' self-tests
# ---------------------------------------------------------------------------
#   MEASURE_SPOIL    far_oscillator: the feeder's oscillator registers moved to the spine's west edge
#                    no_island: the spare island at the core's south-west corner (spare_x00y00) removed
#   MEASURE_DB       database to read
#   MEASURE_SPOILED  database to write

source [file join [file dirname [info script]] common.tcl]

set spoil [setting MEASURE_SPOIL]
read_db [input_file MEASURE_DB]
set block [ord::get_db_block]

switch -- $spoil {
    far_oscillator {
        set moved 0
        set y [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
        foreach inst [$block getInsts] {
            if {![string match {u_feeder.u_oscillator.*} [$inst getName]]} continue
            if {![is_flop_master [[$inst getMaster] getName]]} continue
            $inst setLocation [[$block getDieArea] xMin] $y
            incr moved
        }
        if {$moved == 0} { cannot_run "no oscillator register found" }
        puts "moved $moved oscillator registers to the west edge"
    }
    no_island {
        set island {}
        foreach inst [$block getInsts] {
            if {[string match spare_x00y00_* [$inst getName]]} { lappend island $inst }
        }
        if {![llength $island]} { cannot_run "no spare island spare_x00y00 found" }
        foreach net [$block getNets] {
            if {[string match spare_x00y00_* [$net getName]]} { $net setDoNotTouch 0 }
        }
        foreach inst $island {
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
        }
        foreach net [$block getNets] {
            if {[string match spare_x00y00_* [$net getName]]} { odb::dbNet_destroy $net }
        }
        puts "removed the [llength $island] cells of island spare_x00y00"
    }
    default { cannot_run "unknown spoil $spoil" }
}
write_db [setting MEASURE_SPOILED]
