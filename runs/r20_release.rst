.. ---------------------------------------------------------------------------
.. r20_release.rst: release 1.0, clean build, hand-off and DRC draws
.. ---------------------------------------------------------------------------

==================
R20 Release 1.0
==================

Release 1.0 is built from commit a7854ce. That commit holds the frozen RTL of commit 5270422, the layout
scripts of run R18, the locked limits with the die-area goals, the testbench additions of run R19 and the
power and hand-off scripts. ``make signoff`` ran on a fresh clone of it with an empty build folder
(``build`` linked to an empty cache folder) and rebuilt both levels from the RTL. Its DEF and GDS files
equal those of run R18 byte for byte (SHA-256), so the release layout is the layout of R18.

1 Clean build and sign-off
==========================

``make signoff`` gave ``SIGNOFF PASS`` at both levels, then ran the project's own measurements and the
floorplan check, which passed, and ended with status 0 after 31 min 12 s of wall time on 15 cores.
``signoff run --release`` then ran at both levels on the same build and passed,
in 21 min 34 s for both levels. The release run judges the main testbench alone, without the bound checks
that run as an extra bench (run R19), so its tile control mutants are caught at 16 of 20 (80%, bar 70%)
against 19 of 20 in the run of ``make signoff``. The lock check is not applicable in a clone outside the
project's home, because the locked files are not beside it. The lock check of the working checkout passed
on the same commit, and CI runs it.

.. code-block:: text

   make signoff
   SIGNOFF PASS rcp_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS komarno_rcp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   signoff run --release
   SIGNOFF PASS rcp_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS komarno_rcp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The figures of each level are listed below in the form of the run table. Setup is at SS and hold at FF,
each corner in a session of its own on sign-off's extraction. Overflow is the global router's, and DRC is
the count of judged markers of sign-off's deck on the windows that it drew. Cells and area are the placed
standard cells without taps, fill or macros.

.. table:: Release build of commit a7854ce

   ===========  ========  =======  =======  ========  =====  ======  ========  ===============  ==========
   Level        WNS ps    TNS ps   Hold ps  Overflow  DRC    Cells   Area um2  Die area um2     Synthesis
   ===========  ========  =======  =======  ========  =====  ======  ========  ===============  ==========
   rcp_tile     +23.07    0.00     +8.35    0         0      15,210  2,372.5   4,115.1 (4,120)  13,519
   komarno_rcp  +29.19    0.00     +7.95    0         0      34,775  5,468.8   51,658.7         16,633
                                                                               (51,700)
   ===========  ========  =======  =======  ========  =====  ======  ========  ===============  ==========

The die-area goals of the limits, shown in brackets, are met. Other sign-off figures of the release build
are IR drop of 0.29% (VDD) and 0.39% (VSS) in the tile and 1.26% and 1.15% at the top, clock slew at TT
of 39.1 ps in the tile and 30.5 ps at the top, and port register skew of 15.3 ps at SS at the top against
a limit of 47.2 ps. Mutants were caught at 30 of 30 and 19 of 20 in the tile and 30 of 30 and 20 of 20
at the top, and the RTL coverage is 100% of lines and branches in the tile and 100% of lines and 99.7%
of branches at the top. Timing, power and IR drop of the top rest on the SRAMs' typical-only views and
are estimates. The verdict lines of the release runs are in ``runs/signoff_rcp_tile.txt`` and
``runs/signoff_komarno_rcp.txt``.

The project's own measurements of the same build gave the figures below.

.. table:: Own measurements of the release build

   ==============================  =============================================================
   Measurement                     Result
   ==============================  =============================================================
   Tile utilization                57.94% of the core less taps (band 56% to 60%)
   SLVT share                      14.64% tile, 4.90% top (limit 32%)
   Flops behind clock gates        26,614 of 26,681, 99.75% (limit 90%)
   Flat timing, SS                 setup +18.97 ps, hold +22.61 ps
   Flat timing, FF                 setup +200.28 ps, hold +7.96 ps
   Port register skew, clk_core    16.4 ps SS, 15.9 ps TT, 15.4 ps FF over 842 registers
   Idle power / full load          2.54% of standard-cell power (limit 15%)
   Two channels / full load        27.71% of standard-cell power, 28.49% of total (estimate)
   Scan                            2,368 and 26,677 scan flops chained, every chain shifts
   Four-state run                  BENCH PASS
   ==============================  =============================================================

2 Power reports
===============

``make power-excerpts`` wrote ``runs/power_full.txt``, ``runs/power_partial.txt`` and
``runs/power_idle.txt`` from the release build's routed netlists at TT, 0.70 V and 25 C, with the
workload's activity over each load's window. Each gives the groups of the whole top (the eight tiles
included) and of tile u_tile0. The pass-through stages, 5,690 cells of u_passthrough and its repeaters,
stand in a row of their own and are left out of both sides of every ratio. The SRAM rows rest on the
typical-only views and are estimates.

.. table:: Power of the release build, mW

   ======================  =========  ============  ======  =====================================
   Group                   Full load  Two channels  Idle    Note
   ======================  =========  ============  ======  =====================================
   Sequential              32.50      8.43          0.18
   Combinational           44.03      12.09         0.84
   Clock network           12.17      4.06          1.24
   Standard cells          88.69      24.57         2.25    ratios: 27.71% and 2.54%
   SRAMs by access rate    18.32      5.92          0.00    estimate
   Cells and SRAMs         107.02     30.49         2.25    estimate, two channels 28.49%
   Tile u_tile0            10.27      10.28         0.08    no SRAMs in the tile
   Pass-through stages     4.17       4.20          4.16    left out of the ratios
   ======================  =========  ============  ======  =====================================

The figures before commit 7beaba1 (runs R12 to R18) counted the pass-through stages' 512 data flip-flops
as block cells, because the database escapes the brackets in their names and the timer does not. With
them left out, idle fell from 3.18% to 2.54% and two channels from 28.19% to 27.71% on the same layout.
Sign-off's power check gives 90.21 mW for the top on another basis, the whole bench run with each tile
counted at its own run's 4.23 mW and the SRAMs from their Liberty views.

3 Hand-off
==========

``make handoff`` on the release build wrote both levels' views to ``build/handoff/``, and ``make
handoff-check`` read them back from a scratch copy with the kit alone and passed
(integration notes, section 8). The files, with sizes from ``build/handoff/files.txt``, are listed below.

.. table:: Hand-off files of release 1.0

   ================================  ===========  ================================  ===========
   komarno_rcp/                      Bytes        rcp_tile/                         Bytes
   ================================  ===========  ================================  ===========
   komarno_rcp.gds                   85,454,984   rcp_tile.gds                      22,227,534
   komarno_rcp.spef                  49,005,692   rcp_tile.spef                     16,005,496
   komarno_rcp.v                     4,063,043    rcp_tile.v                        1,897,587
   komarno_rcp.lef                   2,662,518    rcp_tile.lef                      853,652
   komarno_rcp_slow.lib              2,270,955    rcp_tile_slow.lib                 478,918
   komarno_rcp_typical.lib           2,231,814    rcp_tile_typical.lib              466,905
   komarno_rcp_fast.lib              2,280,655    rcp_tile_fast.lib                 460,253
   komarno_rcp.func.sdc              413,822      rcp_tile.func.sdc                 82,831
   komarno_rcp.shift.sdc             414,575      rcp_tile.shift.sdc                83,004
   ================================  ===========  ================================  ===========

The read-back against the release build's sign-off is listed below (ps, read-back less sign-off).

.. code-block:: text

   level        mode   corner     setup  sign-off    diff      hold  sign-off    diff
   rcp_tile     func   slow      18.97     23.07   -4.09     27.06     26.56   +0.50
   rcp_tile     func   fast     225.41    226.48   -1.07      8.37      8.35   +0.02
   rcp_tile     shift  slow    1951.14   1951.92   -0.79     27.06     26.56   +0.50
   rcp_tile     shift  fast    2132.20   2133.27   -1.07      8.37      8.35   +0.02
   komarno_rcp  func   slow      28.94     29.19   -0.25     22.61     24.28   -1.67
   komarno_rcp  func   fast     193.09    189.62   +3.47      7.96      7.95   +0.01
   komarno_rcp  shift  slow     696.87    700.44   -3.57     22.61     24.28   -1.67
   komarno_rcp  shift  fast     827.37    828.17   -0.81      7.96      7.95   +0.01
   hand-off read back: every check passed

The read-back timed each level's netlist, SPEF and SDC at the slow and fast corners in both modes, the top
with the tile's models, and stayed within 4.1 ps of sign-off's slacks, a difference that comes from the hand-off SPEF, the
flow's own extraction, and from the SDC's one reference register a clock (integration notes, section
8.2). The GDS SHA-256 of both levels equal those of the build's final GDS. The tile's models differed
from the routed tile at its ports by 0.58, 0.42 and 0.29 ps at most at the slow, typical and fast
corners (1.25, 1.05 and 0.91 ps with the port drivers), and each model's clock-to-output is later than
the layout's. Flat timing of the top with its routed tiles reads +18.97 ps setup at SS, on a path inside
the tiles that the models do not hold, against +29.19 ps at sign-off with the models, whose worst path is
the top's own from out_ready. Hold at FF is +7.96 ps both ways, on the top's own path from cfg_wdata[0].
The typical corner was not read back. Both GDS files open in KLayout with one top cell, the top's
with 8 rcp_tile and 10 SRAM instances.

4 DRC windows
=============

Sign-off's DRC checks a drawn subset of windows of 10 um, 36 of the tile's 48 and 108 of the top's 540 in
each draw, and ``--seed`` draws others. Further draws ran with ``--only drc --seed N``, each with its own
output folder, on the layout of R18, which equals the release layout. Every draw passed with no judged
marker. ``scripts/drc_windows.py`` placed each window that a draw checked on the die's grid.

.. table:: DRC draws on the release layout

   ===========  ====================================  ===================  =========
   Level        Seeds                                 Windows covered      Result
   ===========  ====================================  ===================  =========
   rcp_tile     default, 2, 3, 4, 5, 6                48 of 48             pass
   komarno_rcp  default, 2 to 23, 100 to 106          371 of 540           pass
   ===========  ====================================  ===================  =========

The top's 30 draws are the default draw and seeds 2 and 3 of run R18, and seeds 4 to 23 and 100 to 106 of
this run, each of about ten minutes. The draw is not uniform. Of the 180 windows of the spine rows (rows 5
to 9, the top's own logic and ring SRAMs) 178 were drawn, while the 360 windows over the tiles (rows 0 to
4 and 10 to 14) were drawn at about one draw in forty each, and 193 of them were reached. Drawing every
window at that rate would take about 260 draws, so the top is not covered in full, and 169 windows were
never checked by the deck: 167 over the tiles and the spine windows (33, 6) and (33, 8). Those over the
tiles hold the tiles' own layout, which the tile's draws covered in full, and the top's supply mesh and
pass-through wires above the tiles. No draw found a judged marker. The map of the top after the last draw
is shown below (x drawn, . not drawn, north row first, column 0 at the west edge).

.. code-block:: text

   14 xx....xxxx.xxxx..xxxxx.x.xxx....x..x
   13 xx.x..x.xxxxxxx..x.x..x...xx..xx.x.x
   12 x..xxxx.xx.x.xx..xxx.xxx.xxx.xxx..xx
   11 xxx.....xx.xxxxxxxx.......xx..x..xxx
   10 x.xxx.x.xxx.xxx.xxx..xxx..xxxx..xxxx
    9 xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
    8 xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx.xx
    7 xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
    6 xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx.xx
    5 xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
    4 xxx.....xxx.x...xxxxxxx...xx.....xx.
    3 x..x.x..xxxxxxx.xxx.......xxx.xxxx..
    2 x..xx...xx.....x.xxx....x.xx.xx..x..
    1 xxx.x..x.xx..x...x.xx.x....x.......x
    0 .xx....x.x..x...x..xx.x.xx..xx..xxxx

5 Not run
=========

- The typical corner of the hand-off views was not read back (section 3).
- 169 of the top's 540 windows were not drawn by the DRC deck (section 4).
- The 288-run sweep of seeds and periods of the testbench was not repeated after run R19.
- No rule 2 wait with every channel disabled occurs in the bench, so the in_ready check has not judged
  one (verification document, section 10.1).
