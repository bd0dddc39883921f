# ---------------------------------------------------------------------------
# power_ratios.tcl: idle and partial load against full load
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set results [setting MEASURE_POWER_RESULTS]
set idle_limit [setting MEASURE_IDLE_MAX_PCT]
set partial_limit [setting MEASURE_PARTIAL_MAX_PCT]

foreach load {workload partial idle} {
    set path [file join $results $load.txt]
    if {![file readable $path]} { cannot_run "missing file $path" }
    set file [open $path]
    set power($load) [dict create {*}[read $file]]
    close $file
    foreach key {stdcell_mw total_mw_estimate passthrough_mw} {
        if {![dict exists $power($load) $key]} { cannot_run "$path has no $key" }
    }
}

proc share {load key} {
    set full [dict get $::power(workload) $key]
    if {$full <= 0.0} { cannot_run "full-load $key is $full" }
    expr {100.0 * [dict get $::power($load) $key] / $full}
}

# The SRAMs' figures rest on their typical-only views and on the specification's full-rate power, so every
# total that includes them is an estimate.
# Both sides of every ratio leave the pass-through stages out.
puts [format "note: pass-through stages left out of the ratios: %.2f mW at full load, %.2f mW at two channels, %.2f mW idle" \
    [dict get $power(workload) passthrough_mw] [dict get $power(partial) passthrough_mw] [dict get $power(idle) passthrough_mw]]

set idle [share idle stdcell_mw]
set partial [share partial stdcell_mw]
set partial_total [share partial total_mw_estimate]
figure power_idle_stdcell_pct [format %.2f $idle]
figure power_partial_stdcell_pct [format %.2f $partial]
figure power_partial_total_pct_estimate [format %.2f $partial_total]
verdict [expr {$idle <= $idle_limit}] power_idle_stdcell \
    [format "idle %.2f%% of full-load standard-cell power, limit %.0f%%" $idle $idle_limit]
verdict [expr {$partial <= $partial_limit}] power_partial_stdcell \
    [format "two channels %.2f%% of full-load standard-cell power, limit %.0f%%" $partial $partial_limit]
verdict [expr {$partial_total <= $partial_limit}] power_partial_total \
    [format "two channels %.2f%% of full-load total power, limit %.0f%% (estimate: SRAM power from typical views)" \
        $partial_total $partial_limit]
finish
