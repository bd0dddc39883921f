# ---------------------------------------------------------------------------
# views.tcl: abstract and timing model of a placed block
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
read_db $::env(FLOW_IN)
set views_without_drivers 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
source_setup_hook
estimate_parasitics -placement

# One corner in each session, so that no view takes another corner's delays
set views $::env(FLOW_OUT)
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
