# ---------------------------------------------------------------------------
# pins.tcl: port placement by edge
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
read_stage

if {[info exists pin_table_file]} {
    # Ports of a released layout
    # A level that keeps a released layout's pins places every signal port where the table puts it, so that
    # the neighbours' wiring stays as it was; a port that the table lacks stops the stage.
    source $pin_table_file
    set placed {}
    foreach {port layer x y} $pin_table {
        place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
        lappend placed $port
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name ni $placed && $name ni {VDD VSS}} {
            error "pins: $name is not in $pin_table_file"
        }
    }
} else {
    # Ports held at a place
    foreach {port x y layer} $pin_fixed {
        place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    }

    # Ports by edge
    foreach {region patterns} $pin_regions {
        set names {}
        foreach port [get_ports $patterns] {
            set name [get_full_name $port]
            if {[lsearch -exact $pin_fixed $name] < 0} { lappend names $name }
        }
        set_io_pin_constraint -pin_names $names -region $region
    }
    foreach group $pin_groups {
        set_io_pin_constraint -pin_names [lmap port [get_ports $group] { get_full_name $port }] -group -order
    }
    place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -corner_avoidance $pin_corner_keepout \
        -min_distance 2 -min_distance_in_tracks
}

write_stage
