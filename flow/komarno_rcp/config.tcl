# ---------------------------------------------------------------------------
# config.tcl: range processor top level settings by stage
# ---------------------------------------------------------------------------

set macro_lefs [list \
    $platform/lef/fakeregfile_128x64.lef \
    $platform/lef/fakeram7_256x32.lef \
    $::env(FLOW_TILE_VIEWS)/rcp_tile.lef]
set macro_libs [list \
    $platform/lib/NLDM/fakeregfile_128x64.lib \
    $platform/lib/NLDM/fakeram7_256x32.lib \
    $::env(FLOW_TILE_VIEWS)/rcp_tile_CORNER.lib]

# Floorplan, in sites of 0.054 um and rows of 0.27 um
# West to east: west end, four tile columns with a plain channel, the middle channel and a plain channel
# between them, east end. South to north: the MX tile row, the spine, the R0 tile row.
set site asap7sc7p5t
set tile_sites 1440
set tile_rows 196
set west_end_sites 150
set plain_channel_sites 150
set middle_channel_sites 300
set east_end_sites 150
set spine_rows 140
set core_sites [expr {$west_end_sites + 4 * $tile_sites + 2 * $plain_channel_sites + $middle_channel_sites + $east_end_sites}]
set core_rows [expr {2 * $tile_rows + $spine_rows}]
set core_margin {0 0 0 0}
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25.0
set macro_halo 1.08

# Macro orientations by master and index
# North tiles R0 and south tiles MX face the spine. The ingest SRAM of a north channel stands at the west end
# of its column, mirrored so that its pins face east; that of the south channel at the east end faces west.
set macro_orient {
    rcp_tile           {0 R0 1 R0 2 R0 3 R0 4 MX 5 MX 6 MX 7 MX}
    fakeregfile_128x64 {0 MY 1 MY 2 MY 3 MY 4 R0 5 R0 6 R0 7 R0}
    fakeram7_256x32    {0 R0 1 R0}
}
set plain_channel_max 12.0
# Depth of the band at each tile's pin edge whose metal the tile's abstract shows (its abstract_edge_detail)
set tile_cut_keepout 1.0

# Area budget
# The top's own logic fills part of the spine and the channels, which are sized by the tiles and SRAMs.
set scan_area_per_flop 0.073
set growth_allowance 0.16
# From global placement to routing the cell area grew by 10.3% (run R23) and 9.7% (run R27), from legal
# placement by 7.4% and 6.9%.
set placed_growth_allowance 0.12
set util_window {0.0 70.0}

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set top_supply_layer M9

# Power grid
# The spine's supply straps stop this far from the tiles' pin edges.
set tile_supply_clearance 0.1
# A stack from M5 to M8 leaves a pad on M6 as tall as the M8 strap is wide, and M6 may be at most 0.64 um
# tall across its direction: seven rows of V6 cuts at 78 nm keep the pad at about 0.55 um.
set stack_max_rows 7

# Pins
# Ingest enters on the west edge beside the spine and the output stream leaves on the east edge beside it.
# The bus enters and leaves beside the north tile row, over which it runs on M6. The register port, clocks
# and resets enter at the middle of the north edge, and scan is on the south edge.
set die_width [expr {$core_sites * 0.054}]
set die_height [expr {$core_rows * 0.27}]
set middle_x [expr {($west_end_sites + 2 * $tile_sites + $plain_channel_sites + $middle_channel_sites / 2) * 0.054}]
set pin_fixed [list \
    clk_core  [expr {$middle_x - 1.0}] $die_height M7 \
    clk_cfg   [expr {$middle_x + 1.0}] $die_height M7 \
    rst_core_n [expr {$middle_x - 2.0}] $die_height M7 \
    rst_cfg_n [expr {$middle_x + 2.0}] $die_height M7]
set spine_y0 [expr {$tile_rows * 0.27}]
set spine_y1 [expr {($tile_rows + $spine_rows) * 0.27}]
set pin_regions [list \
    left:$spine_y0-$spine_y1 {in_valid in_ready in_last in_data*} \
    left:$spine_y1-$die_height {pt_in_*} \
    right:$spine_y1-$die_height {pt_out_*} \
    right:$spine_y0-$spine_y1 {out_valid out_ready out_last out_data*} \
    top:[expr {$middle_x - 30.0}]-[expr {$middle_x + 30.0}] {cfg_*} \
    bottom:[expr {$middle_x - 8.0}]-[expr {$middle_x + 8.0}] \
        {scan_en test_mode scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]

# Each tile's chain pins lie under its column, tiles c and c + 4 in column c, on M7 over the south tile
# (the pin placer finds no slot on an edge that a macro covers), one micron apart about the column's middle.
set column_x $west_end_sites
foreach column {0 1 2 3} gap [list $plain_channel_sites $middle_channel_sites $plain_channel_sites 0] {
    set x [expr {($column_x + $tile_sites / 2) * 0.054 - 3.5}]
    foreach tile [list $column [expr {$column + 4}]] {
        foreach chain {0 1} {
            set index [expr {2 * $tile + $chain}]
            foreach port [list "scan_in\[$index\]" "scan_out\[$index\]"] {
                lappend pin_fixed $port $x 0 M7
                set x [expr {$x + 1.0}]
            }
        }
    }
    set column_x [expr {$column_x + $tile_sites + $gap}]
}
set pin_groups {}

# Release 2.0 is a drop-in for release 1.3, so every pin stands where release 1.3 put it. The table was made
# from release 1.3's final top DEF by scripts/pin_table.py; without it the rules above place the pins again.
set pin_table_file [file join [file dirname [info script]] pins_release.tcl]
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}
set pin_corner_keepout 5.0

# Scan
# The reset synchronizers keep their plain flip-flops.
set scan_enable_port scan_en
set scan_exclude {}

# Scan chains by index and clock, stitched in bands of four rows
# Chains 0 to 15 run through the tiles and are wired in the RTL. The first stage of a handshake synchronizer
# may sit inside a chain but never at its end.
set scan_chains {16 clk_core 17 clk_core 18 clk_core 19 clk_cfg}
set scan_end_exclude {*_sync.stage1*}
set scan_band 1.08

# Spare cells
# Thirteen columns by eight rows, 27.7 by 18.0 um. With an odd number of columns each channel and end lies
# inside one column, two grid rows run along the spine 9 um from its middle, and a channel gets an island
# every 18 um. An island whose grid point falls on an ingest SRAM moves beside it; the spine's cells are
# then still within about 27 um of a spare flip-flop (limit 30 um).
set spare_grid {13 8}

# Placement
set place_density 0.55
set place_pad 1

# Fill
# Each Vt has its own fillers, so that the implant of a gap matches its neighbours.
set fill_cells {}
foreach vt {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Clock tree
# As in the tile: clock wires estimated on M5 and a tree of LVT buffers. The SRAM clock pins are kept off
# the tree builder and hung on their clock gates after it.
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_slew 55
set clock_max_skew 25
set sram_clock_buffer BUFx4_ASAP7_75t_L

# SRAM clock schedule, in ps and um
# Each SRAM gate is fed from high enough in the tree that its inputs keep the hold target at the fast
# corner on placement wires, and never so high that less than the reserve of setup slack is left at its
# inputs. The reserve covers what global routing takes from setup. Tap wires within the tolerance of the
# shortest count as equal.
set sram_tap_buffer BUFx8_ASAP7_75t_L
set sram_hold_target 25.0
set sram_setup_reserve 120.0
set sram_tap_wire_tolerance 10.0

# Timing repair after the tree
set setup_margin 5.0
set hold_margin 3.0

# Global route
# Hold is repaired after the tree and on the routed layout, not on global routes. With release 1.3's pins the
# route stage's repair added 318 hold buffers, which took the top to 2,128 against its cap of 2,000 (run R32).
set route_hold_repair 0
# The spine's M6 carries the bus and the broadcast, so the lower layers keep the kit's reserve and M6 and M7
# keep less, to leave the cuts their tracks.
set route_adjustments {M2-M5 0.25 M6-M7 0.15}

# Routed repair
set eco_hold_target 2.0
# Setup is repaired to this margin when any corner's worst slack falls below it. Each port budget counts from
# the mean clock arrival of the port registers, which the flow and sign-off read from different reference
# registers, 11 ps apart at SS in run R32.
set eco_setup_target 15.0
# Slew and capacitance are repaired to 10% inside their limits.
set eco_slew_margin 10
set eco_case_ports {scan_en test_mode}

# Views
set abstract_edge_detail 1.0
