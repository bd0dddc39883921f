.. ---------------------------------------------------------------------------
.. r24_release_1_1.rst: release 1.1, clean build, release runs, hand-off and DRC draws
.. ---------------------------------------------------------------------------

==================
R24 Release 1.1
==================

Release 1.1 is built from commit f9e4975. That commit holds the RTL, testbench, constraints and limits of
release 1.0, the flow changes of run R23 (commits a6abddd and 3fd209a), the measurements of commit 3daea65
and the sign-off record renewed from R23 (commit 03962d6). ``make signoff`` ran on a fresh clone of it,
placed beside the locked limits and testbench so that the lock check runs, with an empty build folder
(``build`` linked to an empty cache folder), and rebuilt both levels from the RTL. Its DEF and GDS files
equal those of run R23 byte for byte (SHA-256 of the GDS: tile afe59d574808aea7..., top
e99f84f79e97ed1a...), so the release layout is the layout of R23. Every figure of the top that touches an
SRAM rests on the SRAMs' typical-only views and is an estimate.

1 Clean build and sign-off
==========================

``make signoff`` gave ``SIGNOFF PASS`` at both levels, then ran the project's own measurements and the
floorplan check, which passed, and ended with status 0 after 33 min 49 s of wall time on 15 cores; the
tile's further DRC draws (section 5) ran beside its last 26 minutes. The clone stood beside the locked
files, so the lock check ran and passed at both levels, and the record check held the figures within 2%
of ``runs/signoff.csv`` (renewed in run R23). ``signoff run --release`` then ran at both levels on the
same build, each with its own output folder, and passed, in 32 min 54 s for both levels (the top's
DRC draws of section 5 ran beside it). The release run judges the main testbench alone, so its tile
control mutants are caught at 16 of 20 (80%, bar 70%) as in release 1.0's (run R20), against 19 of 20
in the run of ``make signoff``; the top's at 20 of 20.

.. code-block:: text

   make signoff
   SIGNOFF PASS rcp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS komarno_rcp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff run --release
   SIGNOFF PASS rcp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS komarno_rcp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures of each level are listed below in the form of the run table. Setup is at SS and hold at FF,
each corner in a session of its own on sign-off's extraction. Overflow is the global router's, and DRC is
the count of judged markers of sign-off's deck on the windows that it drew. Cells and area are the placed
standard cells without taps, fill or macros.

.. table:: Release 1.1 figures

   ===========  ========  =======  =======  ========  =====  ======  ========
   Level        WNS ps    TNS ps   Hold ps  Overflow  DRC    Cells   Area um2
   ===========  ========  =======  =======  ========  =====  ======  ========
   rcp_tile     +33.14    0.00     +8.48    0         0      14,745  2,339.6
   komarno_rcp  +23.96    0.00     +3.21    0         0      22,695  4,277.8
   ===========  ========  =======  =======  ========  =====  ======  ========

The sign-off excerpts are ``runs/signoff_rcp_tile.txt`` and ``runs/signoff_komarno_rcp.txt``.

2 Repair cells, release 1.0 and release 1.1
============================================

Counted by ``make measure`` (``scripts/measure/repair_cells.tcl``) on the routed databases of the two
release builds. Placed cells are a level's own standard cells without taps, fill and macros; the hold
buffers are split by the pin that each chain ends at.

.. table:: Repair cells of the routed levels

   ==================================  =================  =================
   Figure                              Release 1.0 (R20)  Release 1.1 (R24)
   ==================================  =================  =================
   Tile placed cells                   15,210             14,745
   Tile hold buffers                   642                134
   Tile hold buffers at scan inputs    309                2
   Tile hold buffers at data inputs    308                132
   Tile rebuffer cells                 806                818
   Top placed cells                    34,775             22,695
   Top hold buffers                    5,569              1,024
   Top hold buffers at scan inputs     2,802              23
   Top hold buffers at data inputs     2,414              964
   Top rebuffer cells                  8,261              2,994
   Top load_slew and max_length cells  2,041 and 328      341 and 0
   Placed cells, top and eight tiles   156,455            140,655
   ==================================  =================  =================

By group of the first cell fed, release 1.1: at the top, data inputs of u_passthrough 493, u_ingest 241,
u_collector 197 and u_cfg_port 33, scan inputs 23, other pins 37 (13 at port buffers); in the tile,
edge_sample 64, edge_tap 32, pass_sin 13, pass_cos 13, pass_shift 4, five other port registers one each,
and two scan inputs. The hold buffers of release 1.1 are HB1xp67 to HB4xp67 but for five BUFx2 at the top.

3 Timing, power and reach
=========================

The own measurements of ``make signoff`` (``mk/measure.mk``) passed, among them:

.. code-block:: text

   PASS rcp_tile_hold_buffers        134, limit 250
   PASS rcp_tile_placed_cells        14745, limit 14800
   PASS komarno_rcp_hold_buffers     1024, limit 2000
   PASS komarno_rcp_placed_cells     22695, limit 31000
   PASS broadcast_reach              184.7 um, limit 200 um
   PASS power_idle_stdcell           idle 2.14% of full-load standard-cell power, limit 15%
   PASS power_partial_stdcell        two channels 27.18% of full-load standard-cell power, limit 40%
   PASS power_partial_total          two channels 28.06% of full-load total power, limit 40% (estimate: SRAM power from typical views)
   PASS port_skew_clk_core_slow      842 registers within 16.0 ps of their mean 389.6 ps, allowed 47.2 ps
   PASS flat_setup_slow              worst slack 27.19 ps flat, 27.21 ps at the top alone
   PASS flat_hold_fast               worst slack 3.35 ps flat, 3.63 ps at the top alone
   PASS gated_flops                  26614 of 26681 flip-flops (top and 8 tiles) behind a clock gate, 99.75%, limit 90.0%
   PASS komarno_rcp_scan_shift every chain returned its pattern

Full-load standard-cell power is 86.87 mW against 88.69 mW in release 1.0 (-1.82 mW; target at least
0.5 mW lower), and 105.19 mW with the SRAMs by access rate (estimate) against 107.02 mW. The pass-through
stages, which both sides of the ratios leave out, take 2.67 mW against 4.17 mW. The excerpts by group are
``runs/power_full.txt``, ``runs/power_partial.txt`` and ``runs/power_idle.txt``, written by ``make
power-excerpts`` from this build's reports.

.. table:: Broadcast reach, release 1.0 and release 1.1

   ========================  =================================  =================================
   Field                     Release 1.0 (R20)                  Release 1.1 (R24)
   ========================  =================================  =================================
   Taps, 32 wires            188.2 um, from x = 173.5 to 178.2  167.2 um, from x = 173.4 to 184.8
   Phase, 26 wires           242.2 um, from x = 56.7 to 74.8    184.7 um, from x = 182.9 to 185.9
   Shift, 4 wires            184.1 um, from x = 121.5 to 123.4  164.6 um, from x = 173.4 to 175.0
   Stage flags and enables   268.8 um, from x = 71.0 to 91.2    179.3 um, from x = 178.2 to 185.9
   ========================  =================================  =================================

The release 1.0 figures were read by the same script on release 1.0's routed top.

4 Hand-off
==========

``make handoff`` wrote the views of both levels in 1 min 8 s. ``make handoff-models`` passed: the tile's
models lie within 0.61, 0.39 and 0.26 ps of the routed tile at slow, typical and fast without the port
drivers, and within 1.43, 1.17 and 0.99 ps with them (limit 2.0 ps). ``make handoff-check-test`` failed
on its spoiled copy as it must.

``make handoff-check`` failed on one item and passed every other:

.. code-block:: text

   MISS setup                    27.19 ps, sign-off 33.14 ps, -5.95 ps within 5.0 ps

That is the tile's worst setup at SS in mode func, on the path from u_correlator.product_imag[2][0][0] to
u_correlator.tree_imag[2][16]. The same read-back session with sign-off's SPEF of the tile (its
parasitics/SS.spef) in place of the hand-off's read 33.06 ps (-0.08 ps), so the difference is the
hand-off SPEF's, the flow's extraction, which carries more wire capacitance than sign-off's (integration
notes, section 8.1). The hand-off thus reads that path 5.95 ps pessimistic. The check's tolerance stays at
5.0 ps, and the miss is listed open. Every other level, mode and corner lies within 4.2 ps of sign-off;
the figures are in the integration notes, section 8.2.

5 DRC windows
=============

Sign-off's DRC runs the deck on a drawn subset of 10 um windows. On the release 1.1 layout, the tile ran
its default draw (``make signoff``) and the five listed draws of mk/drc.mk (seeds 2 to 6), each with its
own output folder, and the top its default draw and 35 seeded draws: seeds 2 to 23 and 100 to 106, the
thirty draws of run R20's list, three or four side by side with five cores each (about 18 minutes a draw),
and then 6 further seeds of the list of run R21 (92, 117, 159, 213, 240, 254), chosen as those that added most windows on
release 1.0's layout. Every draw passed with no judged marker; each top draw left 63,005 to 66,828 stock
markers in rules that stock blocks break too, which sign-off does not judge. On the two layouts a seed
draws mostly the same windows, not all: the tile's seed 2 drew the same 36 windows on both, and each of
the top's thirty draws shared 91 to 99 of its 108 windows with the same draw on release 1.0's layout
(``build/signoff/drc/LEVEL.windows.csv`` of both builds). R20's thirty draws covered 371 of the top's
windows on release 1.0's layout; here they cover 392, and with the 6 further seeds 436.

The tile: all 48 of its 48 windows drawn. The top: 436 of its 540 windows drawn (104 not drawn). The
windows not drawn lie over the tiles, apart from the spine window (33, 8), and hold the tiles' layout, which the
tile's draws cover in full, with the top's supply mesh and bus wires above it. The rest of mk/drc.mk's
seeds (runs R21 and R22), which drew every window on release 1.0's layout, did not run before the landing;
since a seed's windows move a little with the layout, they may leave a few windows undrawn here. The map of the top after the last draw is shown below (x drawn, . not drawn, north row
first, column 0 at the west edge), with the windows not drawn by column and row.

.. code-block:: text

     14 xxx..xxx.x.xxxx..xxxxxxx.xxx..x.xx.x
     13 xx.x..x.xxxxxxx..xxx.xx...xxxxxxxxxx
     12 x..xxxx.xx.x.xx.xxxxxxxx.xxxxxxx.xxx
     11 xxx..xx.xx.xxxxxxxx.xx.xxxxx.xx..xxx
     10 x.xxxxxxxx..xxxxxxxxxxxx..xxxxx.xxxx
      9 xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
      8 xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx.xx
      7 xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
      6 xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
      5 xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
      4 xxx....xxxx.xxxxxxxxxxxx..xx.xxx.xx.
      3 x.xxxx..xxxxxxxxxxxxxx....xxx.xxxx..
      2 x.xxx..xxx.x..xx.xxx..x.x.x..xx..xxx
      1 xxxxxx.x.xxxxx...xxxxxxx.x.x..xx...x
      0 .xx...xxxxx.x...xxxxx.x.xxx.xx.xxxxx

.. code-block:: text

   0,0 3,0 4,0 5,0 11,0 13,0 14,0 15,0 21,0 23,0 27,0 30,0 6,1 8,1 14,1 15,1 16,1 24,1 26,1 28,1 29,1
   32,1 33,1 34,1 1,2 5,2 6,2 10,2 12,2 13,2 16,2 20,2 21,2 23,2 25,2 27,2 28,2 31,2 32,2 1,3 6,3 7,3
   22,3 23,3 24,3 25,3 29,3 34,3 35,3 3,4 4,4 5,4 6,4 11,4 24,4 25,4 28,4 32,4 35,4 33,8 1,10 10,10
   11,10 24,10 25,10 31,10 3,11 4,11 7,11 10,11 19,11 22,11 28,11 31,11 32,11 1,12 2,12 7,12 10,12
   12,12 15,12 24,12 32,12 2,13 4,13 5,13 7,13 15,13 16,13 20,13 23,13 24,13 25,13 3,14 4,14 8,14 10,14
   15,14 16,14 24,14 28,14 29,14 31,14 34,14
