# ---------------------------------------------------------------------------
# scan_swap.tcl: plain flip-flops to scan flip-flops
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
read_stage

# Swap by master
# SDFH has the same QN polarity as DFFHQN, so the function is kept. Until the chains are stitched after
# global placement each scan input reads the flop's own output, which holds the flop in shift.
set db [ord::get_db]
set block [ord::get_db_block]
set enable [$block findNet [get_full_name [get_nets -of_objects [get_ports $scan_enable_port]]]]
if {$enable eq "NULL"} { error "scan_swap: no net on $scan_enable_port" }
set swapped 0
set skipped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> size flavour]} continue
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern [$inst getName]]} { set excluded 1 }
    }
    if {$excluded} {
        incr skipped
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_${flavour}]
    set inst_name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $inst_name]
    dict for {term net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $term] connect $net }
    }
    [$scan findITerm SE] connect $enable
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${inst_name}_scan_loop]
        [$scan findITerm QN] connect $output
    }
    [$scan findITerm SI] connect $output
    incr swapped
}
global_connect

set report [open [report_path scan_swap.txt] w]
puts $report [format "%-24s %8d" "flip-flops swapped" $swapped]
puts $report [format "%-24s %8d" "flip-flops left plain" $skipped]
close $report
puts "Scan swap: $swapped swapped, $skipped left plain"

write_stage
