.. ---------------------------------------------------------------------------
.. r33_release_2_0.rst: release 2.0 from clean builds
.. ---------------------------------------------------------------------------

==============================
R33 Release 2.0, clean builds
==============================

Release 2.0 is commit f027313. This run built it twice from fresh clones beside the locked files, each
with an empty build folder and an empty HOME, and with only PATH and PYTHON_EXE set. Later commits change
documents and CI only. Every top figure that touches an SRAM rests on the SRAMs' typical-only views and is
an estimate.

1 Sign-off
==========

``make signoff`` in the first clone rebuilt both levels from the RTL, ran the sign-off command on the tile
and the top, the project's measurements and the floorplan check, and ended with status 0 in 46 min 41 s,
with the second clone's build and DRC draws running beside it:

.. code-block:: text

   SIGNOFF PASS rcp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS komarno_rcp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   check_floorplan: rcp_tile meets the floorplan and scan targets
   check_floorplan: komarno_rcp meets the floorplan and scan targets

The lock and record checks passed at both levels, so the figures equal those of run R32. The release run
of the sign-off command (``signoff run --release``, each with its own output folder) then gave
SIGNOFF PASS at both levels (tile 28 passed, top 30 passed, 32 min 33 s for the two). The tile's control
mutants were caught at 16 of 20 (80%, bar 70%) and all at 30 of 30, the top's at 20 of 20 and 30 of 30;
lines and branches 100% and 100% in the tile, 100% and 99.7% at the top. Excerpts are in ``runs/signoff_rcp_tile.txt`` and ``runs/signoff_komarno_rcp.txt``.

2 Two builds, same GDS
======================

The second clone ran ``make gds`` in 8 min 52 s. Both clones and the development build of run R32 gave the
same files byte for byte:

.. table:: Digests of release 2.0

   ================  ================================================================
   File              SHA-256
   ================  ================================================================
   Tile GDS          3d0c87785303c7a553488a7bb13f49cbe078db1a141ad3f434b499fa3fd899cd
   Top GDS           0adf01154137cc84022fe25c744448480e66b2ed09602b4d5b76265e81a23ded
   Top final DEF     be75c405a34165e55045887e1495dfb1fe2aae1e8bdeabd3631db78154cf58d5
   ================  ================================================================

3 Hand-off
==========

``make handoff``, ``make handoff-check``, ``make handoff-models`` and ``make handoff-check-test`` passed on
the first clone in 2 min 50 s together. The views read back with the kit alone came within 1.16 ps of
sign-off at every level, mode and corner (the top's setup at SS, 6.62 ps against 7.78 ps, from the hand-off
SDC's single reference register), the tile within 0.39 ps. The tile's models at SS, TT and FF matched the
routed tile at its ports within 0.58, 0.39 and 0.29 ps, and 1.35, 1.12 and 1.00 ps with the port drivers
(limit 2.0 ps). Flat timing of the hand-off gave +6.62 ps setup at SS and +2.79 ps hold at FF, the model
timing of the top +3.12 ps hold at FF. On the spoiled copy both checks missed all four faults, as they must.

4 Power
=======

``runs/power_full.txt``, ``runs/power_partial.txt`` and ``runs/power_idle.txt`` come from this build's
measurement: 96.77 mW of cells and 117.53 mW in all at full load (estimate), 26.66 and 33.36 mW with two
channels, 2.63 mW idle. Each SRAM counts 4.53 or 2.27 mW at full rate, scaled by its access rate.

5 DRC
=====

Sign-off's default draw of each level (36 of the tile's 48 windows, 108 of the top's 540) ran in the
sign-off runs of R32 and R33 and passed. The further draws of ``mk/drc.mk`` ran on the development build of
run R32, whose GDS equals the release's byte for byte: the tile's seeds 2 and 6 and 15 of the top's 18
seeds (2, 5, 6, 7, 13, 15, 17, 22, 92, 159, 182, 213, 254, 335, 383), each passing with no judged marker,
at 37 to 76 minutes a draw on one or two cores. Seeds 101, 117 and 125 were stopped unfinished at the
landing. ``make drc-map`` with those draws (seeds named on its command line) then gave 47 of the tile's 48
windows and 365 of the top's 540, and fails on the rest, listed below. The seeds were chosen on release
1.2's layout, so on 2.0 they miss the tile's window (0, 5) and, at the top, mostly windows over the tiles,
whose layout inside the tile draws cover.

.. code-block:: text

   == rcp_tile
   default: 36 windows from build/signoff/rcp_tile
   die 77.76 x 52.92 um: 8 x 6 = 48 windows, 47 covered, 1 not covered
   map, north row first (x covered, . not covered):
      5 .xxxxxxx
      4 xxxxxxxx
      3 xxxxxxxx
      2 xxxxxxxx
      1 xxxxxxxx
      0 xxxxxxxx
   not covered: 0,5
   == komarno_rcp
   default: 108 windows from build/signoff/komarno_rcp
   die 359.64 x 143.64 um: 36 x 15 = 540 windows, 365 covered, 175 not covered
   map, north row first (x covered, . not covered):
     14 xxx...x.x....x.x.x.xxx.x..xxx.x....x
     13 xx..x.xxxxxxxxx..x....xx..xx.xxxxx.x
     12 x..x....xx.x.xx.xxxxx.x..xxxxxx.xx.x
     11 x.x..xx..x.x..xx.xx..x.xx.xx.xx....x
     10 x.xxx...xx...x.xxxxxxxx...xxxx..x..x
      9 xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
      8 xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
      7 xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx.xx
      6 xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx.xxx
      5 xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
      4 xxx....xxx..xxxxxxxxxxxx...xx.....xx
      3 x.xx....xx..x.xx.xxxx.....xx.xxxx.x.
      2 xx..x...x...x...xxx..xx......xx..x.x
      1 xxx..x...........x..xx.x.x.x..xx.x.x
      0 x.x.....xxx.xxx.xx.xx.....x.x..x.x.x
   not covered: 1,0 3,0 4,0 5,0 6,0 7,0 11,0 15,0 18,0 21,0 22,0 23,0 24,0 25,0 27,0 29,0 30,0 32,0 34,0 3,1 4,1 6,1 7,1 8,1 9,1 10,1 11,1 12,1 13,1 14,1 15,1 16,1 18,1 19,1 22,1 24,1 26,1 28,1 29,1 32,1 34,1 2,2 3,2 5,2 6,2 7,2 9,2 10,2 11,2 13,2 14,2 15,2 19,2 20,2 23,2 24,2 25,2 26,2 27,2 28,2 31,2 32,2 34,2 1,3 4,3 5,3 6,3 7,3 10,3 11,3 13,3 16,3 21,3 22,3 23,3 24,3 25,3 28,3 33,3 35,3 3,4 4,4 5,4 6,4 10,4 11,4 24,4 25,4 26,4 29,4 30,4 31,4 32,4 33,4 32,6 33,7 1,10 5,10 6,10 7,10 10,10 11,10 12,10 14,10 23,10 24,10 25,10 30,10 31,10 33,10 34,10 1,11 3,11 4,11 7,11 8,11 10,11 12,11 13,11 16,11 19,11 20,11 22,11 25,11 28,11 31,11 32,11 33,11 34,11 1,12 2,12 4,12 5,12 6,12 7,12 10,12 12,12 15,12 21,12 23,12 24,12 31,12 34,12 2,13 3,13 5,13 15,13 16,13 18,13 19,13 20,13 21,13 24,13 25,13 28,13 34,13 3,14 4,14 5,14 7,14 9,14 10,14 11,14 12,14 14,14 16,14 18,14 22,14 24,14 25,14 29,14 31,14 32,14 33,14 34,14

6 CI
====

``.ci/run`` on a clean clone of commit 02d99aa (the release commit with documents and the CI's parallel
function checks), with only PATH and an empty HOME set, passed in 13 min 2 s while the first clone's
sign-off ran beside it.

7 Not checked
=============

The release runs took the bench's own mutant draw; no second seed was drawn. The SRAMs' timing, power and
IR drop rest on typical-only views.
