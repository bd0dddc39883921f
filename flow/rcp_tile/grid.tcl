# ---------------------------------------------------------------------------
# grid.tcl: correlator tile power grid
# ---------------------------------------------------------------------------

# Rails and straps
# The M5 straps are the tile's supply pins, which the top reaches with via stacks from M8.
define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $strap_width -spacing 0.096 -pitch $strap_pitch -offset $strap_offset \
    -extend_to_boundary
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
