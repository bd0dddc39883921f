.. ---------------------------------------------------------------------------
.. r8_top_routing.rst: top from scan stitching to its first sign-off
.. ---------------------------------------------------------------------------

=====================================
R8 Top routed and first sign-off
=====================================

The top was placed again on the routed tile's views (R7) and taken through scan stitching, the clock tree,
global route, detailed route, routed repair and fill to its GDS with 8 threads. Four runs were needed
before the layout routed clean. The last one took under four minutes from synthesis to GDS. Its picture is
``komarno_rcp_routed.png`` and the sign-off verdicts are in ``signoff_komarno_rcp.txt``. The tree is the
tree builder's, not the scripted trunk of the plan (section 5).

1 Faults and fixes
==================

The list below gives each fault in the order in which it stopped a run, and its fix.

- **Pins under the tiles.** The pin placer found no slot for the tiles' chain pins on the south edge,
  which the south tiles cover (PPL-0076). They now stand at fixed places on M7, one micron apart, under
  the middle of their column.
- **SRAM clock pins not taken off the tree.** The clock script found no SRAM, because the constraints set a
  variable of the same name (``sram_masters``) to library cells. The setting is now
  ``sram_clock_masters``, and 18 clock pins are taken off and put back.
- **Block pins off the tracks.** With ``place_macro -exact`` the tiles sat 12 nm off the M5 tracks and the
  SRAMs 12 nm off the M4 tracks, and 1,846 macro pins had no access point (DRT-0073). Without ``-exact``
  the placer moves each macro onto the tracks, and the tiles keep their rows.
- **Tile pins shut in.** The first abstract closed M1 to M5 over the whole tile and 17 nm beyond it, so the
  top could reach the tile pins only by vias from M6. Detailed route then ended with 1,551 violations, of
  which 1,514 lay on M6 and V6 at y = 46.9 and 84.8 um, the two pin edges. With the real shapes kept within
  1 um of the edge (``-edge_detail``), the next route took 23 s and left 2 violations.
- **Supply straps against a tile pin.** The 2 violations were the end of a spine M5 strap 20 nm from
  ``u_tile4/fd_sin[11]``. The grid script now pulls every supply strap and its vias back 0.1 um from the
  tiles' edges (18 straps, 4 vias), and the route is clean.
- **Slew at the SRAM clock gates.** The routed repair reported 18 slew misses, up to 440 ps against
  320 ps, at the gates that drive the SRAM clocks from among their enable logic. Each gate now stands
  beside its SRAM's clock pin and drives it through a BUFx4 there.

2 Stages of the last run
========================

Setup is read at the slow corner and hold at the fast corner, both corners in one session.

.. table:: Top by stage

   ====================  ========  ==========  =======  ================  =====  =========
   Stage                 Setup ps  TNS ps      Hold ps  Overflow          DRC    Area um2
   ====================  ========  ==========  =======  ================  =====  =========
   detailed placement    +20.69    0.00        \-       \-                \-     33,469
   clock tree            +13.11    0.00        +6.99    \-                \-     34,170
   global route          -55.64    -1,121.69   +4.35    0 (256 on 249     \-     34,889
                                                        edges of reserve)
   detailed route        -9.37     -28.40      +6.57    \-                0      \-
   routed repair, final  -9.81     -17.68      +10.01   \-                0      34,925
   ====================  ========  ==========  =======  ================  =====  =========

Area includes the macros (about 29,300 um2). Global route ended with no edge over its real capacity; 249
edges used part of the 25% (M2 to M5) and 15% (M6, M7) kept back for the detailed router. Setup read
about 45 ps worse on global routes than after detailed route. The tree builder added 1,178 buffers; hold
repair added about 3,300 buffers after the tree and about 4,600 at global route, most of them at the SRAM
inputs, whose typical-only views ask for hold at every corner.

3 Sign-off
==========

``signoff run signoff/komarno_rcp.toml`` on this layout failed the checks below.

.. table:: Top sign-off misses

   ============  ==============================================  =========================================
   Check         Figure                                          Cause
   ============  ==============================================  =========================================
   slack         setup func SS -4.3 ps, 1 endpoint:              gate clocked about 160 ps ahead of its
                 ``out_ready`` to ``u_collector.u_skid_gate``     registers, 65 ps gate setup, 68 um of wire
   electrical    slew 297.8 ps at ``u_tile5/scan_en``, limit      sign-off's extraction reads the slew
                 285.6 ps (func and shift, SS)                    above the flow's, which saw none
   ir            12.2% VDD, 11.0% VSS at ``u_ingest_ram2``        fed only at the grid's 14 M8 edge pins;
                                                                  the plan's M9 bump sites are not given
   crossings     3 of 5 items                                    configuration and RTL, not layout
   gatesim       0 of 24 items                                   bench and netlist from random start
                                                                  states; the synthesized netlist fails too
   ============  ==============================================  =========================================

The fixes that followed, and the second and third sign-offs, are in run R9.

4 Not checked here
==================

The scripted clock trunk, the port-register latencies for the integration notes, flat timing with the
tiles, the scan shift simulation and the project's other measurements were not run in this pass. The
figures rest on the SRAMs' typical-only views and are estimates.
