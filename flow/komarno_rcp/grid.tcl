# ---------------------------------------------------------------------------
# grid.tcl: top level power grid
# ---------------------------------------------------------------------------

# Rails and straps of the spine and channels, and the M8 and M9 mesh
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.216 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.2 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.2 -pitch 20.0 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# The stack from M5 to M8 passes V6, whose cuts need 78 nm of pitch.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078
# V8 cuts need 114 nm of pitch.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles: via stacks from the mesh down to their M5 straps
define_pdn_grid -name tiles -macro -cells rcp_tile -voltage_domains CORE -halo 0
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch 0.078

# SRAMs: M5 straps across their M4 supply pins, then up to the mesh
define_pdn_grid -name srams -macro -cells {fakeregfile_128x64 fakeram7_256x32} -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid srams -layer M5 -width 0.216 -spacing 0.096 -pitch 2.7 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch 0.078
