# ---------------------------------------------------------------------------
# floorplan.tcl: outline, rows, macros and well taps
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_verilog $::env(FLOW_NETLIST)
link_design $level
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
source_setup_hook

# Outline and rows
set site_width 0.054
set row_height 0.270
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
lassign $core_margin margin_bottom margin_top margin_left margin_right
set die_width [expr {$core_width + $margin_left + $margin_right}]
set die_height [expr {$core_height + $margin_bottom + $margin_top}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_left $margin_bottom [expr {$margin_left + $core_width}] [expr {$margin_bottom + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Macros
if {[file exists $flow_dir/$level/macros.tcl]} {
    source $flow_dir/$level/macros.tcl
}

# Well taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Taps in short rows
# Rows in channels narrower than the tap step can be left without a tap; put one at each end and one every
# tap step between, so that no cell is beyond the kit's tap distance.
set block [ord::get_db_block]
set tap_cell [[ord::get_db] findMaster $tap_master]
set dbu [$block getDbUnitsPerMicron]
set tap_step [expr {round($tap_distance * $dbu)}]
set tapped {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        set box [$inst getBBox]
        dict set tapped [$box yMin],[$box xMin] 1
    }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set found 0
    dict for {key one} $tapped {
        lassign [split $key ,] tap_y tap_x
        if {$tap_y == $y && $tap_x >= [$box xMin] && $tap_x < [$box xMax]} {
            set found 1
            break
        }
    }
    if {$found} continue
    set tap_width [$tap_cell getWidth]
    set places [list [$box xMin] [expr {[$box xMax] - $tap_width}]]
    for {set x [expr {[$box xMin] + $tap_step}]} {$x < [$box xMax] - $tap_step} {incr x $tap_step} {
        lappend places [expr {$x - ($x - [$box xMin]) % [$row getSpacing]}]
    }
    foreach x [lsort -integer -unique $places] {
        set inst [odb::dbInst_create $block $tap_cell "TAP_SHORT_ROW_[incr added]"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        $inst setSourceType DIST
    }
}
puts "Taps added in short rows: $added"

# Area budget
set cell_area 0.0
set flops 0
set core_box [$block getCoreArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_master} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match DFFHQN* [$master getName]]} { incr flops }
}
set scan_area [expr {$cell_area + $flops * $scan_area_per_flop}]
set final_area [expr {$scan_area * (1.0 + $growth_allowance)}]
set free_area [expr {[$core_box dx] * [$core_box dy] / double($dbu * $dbu)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_master} {
        set free_area [expr {$free_area - [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set report [open [report_path floorplan_budget.txt] w]
puts $report [format "%-28s %10.1f um2" "netlist cells" $cell_area]
puts $report [format "%-28s %10d" "flip-flops to swap" $flops]
puts $report [format "%-28s %10.1f um2" "after the scan swap" $scan_area]
puts $report [format "%-28s %10.1f um2" "with the growth allowance" $final_area]
puts $report [format "%-28s %10.1f um2" "core less macros and taps" $free_area]
puts $report [format "%-28s %10.1f %%" "utilization after swap" [expr {100.0 * $scan_area / $free_area}]]
puts $report [format "%-28s %10.1f %%" "projected at routing" [expr {100.0 * $final_area / $free_area}]]
close $report

write_stage
