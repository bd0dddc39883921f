.. ---------------------------------------------------------------------------
.. r17_lags6_signoff.rst: six-lag tile at 58%, cut keep-out and sign-off
.. ---------------------------------------------------------------------------

===========================================
R17 and R18 Six-lag layouts and sign-off
===========================================

Run R17 took two rows off the tile of run R16 and added the SRAM clock schedule of run R15 to the top.
Its tile passed every sign-off check but the gate-level runs and the figures file, and its top failed
DRC at the tiles' pin edges. Run R18 keeps the top's via cuts out of those edges and is signed off at
both levels. Figures of the top that touch an SRAM rest on the SRAMs' typical-only views and are
estimates.

1 Tile at 196 rows
==================

The tile is 1,440 sites by 196 rows, 77.76 x 52.92 um (4,115.1 um2), against 198 rows in R16, whose
routed cells filled 57.49% of the core less taps. The own measurement of R18's tile reads 57.94%. The
tile's layout is the same in R17 and R18.

Its first sign-off in R17 failed the gate-level ``resets`` run at seed 2, where a register write with
the fields that the testbench's master drives after its own reset was carried out. The bench drove its
inputs at the clock edge, and the port's field registers behind a clock gate took the new values in
simulation. With every bench input driven 20% of the period after the edge, all 288 runs of the seed
and period sweep pass, the RTL unchanged (doc/verification.rst, section 10.2). A ring access check placed
in the SRAM wrapper at first fired in every gate-level run from an all-ones power-up, before any reset,
and now stands in the top's RTL, where it starts with the first core reset.

2 Top: via cuts at the tile edges
=================================

R17's top failed one DRC rule in the sign-off's windows::

    FAIL  drc          3 of 4 items passed, 875 s
            fail rule/V4.S.1-2-3: 113 of 'Min. spacing between V4 : 33nm' at (100.43, 90.95) ...

All 113 markers lay within 0.3 um of a tile's pin edge, at y = 52.9 and 90.7 um, along every tile
column. The tile's abstract keeps its real metal within a micron of that edge so that the top can reach
the pins from the spine, but it carries none of the tile's via cuts. The top's router reached into the
band on M4 and dropped V4 cuts 24 nm from the tile's own, for example at (100.416, 90.96) above a tile
V4 at (100.416, 90.912). The floorplan script now puts obstructions on V1 to V4 over a one-micron band
at each tile's pin edge, found from the tile's pins (``flow/komarno_rcp/macros.tcl``), so the top
reaches the M5 pins on M5. Placement, the tree and global route are unchanged, and the detailed route
closed with no violation.

The earlier sign-offs ran the deck on 108 of the top's 540 windows. R12's and R16's tops passed DRC on
the windows drawn for them, and whether their other windows held the same fault was not checked.

3 Results
=========

The table below gives the sign-off figures of R18 and the project's own measurements on the same
layout. The SRAM figures are estimates.

.. table:: Run R18

   ========================================  ==========================  ==========================
   Figure                                    rcp_tile                    komarno_rcp
   ========================================  ==========================  ==========================
   Sign-off                                  PASS, 26 checks             PASS, 29 checks
   Setup at SS, hold at FF                   +23.07 ps, +8.35 ps         +29.19 ps, +7.95 ps
   Static IR drop, VDD and VSS               0.29%, 0.39%                1.26%, 1.15%
   Clock slew at TT                          39.1 ps                     30.5 ps
   Port-register skew at SS                  10.0 ps                     15.3 ps
   Cells, placed                             15,210                      34,775
   Cell area                                 2,372.5 um2                 5,468.8 um2
   Utilization (own)                         57.94%                      \-
   Flat timing (own), SS setup, FF hold      \-                          +18.97 ps, +7.96 ps
   SLVT share (own)                          14.64%                      4.90%
   ========================================  ==========================  ==========================

The other own measurements passed on R18: 99.75% of the flops behind clock gates, idle 3.18% and two
channels 28.19% of full load in standard cells and 28.88% in total (estimate), full load 89.28 mW in
standard cells and 107.61 mW in total (estimate), port-register skew 16.4 ps over 842 clk_core
registers (mean latency 377.0 ps at SS, 278.1 ps at TT, 223.3 ps at FF), scan shift through all 20
chains and the four-state run.

4 Not run or left open
======================

- The DRC deck runs on a draw of windows, not on the whole die: 108 of the top's 540 and 36 of the tile's
  48. Two more draws of the top (``--seed 2`` and ``--seed 3``) and one of the tile (``--seed 2``) on the
  layout of R18 passed as well, each in its own output folder. The windows that no draw reached were not
  checked.
- ``make signoff`` on a fresh checkout of commit 9c51d2c with an empty build folder rebuilt both levels to
  the same DEFs as R18 and gave ``SIGNOFF PASS`` at both levels, with the own measurements and the
  floorplan check passing, in 26 minutes.
- Eleven pass-through bus nets have an unrepeated segment of up to 101.1 um, against the 93.96 um that
  the block specification, section 6.4, plans; they meet timing (doc/spec.rst, section 6.4).
