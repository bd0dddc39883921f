# ---------------------------------------------------------------------------
# common.tcl: libraries, level settings and checkpoints for every stage
# ---------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(FLOW_LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(FLOW_THREADS)
set corner slow
if {[info exists ::env(FLOW_CORNER)]} { set corner $::env(FLOW_CORNER) }
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

# Level settings
source $flow_dir/$level/config.tcl

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
    read_lef $lef
}
foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]] 0]
    }
}
foreach lib $macro_libs {
    read_liberty $lib
}

# Cells kept out of repair
# Sub-x1 drives crowd the pins on M1 and M2, and the x4 flops have no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*}

# Checkpoints
proc read_stage {} {
    read_db $::env(FLOW_IN)
    read_sdc $::env(FLOW_SDC)
    source $::platform/setRC.tcl
    source_setup_hook
}

# Settings of the router in use, named by the make include
proc source_setup_hook {} {
    if {[info exists ::env(FLOW_SETUP_HOOK)] && $::env(FLOW_SETUP_HOOK) ne ""} {
        uplevel #0 [list source $::env(FLOW_SETUP_HOOK)]
    }
}

# Every supply pin of every instance must be on its net once the grid exists
proc check_supplies {} {
    set block [ord::get_db_block]
    if {[$block findNet VDD] eq "NULL"} return
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {[incr open] <= 10} { puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]" }
            }
        }
    }
    if {$open} { error "$open supply pins are not connected" }
}

proc write_stage {} {
    check_supplies
    write_db $::env(FLOW_OUT)
    if {[info exists ::env(FLOW_HOOK)] && $::env(FLOW_HOOK) ne ""} {
        source $::env(FLOW_HOOK)
    }
}

proc report_path {name} {
    return [file join $::env(FLOW_REPORTS) $name]
}
