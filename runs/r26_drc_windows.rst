.. ---------------------------------------------------------------------------
.. r26_drc_windows.rst: DRC windows of both levels on release 1.2
.. ---------------------------------------------------------------------------

=============================================
R26 DRC windows of both levels on release 1.2
=============================================

Sign-off's DRC runs the deck on a drawn subset of 10 um windows: 36 of the tile's 48 and 108 of the
top's 540 in each draw, and ``--seed`` draws others. The seeds of ``mk/drc.mk`` drew every window of
release 1.0's layout, but a seed draws a slightly different set on a changed layout. This run drew the
windows of both levels on the release 1.2 layout, that of run R27 with the spare islands. Nothing was
built. The layout files are listed below by SHA-256.

.. table:: Layout of run R26

   ===========  =====================================================================
   File         SHA-256
   ===========  =====================================================================
   Tile GDS     b8fd4d020a089b4f6f335239645edd1f92a60d243b1b0f8280ad0c8138f5de7f
   Tile DEF     df0ed04ba06d1470a8a7c341e39c87e603be64d1fa23e4445a79592bee5ec6ba
   Top GDS      df7ed3ac9f0cb8fa698654ad1eed50031498b71c71d9724fd7f6c112418a468f
   Top DEF      23bab6c0eb8b519ac50577e39270dbe14d8f32ec240cf8c93a04e0800545ae49
   ===========  =====================================================================

The default draw of each level's sign-off on this layout counts as drawn. Its DRC check passed with no
judged marker (9,013 stock markers in the tile, 64,987 in the top). Every draw's ``report.json`` names
the GDS files above among its inputs.

1 Tile
======

Two whole tile draws, seeds 2 and 6, had been made on the same tile GDS before this run and were reused.
Both passed with no judged marker (8,723 and 8,876 stock markers). With the default draw they cover all
48 windows of the tile, and neither can be left out, so ``DRC_SEEDS_rcp_tile`` is now ``2 6``. No tile
draw was run.

2 Probes and choice of the top's seeds
======================================

A draw writes each drawn window's clipped layout (``drc/windowN.gds``) before the deck runs. Each probe
was started as ``signoff run signoff/komarno_rcp.toml --only drc --seed N -j 1`` with its own output
folder outside ``build/signoff/drc``, and stopped with all its processes once the deck had begun on the
first window. The clipped windows were placed on the die's grid by the rule of
``scripts/drc_windows.py``, and the folder was then deleted. A stopped probe checked nothing and none is
counted as a draw.

The 93 seeds of the old list and seeds 368 to 389 were probed, 114 in all. Each clipped 108 windows in
154 to 232 s of one core, 5.9 core-hours together. Between them the probes reach all 540 windows of the
top.

The seeds were chosen by a greedy set cover of the windows not yet covered, improved by exchanging
single seeds. The default draw and the draws already started counted as covered, and the draws ran in
order of the most new windows first. The choice was made again as probes came in. Seeds 15 and 13 were
chosen from the first 15 probes, the next six from 73 and the last ten from 108, and a choice made again
from all 114 probes kept the last four. Every whole draw drew the same 108 windows as its probe.

3 Draws
=======

The whole draws ran with ``signoff run signoff/komarno_rcp.toml --only drc --seed N -j 1 --out
build/signoff/drc/komarno_rcp_seedN``, one core each and two to twelve side by side, from the first
start to the last end in 3 h 11 min. All 18 passed. The DRC check passed in each, with no judged marker,
no wire, via or pin of the database missing from the GDS and no cell differing. Each left 63,301 to
65,838 markers in 12 to 16 rules that stock blocks break too, which sign-off does not judge. The log of
seed 2 reads::

   PASS  drc          3 of 3 items passed, 4596 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeregfile_128x64
           note: the deck ran on 108 of the die's 540 windows; --seed draws others
           note: 64155 markers lie in 15 rules that stock blocks break too, and are not judged

The draws are listed below in the order they started, with the windows each added to those before it.
The times are the DRC check's seconds from ``report.json``, 23.6 core-hours together.

.. table:: Whole top draws of run R26

   =====  ====  ===========  ===========  =======  ========  ======
   Order  Seed  New          Covered      Judged   Stock     Time s
                windows      after        markers  markers
   =====  ====  ===========  ===========  =======  ========  ======
   1      15    55           163          0        65,174    4,135
   2      13    34           197          0        65,413    4,269
   3      101   25           222          0        65,433    4,692
   4      117   20           242          0        64,328    4,675
   5      92    17           259          0        64,632    4,649
   6      213   15           274          0        63,301    4,636
   7      182   13           287          0        63,528    4,853
   8      5     12           299          0        65,741    4,879
   9      159   12           311          0        63,924    4,883
   10     335   12           323          0        64,984    5,018
   11     383   12           335          0        63,931    4,793
   12     125   10           345          0        64,952    4,867
   13     17    9            354          0        65,400    4,745
   14     254   9            363          0        65,838    4,991
   15     2     8            371          0        64,155    4,597
   16     6     8            379          0        64,545    4,646
   17     7     7            386          0        64,145    4,808
   18     22    7            393          0        63,431    4,715
   =====  ====  ===========  ===========  =======  ========  ======

The first row counts from the default draw's 108 windows. A draw took 69 to 84 minutes on one core, with
up to twelve running side by side. No further draw could have ended in the time the run had left, so
none was started after the last four.

4 Windows covered
=================

``DRC_SEEDS_komarno_rcp`` in ``mk/drc.mk`` now lists the 18 seeds. ``make drc-map`` on the default
draws and the listed draws gave the maps below (x drawn, . not drawn, north row first, column 0 at the
west edge), and failed on the top, as it must while a window is undrawn.

.. code-block:: text

   == rcp_tile
   die 77.76 x 52.92 um: 8 x 6 = 48 windows, 48 covered, 0 not covered
   == komarno_rcp
   die 359.64 x 143.64 um: 36 x 15 = 540 windows, 393 covered, 147 not covered
     14 xxx..xx.xx.xxx.x.xxxxxxxx.xxx.x..xxx
     13 xx..x.xxxxxxxxx..xx..xxx..xx.xxxxx.x
     12 x.xxxx..xx.x.xxxxxxxx.x.xxxxxxx.xxxx
     11 x.x..xx..x.x..xx.xx..x.xx.xx.xx....x
     10 x.xxx...xx...x..xxxxxxx...xxxxx.x.xx
      9 xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
      8 xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
      7 xxxx.xxxxxxxxxxxxxxxxxxxxxxxxxxx.xxx
      6 xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx.xxx
      5 xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
      4 xxxx...xxx..xxx.xxxxxxxx..xxx.x...xx
      3 x.xxx...xx..x.xx.xxxx.....x..xxxx.x.
      2 xxx.x...x...x...xxx..xx...xx.xx..x.x
      1 xxxxxx.x..x......xx.xx.x.x.x..xx.x.x
      0 x.x.....xxx.xxx.xx.xx.....x.xx.x.x.x

The tile has all 48 of its 48 windows drawn and the top 393 of its 540. The 147 windows not drawn are
listed below by column and row, as ``drc_windows.py`` prints them. Apart from the spine windows (32, 6),
(4, 7) and (32, 7), all lie over the tiles.

.. code-block:: text

   not covered: 1,0 3,0 4,0 5,0 6,0 7,0 11,0 15,0 18,0 21,0 22,0 23,0 24,0 25,0 27,0 30,0 32,0 34,0 6,1
   8,1 9,1 11,1 12,1 13,1 14,1 15,1 16,1 19,1 22,1 24,1 26,1 28,1 29,1 32,1 34,1 3,2 5,2 6,2 7,2 9,2 10,2
   11,2 13,2 14,2 15,2 19,2 20,2 23,2 24,2 25,2 28,2 31,2 32,2 34,2 1,3 5,3 6,3 7,3 10,3 11,3 13,3 16,3
   21,3 22,3 23,3 24,3 25,3 27,3 28,3 33,3 35,3 4,4 5,4 6,4 10,4 11,4 15,4 24,4 25,4 29,4 31,4 32,4 33,4
   32,6 4,7 32,7 1,10 5,10 6,10 7,10 10,10 11,10 12,10 14,10 15,10 23,10 24,10 25,10 31,10 33,10 1,11
   3,11 4,11 7,11 8,11 10,11 12,11 13,11 16,11 19,11 20,11 22,11 25,11 28,11 31,11 32,11 33,11 34,11 1,12
   6,12 7,12 10,12 12,12 21,12 23,12 31,12 2,13 3,13 5,13 15,13 16,13 19,13 20,13 24,13 25,13 28,13
   34,13 3,14 4,14 7,14 10,14 14,14 16,14 25,14 29,14 31,14 32,14

The windows over the tiles hold the tile's layout, which the tile's draws cover in full, with the top's
supply mesh and pass-through wires above it.

5 Not run
=========

- The deck did not check the top's 147 windows listed above, three of them in the spine. The probes of
  this run reach every one of them. A greedy choice from those probes needs 60 further whole draws, about
  80 hours of one core, to cover the rest.
- The SRAMs have no layout. The deck saw only their LEF pins, as sign-off's note in every top log says.
- The probes stopped before the deck ran and decided only which seeds were drawn in full.
- No tile draw ran in this run. The tile's coverage rests on the default draw and the earlier draws of
  seeds 2 and 6 on the same GDS.
- Nothing else was run: no build and no other check of sign-off.
