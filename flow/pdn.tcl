# ---------------------------------------------------------------------------
# pdn.tcl: supply connections and power grid
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
read_stage

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Grid of the level
source $flow_dir/$level/grid.tcl
pdngen
if {[info procs finish_grid] ne ""} {
    finish_grid
}

# Every supply net must reach the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_stage
