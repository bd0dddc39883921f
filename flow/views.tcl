# ---------------------------------------------------------------------------
# views.tcl: abstract and timing model of a routed block
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
read_db $::env(FLOW_IN)

# Constraints without the port drivers, with the tree built
# A model counts a port's driving cell into every arc, which the top would then count twice.
set views_without_drivers 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
source_setup_hook
read_spef [file rootname $::env(FLOW_IN)].spef

# One corner in each session, so that no view takes another corner's delays
set views $::env(FLOW_OUT)
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# Obstruction shapes that touch a signal pin
# The abstract repeats each pin and the wire that leaves it as obstruction, so a checker would read the top's
# wire on the pin as a short or an end-of-line miss against the block. Such shapes join the pin they touch.
# Supply pins are left alone: their rails touch the cells' own shapes, which would then join the supply.
proc touches {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

proc join_pin_obstructions {lef} {
    set file [open $lef]
    set lines [split [read $file] "\n"]
    close $file

    # Pin shapes by layer, and where each pin's first port ends
    set pins {}
    set obstructions {}
    set port_end {}
    set pin ""
    set layer ""
    set section ""
    foreach line $lines number [lsearch -all $lines *] {
        if {[regexp {^  PIN (\S+)} $line -> pin]} { set section pin }
        if {$section eq "pin" && [regexp {USE (POWER|GROUND)} $line]} { set section supply }
        if {[regexp {^  OBS} $line]} { set section obs }
        if {[regexp {^  END } $line]} { set section "" }
        if {[regexp {LAYER (\S+) ;} $line -> layer]} continue
        if {$section eq "pin" && [regexp {^    END$} $line] && ![dict exists $port_end $pin]} {
            dict set port_end $pin $number
        }
        if {[regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
            if {$section eq "pin"} { dict lappend pins $layer [list $pin [list $x0 $y0 $x1 $y1]] }
            if {$section eq "obs"} { lappend obstructions [list $number $layer [list $x0 $y0 $x1 $y1]] }
        }
    }

    # Two passes, so that a wire reached through another wire joins too; large closing shapes never do
    set joined {}
    foreach pass {1 2} {
        foreach item $obstructions {
            lassign $item number layer box
            if {[dict exists $joined $number] || ![dict exists $pins $layer]} continue
            lassign $box x0 y0 x1 y1
            if {($x1 - $x0) * ($y1 - $y0) > 2.0} continue
            foreach shape [dict get $pins $layer] {
                lassign $shape pin pin_box
                if {[touches $box $pin_box]} {
                    dict set joined $number [list $pin $layer $box]
                    dict lappend pins $layer [list $pin $box]
                    break
                }
            }
        }
    }

    # Written again with the joined shapes in their pins' ports
    set extra {}
    dict for {number item} $joined {
        lassign $item pin layer box
        dict lappend extra $pin "      LAYER $layer ;" "        RECT  [join $box { }] ;"
    }
    set insert_at {}
    dict for {pin end} $port_end {
        if {[dict exists $extra $pin]} { dict set insert_at $end [dict get $extra $pin] }
    }
    set out {}
    foreach line $lines number [lsearch -all $lines *] {
        if {[dict exists $joined $number]} continue
        if {[dict exists $insert_at $number]} { lappend out {*}[dict get $insert_at $number] }
        lappend out $line
    }
    set file [open $lef w]
    puts -nonewline $file [join $out "\n"]
    close $file
    puts "Abstract: [dict size $joined] obstruction shapes joined to the pins they touch"
}

if {$corner eq "slow"} {
    write_abstract_lef -bloat_factor 0 -edge_detail $abstract_edge_detail $views/$level.lef
    join_pin_obstructions $views/$level.lef
}
