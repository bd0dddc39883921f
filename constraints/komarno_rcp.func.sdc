# ---------------------------------------------------------------------------
# komarno_rcp.func.sdc: range processor top level, functional mode
# ---------------------------------------------------------------------------
# Times in ps, capacitances in fF.

# Clocks
set core_period 833.0
set cfg_period 10000.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
# 3% of the period, 24.99 ps, taken as the specification's 25.0 ps.
set_clock_uncertainty -setup 25.0 [get_clocks clk_core]
set_clock_uncertainty -setup [expr {0.03 * $cfg_period}] [get_clocks clk_cfg]
set_clock_uncertainty -hold 8.0 [get_clocks {clk_core clk_cfg}]

# Mode
# Scan shift and the reset synchronizer bypass are off in functional operation.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Port drive and load
# The neighbours drive each input, the clocks included, through a repeater of moderate strength, and each
# output sees a short wire into one register of the neighbour. The timing views are written without these
# drivers (views_without_drivers), since a model would count the driver into every arc.
if {![info exists ::views_without_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]

# Ingest stream, west
set_input_delay {*}$core_outside -max 380.0 [get_ports {in_valid in_last in_data*}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {in_valid in_last in_data*}]
set_output_delay {*}$core_outside -max 380.0 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports in_ready]

# Pass-through bus, west to east
set_input_delay {*}$core_outside -max 420.0 [get_ports pt_in_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports pt_in_*]
set_output_delay {*}$core_outside -max 420.0 [get_ports pt_out_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports pt_out_*]

# Output stream, east
set_input_delay {*}$core_outside -max 510.0 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports out_ready]
set_output_delay {*}$core_outside -max 510.0 [get_ports {out_valid out_last out_data*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {out_valid out_last out_data*}]

# Register port, north
set_input_delay {*}$cfg_outside -max 5000.0 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$cfg_outside -max 5000.0 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {cfg_ack cfg_rdata*}]

# Scan chains, south
# Chain 19 is the clk_cfg chain and the others are on clk_core. They carry no functional data, and half the
# period keeps their ends constrained in this mode.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
    scan_in[16] scan_in[17] scan_in[18]}]
set core_chain_outs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
    scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_chains
set_input_delay {*}$core_outside -min 0.0 $core_chains
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_chain_outs
set_output_delay {*}$core_outside -min 0.0 $core_chain_outs
set_input_delay {*}$cfg_outside -max [expr {0.5 * $cfg_period}] [get_ports {scan_in[19]}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$cfg_outside -max [expr {0.5 * $cfg_period}] [get_ports {scan_out[19]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {scan_out[19]}]

# Clock domain crossings
# The register port hands its request, held write data and address to clk_core through a two-stage
# synchronizer, and the acknowledge and held read data come back the same way. The held words are stable
# while the synchronized request or acknowledge is in flight, so only the skew between bits matters: bound
# every path between the clocks to one core period, ignoring the tree latency.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Hold has no meaning across unrelated clocks; the synchronizers tolerate any arrival.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# The acknowledge and the held read data, which is stable while the acknowledge is synchronized.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# Hold, as above, for the return direction.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# Resets
# Both resets assert asynchronously at their synchronizers, which release them on the local clock. Bound the
# assertion path to one core period so that the reset reaches every synchronizer within a cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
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
