# ---------------------------------------------------------------------------
# rcp_tile.shift.sdc: correlator tile, scan shift mode
# ---------------------------------------------------------------------------
# Times in ps, capacitances in fF.

# Clock
set shift_period 5000.0
create_clock -name clk_core -period $shift_period [get_ports clk_core]
set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks clk_core]
set_clock_uncertainty -hold 8.0 [get_clocks clk_core]

# Mode
# Shift holds every clock gate open through its test enable and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Port drive and load
# As in functional mode: repeaters of the top drive every input, and each output feeds one of its flip-flops.
if {![info exists ::views_without_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 2.0 [all_outputs]

# Feeder and scan interfaces
# Every port gets half the shift period. The functional budgets scale with an 833 ps clock and have no meaning
# at 5 ns, so the tester's half-period convention is used for all of them.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set half_period [expr {0.5 * $shift_period}]
set_input_delay {*}$outside -max $half_period [get_ports {rst_n fd_* scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n fd_* scan_in*}]
set_output_delay {*}$outside -max $half_period [get_ports {bin_* scan_out*}]
set_output_delay {*}$outside -min 0.0 [get_ports {bin_* scan_out*}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
