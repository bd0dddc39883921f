.. ---------------------------------------------------------------------------
.. r7_tile_routing.rst: tile from scan stitching to sign-off
.. ---------------------------------------------------------------------------

=================================
R7 Tile routed and signed off
=================================

``make gds-rcp_tile views-rcp_tile`` took the LAGS = 4 tile from global placement through the new stages
(scan stitching, clock tree, global route, detailed route, routed repair, fill) to its GDS and its views,
with 4 threads, in about three minutes. ``signoff run signoff/rcp_tile.toml`` gives SIGNOFF PASS, with
every check passed and none pending (run 5 of section 3). The layout picture is ``rcp_tile_routed.png`` and
the verdict lines are in ``signoff_rcp_tile.txt``.

1 Scan chains
=============

The two chains hold 874 flip-flops each and run in a loop through their half of the tile, so that both
ends lie near their pins on the south edge. Both have an even length, so ``scan_out`` carries the bit
shifted in without inversion. The order and the polarity of each flip-flop are written to
``build/rcp_tile/reports/scan_chains.txt``.

The chains cost the placed tile 9 ps of setup (+1.55 to -7.40 ps at detailed placement, ideal clocks),
because each QN now also drives a scan input. Repair after the clock tree recovered it.

2 Stages
========

The table below gives the worst slack at each stage. Setup is read at the slow corner and hold at the fast
corner, with both corners in one session, 5% derates and the constraints' uncertainties.

.. table:: Tile by stage

   ====================  ========  =======  ========  ========  =====  ======  =========
   Stage                 Setup ps  TNS ps   Hold ps   Overflow  DRC    Cells   Area um2
   ====================  ========  =======  ========  ========  =====  ======  =========
   detailed placement    -7.40     -12.72   \-        \-        \-     \-      1,698
   clock tree            +26.30    0.00     +8.01     \-        \-     \-      1,775
   global route          +23.73    0.00     +7.67     0         \-     \-      1,785
   detailed route        +31.15    0.00     +7.03     0         0      \-      1,785
   sign-off              +36.21    0.00     +6.97     \-        0      11,530  1,770
   ====================  ========  =======  ========  ========  =====  ======  =========

Hold was repaired with a margin of 6 ps beyond the 8 ps uncertainty, which the plan keeps for flat timing.
Sign-off read 6.97 ps, so the routed repair round found nothing to do (``eco_summary.txt``: not needed).

The clock tree is built of LVT buffers with clock wires estimated on M5. Sign-off measured 237 ps of
insertion at the slow corner (132 ps fast), 17.7 ps of skew, 14.9 ps of skew at the port registers and a
clock slew of 35 ps at the typical corner. The static drop is 0.19% against the tile's share of 1%.
Utilization is 54.2%.

3 Faults found on the way
=========================

- The tile's core fills its die, so the rails of the first and last rows stand half a rail outside it.
  The global router reports this (GRT-0041) and changes nothing; the message is allowed.
- The first sign-off run failed only the ``record`` check, since ``runs/signoff.csv`` had no row for the
  tile yet. The second run wrote it with ``--record``.
- The first abstract closed M1 to M5 over the whole tile, 17 nm beyond its edge, which shut the top out
  of the pins on M5 (run R8). The abstract now keeps the real shapes within 1 um of the edge, and the
  obstruction shapes that touch a pin (the pin itself and the wire leaving it) join that pin.

The tile was signed off five times on the same layout, the GDS byte for byte the same from the third run
on, once its writer left out time stamps. The runs below show how the verdict followed the bench.

.. table:: Sign-off runs of the routed tile

   ===  ==============  ============================================================================
   Run  Verdict         Misses
   ===  ==============  ============================================================================
   1    FAIL            record: no row in ``runs/signoff.csv`` yet
   2    PASS            none, with ``--record``
   3    FAIL            gatesim ``test=resets`` from random start states on the synthesized and the
                        routed netlist alike; record: new bench figures
   4    FAIL            the bench was mended meanwhile, so the two pending rows written for run 3
                        covered nothing
   5    PASS            none; the figures agree with ``runs/signoff.csv``
   ===  ==============  ============================================================================

4 Not checked here
==================

Flat timing of the tile inside the top, the scan shift simulation and the project's other measurements
were not run in this pass.
