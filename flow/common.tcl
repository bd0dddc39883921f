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
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lef_files {*}$macro_lefs
foreach lef $lef_files {
    read_lef $lef
}

# Timing libraries
# A stage that sets flow_corners before this file times every corner in it at once; the others time one.
if {![info exists flow_corners]} { set flow_corners [list $corner] }
if {[llength $flow_corners] > 1} {
    define_corners {*}$flow_corners
}
foreach library_corner $flow_corners {
    set tag [dict get {slow SS typical TT fast FF} $library_corner]
    set corner_option [expr {[llength $flow_corners] > 1 ? [list -corner $library_corner] : {}}]
    foreach vt {RVT LVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            read_liberty {*}$corner_option [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
        }
    }
    foreach lib $macro_libs {
        read_liberty {*}$corner_option [string map [list CORNER $library_corner] $lib]
    }
}

# Cells kept out of repair
# Sub-x1 drives crowd the pins on M1 and M2, and the x4 flops have no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*}

# Hold repair with the kit's hold buffers
# HB1xp67 to HB4xp67 are sub-x1 by name, but each has one input and one output, as a BUFx2 has, and two to
# three times a BUFx2's delay for its area. They are offered to hold repair alone, which otherwise strings
# BUFx2 and BUFx4 on each path; port buffers and the other repairs keep to the cells above, whose edges are
# sharper.
set hold_buffers {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
proc repair_hold {} {
    unset_dont_use $::hold_buffers
    repair_timing -hold -hold_margin $::hold_margin {*}$::hold_repair_options
    set_dont_use $::hold_buffers
}

# Options of the router in use for hold repair, set by its setup hook. Hold repair aims at the level's
# hold_margin; a router that keeps more in hand at ends that already meet it is told not to here.
set hold_repair_options {}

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

# A routed stage passes its extraction as before_checks, which run once the database is written
proc write_stage {{before_checks {}}} {
    check_supplies
    write_db $::env(FLOW_OUT)
    if {$before_checks ne ""} {
        uplevel #0 $before_checks
    }
    if {[info exists ::env(FLOW_HOOK)] && $::env(FLOW_HOOK) ne ""} {
        source $::env(FLOW_HOOK)
    }
}

proc report_path {name} {
    return [file join $::env(FLOW_REPORTS) $name]
}

# Extracted parasitics, read at every corner of the session
# The kit has one set of extraction rules, so each corner reads the same SPEF. The stage's layout is written
# as DEF and extracted by OpenROAD, as sign-off extracts it. The router's own extraction of the same layout
# reads 6 to 10% more wire capacitance (run R25).
proc extract_stage {spef} {
    set stem [file rootname $spef]
    write_def $stem.extract.def
    set cuts {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "CUT"} { lappend cuts [$layer getName] [$layer getResistance] }
    }
    set ::env(EXTRACT_LEFS) $::lef_files
    set ::env(EXTRACT_DEF) $stem.extract.def
    set ::env(EXTRACT_CUTS) $cuts
    set ::env(EXTRACT_RULES) $::platform/rcx_patterns.rules
    set ::env(EXTRACT_SPEF) $spef
    file delete $spef
    set failed [catch {exec $::env(FLOW_EXTRACTOR) -no_splash -no_init -threads $::env(FLOW_THREADS) -exit \
        $::flow_dir/extract.tcl > $stem.extract.log 2>@1} error]
    if {$failed || ![file exists $spef] || [file size $spef] == 0} {
        error "no extraction of the stage, see $stem.extract.log: $error"
    }
    file delete $stem.extract.def

    # After routing the session holds no parasitics, and the router stops at the first timing update without
    # them, which read_spef makes. Placement estimates stand in until the SPEF replaces them.
    estimate_parasitics -placement
    if {[llength $::flow_corners] > 1} {
        foreach timing_corner $::flow_corners {
            read_spef -corner $timing_corner $spef
        }
    } else {
        read_spef $spef
    }
}

# Worst slacks at each corner of the session
proc write_slack_summary {name} {
    set summary [open [report_path $name] w]
    foreach timing_corner $::flow_corners {
        puts $summary [format "%-5s setup %8.2f  tns %10.2f  hold %8.2f" $timing_corner \
            [sta::worst_slack -corner $timing_corner -max] [sta::total_negative_slack -corner $timing_corner -max] \
            [sta::worst_slack -corner $timing_corner -min]]
    }
    close $summary
}
