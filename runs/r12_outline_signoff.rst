.. ---------------------------------------------------------------------------
.. r12_outline_signoff.rst: tile at 58%, free bus stages, both levels signed off
.. ---------------------------------------------------------------------------

=============================================
R12 Tile at 58% and both levels signed off
=============================================

Run R10 left the top with a setup miss, port-register skew and clock slew at the west bus stage, and the
tile at 54% utilization. This run shrank the tile, rebuilt both levels to GDS with 4 threads for the tile
and 8 for the top, and signed both off. The layout was built from the commit that follows
``runs/r11_rtl_freeze.rst`` with the changes below; the RTL is unchanged.

1 Causes and fixes
==================

The list below gives each fault with its cause and fix, in the order in which they were found.

- **West bus stage.** In R10 the 256 flip-flops of the west stage were fenced in the west end for global
  placement. The legalizer keeps every cell outside a fence's group out of the fence, so each port
  buffer, hold buffer and repair buffer of those flip-flops, and the buffers of their gated clock, were
  pushed into the spine at x = 18 to 33 um. Each input net then ran from its pin at the north row down to
  the spine and back, some 90 um with 7 to 16 buffers, which gave the -42.3 ps path, and the gate's clock
  net ran 25 um to its first buffer, which gave the 74.4 ps skew and 64.9 ps slew. The fences are now
  removed once global placement has placed the flip-flops.
- **Tile utilization.** The tile's outline kept 16% for growth and the layout added 7.6%, so the routed
  tile stood at 54.0%. The outline is now 1,252 sites by 168 rows (67.61 x 45.36 um) with 8% kept, and
  the placement density goes from 0.62 to 0.70 because padded cells fill 65% of the free area. The top
  follows at 319.03 x 128.52 um, and the bump sites of its sign-off configuration were written again for
  the new die by ``scripts/bump_sites.py``.
- **Ring SRAM pins.** On the new outline detailed route of the top ended with 1,223 violations, 700 of
  them M4 spacing against three ring SRAMs (u_ingest_ram3, 5 and 6). At each of the three the nearest M5
  track outside the pin edge lay 40 to 42 nm away, against 4 to 30 nm at the five SRAMs that routed
  cleanly. Each ring SRAM is now moved toward its logic by whole sites until that track is 4 to 12 nm
  away, and detailed route ends with no violation.
- **Views of the top.** The top's constraints now leave out the port drivers when views are written, as
  the tile's do. The rebuild that followed gave the same final slacks to the picosecond.

2 Figures
=========

The table below gives the top by stage. Setup is read at the slow corner and hold at the fast corner, both
corners in one session, except for the sign-off row.

.. table:: Top by stage, run R12

   ====================  ========  ==========  =======  =====================  =====  =========
   Stage                 Setup ps  TNS ps      Hold ps  Overflow               DRC    Area um2
   ====================  ========  ==========  =======  =====================  =====  =========
   detailed placement    +26.24    0.00        +6.68    \-                     \-     31,673
   clock tree            +23.48    0.00        +6.93    \-                     \-     32,326
   global route          -0.95     -4.02       +2.02    0 (1,466 edges in      \-     32,741
                                                        the reserve)
   detailed route        \-        \-          \-       \-                     0      \-
   routed repair, final  +30.63    0.00        +6.88    \-                     0      32,784
   sign-off              +29.17    0.00        +6.49    \-                     0      5,124
   ====================  ========  ==========  =======  =====================  =====  =========

Flow areas include the macros; the sign-off area is that of the standard cells alone.

The table below compares both levels with their last sign-off before this run.

.. table:: Sign-off before and after

   =====================================  ==================  ==================
   Figure                                 Before              R12
   =====================================  ==================  ==================
   rcp_tile setup, SS                     +36.2 ps (R7)       +22.3 ps
   rcp_tile hold, FF                      +7.0 ps (R7)        +9.0 ps
   rcp_tile outline                       70.09 x 46.98 um    67.61 x 45.36 um
   rcp_tile utilization (measure-util)    54.0%               58.2%
   komarno_rcp setup, SS                  -42.3 ps (R10)      +29.2 ps
   komarno_rcp hold, FF                   +7.6 ps (R10)       +6.5 ps
   komarno_rcp port-register skew, SS     74.4 ps             under 47.2 ps
   komarno_rcp clock slew, TT             64.9 ps             under 60 ps
   komarno_rcp outline                    328.97 x 131.76 um  319.03 x 128.52 um
   Verdicts                               tile PASS, top      SIGNOFF PASS at
                                          FAIL                both levels
   =====================================  ==================  ==================

The first sign-off of the top in this run failed only on the five pending rows of R10 that no longer
failed and on the tile's recorded figures, which the new outline had changed. The tile was signed off
again with ``--record``, the rows were removed, and the second whole sign-off of the top passed. The
verdicts are in ``signoff_rcp_tile.txt`` and ``signoff_komarno_rcp.txt``. Timing, power and IR drop at the
top rest on the SRAMs' typical-only views and are estimates.

3 Not run here
==============

The project's own measurements were run after the sign-offs; their figures are in the README. The clock
trunk of the plan was tried separately (run R13).

4 Clean rebuild
===============

``make signoff`` was then run on a fresh checkout of commit 6a66d3b with an empty build folder. Synthesis
gave the same top netlist and layout gave the same tile DEF as the runs above, both levels gave
``SIGNOFF PASS`` with their recorded figures compared, and the own measurements and the floorplan check of
both placed levels passed. The whole target took 21 minutes.
