# ---------------------------------------------------------------------------
# rcp_tile.func.sdc: correlator tile, functional mode
# ---------------------------------------------------------------------------
# Times in ps, capacitances in fF.

# Clock
set core_period 833.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
# 3% of the period, 24.99 ps, taken as the specification's 25.0 ps.
set_clock_uncertainty -setup 25.0 [get_clocks clk_core]
set_clock_uncertainty -hold 8.0 [get_clocks clk_core]

# Mode
# Scan shift and the test bypasses are off in functional operation.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Port drive and load
# Every input comes from a flip-flop of the top in the channel next to the tile edge, through a repeater of
# moderate strength, and the clock from a leaf buffer of the top's tree. The timing views are written without
# these drivers (views_without_drivers), since a model would count the driver into every arc.
if {![info exists ::views_without_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
# Each output feeds one flip-flop of the top a few microns away.
set_load 2.0 [all_outputs]

# Feeder interface
# The top drives and captures each tile port from a flip-flop, so each side of the path has half the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set half_period [expr {0.5 * $core_period}]
set_input_delay {*}$outside -max $half_period [get_ports {rst_n fd_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n fd_*}]
set_output_delay {*}$outside -max $half_period [get_ports bin_*]
set_output_delay {*}$outside -min 0.0 [get_ports bin_*]

# Scan interface
set_input_delay {*}$outside -max $half_period [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max $half_period [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
