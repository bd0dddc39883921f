.. ---------------------------------------------------------------------------
.. r21_drc_windows.rst: further DRC draws of the top on the release layout
.. ---------------------------------------------------------------------------

=================================
R21 DRC windows of the top
=================================

Sign-off's DRC runs the deck on a drawn subset of 10 um windows: 36 of the tile's 48 and 108 of the
top's 540 in each draw, and ``--seed`` draws others. Run R20 covered all 48 windows of the tile in six
draws and 371 of the top's 540 in 30 draws. This run drew further windows of the top on the same layout,
the release layout of commit a7854ce (the GDS files' SHA-256 are those of runs R18 and R20). The RTL,
the layout and the sign-off configuration are unchanged.

1 How the seeds were chosen
===========================

The draw favours the spine: a window over a tile is drawn in about one draw in forty, so random seeds
would need about 260 further draws of about an hour of one core each. Since a draw writes each drawn
window's clipped layout (``drc/windowN.gds``) before the deck runs on any of them, the seeds were
chosen first and drawn in full afterwards:

- Probes. For each seed from 24 to 99 and from 107 to 271, ``signoff run signoff/komarno_rcp.toml --only drc --seed N
  -j 1`` was started with its own output folder and stopped once the last window was clipped, before
  the deck had run on any window. ``scripts/drc_windows.py`` placed the clipped windows on the die's grid.
  A stopped probe checked nothing, and none is counted below. 241 seeds were probed, each for about two and a half minutes of one core; every probe clipped 108
  windows.
- The draw does not depend on the number of cores: the probe of seed 23 at one core drew the same 108
  windows as its whole draw at ten cores in run R20.
- From the probes, the seeds whose draws together reach the most of the 169 windows not yet drawn were
  chosen (a greedy choice, improved by exchanging single seeds): 60 seeds reach 166 of them. Their whole
  draws were run with ``signoff run signoff/komarno_rcp.toml --only drc --seed N -j C``, C of one to
  three cores, each with its own output folder (``build/signoff/drc/komarno_rcp_seedN``), up to fifteen
  side by side. All 60 ran to the end.

2 Draws
=======

All 60 whole draws passed: sign-off's DRC check passed, with no judged marker and every wire, via and
cell of the database in the GDS. Each left 61,834 to 66,349 markers in the rules that stock blocks break
too, which sign-off does not judge, as every earlier draw did. The draws' times add up to 50.8 hours (up
to fifteen ran side by side, over about four and a half hours); the probes took about ten hours of one
core. A window that several
draws hold is counted in each row, so the column adds up to 271 for the 166 windows that the draws added.

.. table:: Whole draws of run R21: seed, windows of the 169 that the draw holds, seconds

   ====  =======  ======   ====  =======  ======   ====  =======  ======
   Seed  Windows  Time s   Seed  Windows  Time s   Seed  Windows  Time s
   ====  =======  ======   ====  =======  ======   ====  =======  ======
     28        5    3114    117        9    1956    194        6    1780
     37        3    3412    122        6    3312    201        2    3392
     39        2    1861    125        8    1950    213        8    3166
     41        2    3423    130        3    3392    216        3    1733
     49        5    4235    136        3    3989    222        4    4139
     50        2    3408    147        5    3138    224        5    3951
     55        1    1713    148        2    1836    226        4    3489
     63        3    3432    149        5    3135    230        5    1750
     65        6    3560    154        3    3552    236        3    3937
     68        6    1761    155        5    1784    238        6    3976
     71        5    4114    159        8    1578    240        9    3093
     72        4    3399    162        5    3558    249        4    3315
     74        7    3516    172        3    3481    251        6    3934
     76        3    3508    173        5    3062    254        8    3233
     78        3    3346    176        5    3156    255        3    3373
     87        3    1739    180        4    1929    256        5    3118
     92        7    1634    182        7    3158    257        3    1660
     93        3    4033    183        5    3409    260        4    3442
    109        7    3138    184        4    3436    261        2    1862
    114        2    3925    191        4    3330    267        3    4100
   ====  =======  ======   ====  =======  ======   ====  =======  ======


3 Windows covered
=================

With the default draw and the 29 seeded draws of run R20, the top's 90 draws cover **537 of the 540
windows**; ``make drc-map`` gave the map below (x drawn, . not drawn, north row first, column 0 at the
west edge). The tile's six draws of run R20 cover its 48 windows, as before.

.. code-block:: text

   14 xxxxxxxxxxxxxxx.xxxxxxxxxxxxxxxxxxxx
   13 xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
   12 xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
   11 xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
   10 xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
    9 xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
    8 xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
    7 xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
    6 xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
    5 xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
    4 xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
    3 xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
    2 xxxxxxxxxxxxxx.xxxxxxxxxxxxxxxxxxxxx
    1 xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx.x
    0 xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx

Three windows were never drawn: (14, 2) and (34, 1) in the southern row of tiles and (15, 14) on the
north edge over a tile. None of the 241 probes drew them, so no seed that draws them is known, and the
deck has not checked them. They hold the tiles' own layout, which the tile's draws checked in full, and
the top's supply mesh and pass-through wires above the tiles, which the draws checked over 357 of the
360 windows above the tiles.

4 Repeating the draws
=====================

``make drc-draws`` (``mk/drc.mk``) runs the draws of the seeds listed there, those of runs R20 and R21,
each as a target with its own output folder under ``build/signoff/drc``, so that ``make -j N``
runs N side by side; ``make drc-map`` then places every drawn window of each level, the default draw of
the last ``make signoff`` included, and fails while a window is not covered. The draws of this run were
made by the same sign-off command into the same output folders, started by a script outside make;
``make drc-map`` on them gave the map above.

5 Not run
=========

- Windows (14, 2), (15, 14) and (34, 1) of the top were not drawn, so the deck did not check them.
  Finding a seed that draws them takes further probes (each such window came up in none of 241), then a
  whole draw of about an hour of one core for each seed found.
- The probes stopped before the deck ran; they decided only which seeds were drawn in full.
- Nothing else was run: no build, no other check of sign-off, and the layout is that of release 1.0.
