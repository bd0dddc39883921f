# ---------------------------------------------------------------------------
# synth.tcl: gatesyn synthesis of one level
# ---------------------------------------------------------------------------
# Words: name=value, for top, out, sdc, files, params, blackbox, macro_libs, threads, vt, effort.

foreach word $argv {
    regexp {^([a-z_]+)=(.*)$} $word -> key value
    set arg($key) $value
}
foreach key {top out sdc files} {
    if {![info exists arg($key)]} { error "synth.tcl: $key= is missing" }
}
foreach {key default} {params {} blackbox {} macro_libs {} threads 4 vt {RVT LVT SLVT} effort medium} {
    if {![info exists arg($key)]} { set arg($key) $default }
}

set platform $env(FLOW_HOME)/platforms/asap7
set_thread_count $arg(threads)

# Libraries, slow corner
# The first Vt named sets the units and is preferred for registers.
foreach vt $arg(vt) {
    set tag [string map {VT {}} $vt]
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        read_liberty [lindex [lsort $lib] 0]
    }
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lib $arg(macro_libs) {
    read_liberty $lib
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef

# Cells kept out
# Sub-x1 drives crowd the pins on M1 and M2; DFFHQx4 and DFFLQx4 have no scan twin; scan flops come in by
# the swap after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF*}

# Design
read_rtl -top $arg(top) -ignore_assertions [split [string trim [read [open $arg(files)]]]]
foreach param $arg(params) {
    read_rtl -parameter $param
}
foreach box $arg(blackbox) {
    read_rtl -blackbox $box
}

# Registers and polarity
# Registers stay one to one with the RTL so that sign-off can pair them, and hold their true value so that
# the equivalence check and the scan swap see the RTL's polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir /opt/signoff $arg(sdc)

# Clock gates
# Instantiated gates stay, also those that constant enables would leave always open.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

file mkdir $arg(out)
synthesize -effort $arg(effort) -stages $arg(out)/stages
report_results > $arg(out)/results.txt
report_cell_usage > $arg(out)/cells.txt
report_estimate -path_count 4 > $arg(out)/estimate.txt
report_checks -path_count 20 > $arg(out)/paths.txt
write_netlist $arg(out)/netlist.v
write_register_record $arg(out)/registers.tsv
