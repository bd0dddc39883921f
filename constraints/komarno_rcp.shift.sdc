# ---------------------------------------------------------------------------
# komarno_rcp.shift.sdc: range processor top level, scan shift mode
# ---------------------------------------------------------------------------
# Times in ps, capacitances in fF.

# Clocks
set shift_period 5000.0
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_cfg -period $shift_period [get_ports clk_cfg]
set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -hold 8.0 [get_clocks {clk_core clk_cfg}]

# Mode
# Shift holds every clock gate open through its test enable and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Port drive and load
if {![info exists ::views_without_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]
set half_period [expr {0.5 * $shift_period}]

# Functional ports on clk_core
# Every functional port gets half the shift period. The functional budgets are shares of an 833 ps clock, and
# the register port's 5 ns would leave no time at all in a 5 ns period.
set core_inputs [get_ports {in_valid in_last in_data* pt_in_* out_ready}]
set core_outputs [get_ports {in_ready pt_out_* out_valid out_last out_data*}]
set_input_delay {*}$core_outside -max $half_period $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $half_period $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Register port on clk_cfg
set_input_delay {*}$cfg_outside -max $half_period [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$cfg_outside -max $half_period [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {cfg_ack cfg_rdata*}]

# Scan chains
# Chain 19 is the clk_cfg chain and the others are on clk_core.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
    scan_in[16] scan_in[17] scan_in[18]}]
set core_chain_outs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
    scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core_outside -max $half_period $core_chains
set_input_delay {*}$core_outside -min 0.0 $core_chains
set_output_delay {*}$core_outside -max $half_period $core_chain_outs
set_output_delay {*}$core_outside -min 0.0 $core_chain_outs
set_input_delay {*}$cfg_outside -max $half_period [get_ports {scan_in[19]}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$cfg_outside -max $half_period [get_ports {scan_out[19]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {scan_out[19]}]

# Clock domain crossings
# The register handshake, its held words and the resets keep the functional mode's bound of one core period:
# the clocks stay unrelated in shift, and each chain holds flip-flops of one clock only.
set_max_delay 833.0 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Hold has no meaning across unrelated clocks.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# The acknowledge and the held read data.
set_max_delay 833.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# Hold, as above, for the return direction.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# Resets
# In test mode the reset pins reach the reset pipeline directly; bound them as in functional mode.
set_max_delay 833.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
# The reset pins have no clock, so no hold check applies to them.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs have a typical view only, so they take twice the derate of the cells.
set sram_masters [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_masters
set_timing_derate -late -cell_delay 1.10 $sram_masters
