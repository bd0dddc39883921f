# ---------------------------------------------------------------------------
# config.tcl: correlator tile settings by stage
# ---------------------------------------------------------------------------

set macro_lefs {}
set macro_libs {}

# Floorplan
# 1440 sites by 196 rows, 77.76 x 52.92 um: the scan-mapped area of the first synthesis at LAGS = 6
# (2,221 um2) with the growth allowance below, at 58%, in the shape that gives the top about 2.5:1. Run
# R16 routed 198 rows at 57.5%, so two rows were taken off. At LAGS = 4 the same rule gave 67.61 x 45.36
# um, which routed at 58.2% (run R12).
set site asap7sc7p5t
set core_sites 1440
set core_rows 196
set util_final 58.0
set tap_master TAPCELL_ASAP7_75t_R
set core_margin {0 0 0 0}
set tap_distance 25.0
set macro_halo 0

# Area budget
# An SDFHx1 is 0.073 um2 larger than a DFFHQNx1. The clock tree, hold buffers and repair added 7.6% to the
# scan-mapped cell area in run R7, and the outline leaves 8% for them.
set scan_area_per_flop 0.073
set growth_allowance 0.08
# A placed tile already holds its scan flip-flops and most of its repair. From global placement to routing
# the cell area grew by 3.0% (run R23) and 2.9% (run R27), from legal placement by 2.4% and 2.2%, so the
# floorplan check projects a placed tile by 4%.
set placed_growth_allowance 0.04
set util_window {54.0 60.0}
set macro_orient {}
set plain_channel_max 0

# Routing layers
set signal_layers M2-M5
set clock_layers M4-M5

# Power grid
set rail_width 0.018
set strap_layer M5
set strap_width 0.216
set strap_pitch 10.8
set strap_offset 2.7
set top_supply_layer M5

# Pins
# Every port sits on the south edge, which faces the spine in the R0 tiles and, mirrored, in the MX tiles.
# The clock enters at the middle of that edge.
set pin_fixed [list clk_core [expr {$core_sites * 0.054 / 2}] 0 M5]
set pin_regions {
    bottom:* *
}
set pin_groups {}
set pin_hor_layers M4
set pin_ver_layers M5
set pin_corner_keepout 2.0

# Spare cells
# Seven columns by four rows of islands of 3.1 by 0.81 um over the core, 11.1 by 13.2 um apart, so that no cell
# is more than about 13 um from a spare flip-flop (limit 15 um).
set spare_grid {7 4}

# Placement
# With a site of padding on each side, the cells take 65% of the free area at global placement.
set place_density 0.70
set place_pad 1

# Scan
set scan_enable_port scan_en
set scan_exclude {}

# Scan chains by index and clock, stitched in bands of four rows
set scan_chains {0 clk_core 1 clk_core}
set scan_end_exclude {}
set scan_band 1.08

# Clock tree
# Clock wires are estimated on M5, whose resistance is far below the platform's figure for clock nets. The
# tree is built of LVT buffers, and its skew is held below the port registers' limit with room to spare.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_slew 55
set clock_max_skew 25

# Timing repair after the tree
# Hold inside a block reads 4 to 6 ps worse in flat timing than alone, so the tile keeps 6 ps in hand.
set setup_margin 5.0
set hold_margin 6.0

# Global route
# Hold is repaired here as well as after the tree.
set route_hold_repair 1
# A quarter of every layer is kept back for the detailed router, as in the kit's own settings.
set route_adjustments {M2-M5 0.25}

# Routed repair
# The repair round runs when any corner's hold slack on extracted wires falls below this target.
set eco_hold_target 4.0
# Setup is repaired to this margin when any corner's worst slack falls below it.
set eco_setup_target 5.0
# Slew and capacitance are repaired to 10% inside their limits.
set eco_slew_margin 10
set eco_case_ports {}

# Fill
# Each Vt has its own fillers, so that the implant of a gap matches its neighbours.
set fill_cells {}
foreach vt {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Views
# The abstract keeps the real shapes within a micron of the edge, so that the top reaches the pins on M5
# from the spine rather than crowding vias onto M6 over the pin edge, and closes the rest of M1 to M5.
set abstract_edge_detail 1.0
