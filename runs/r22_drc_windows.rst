.. ---------------------------------------------------------------------------
.. r22_drc_windows.rst: the last DRC windows of the top, the bench sweep, the typical read-back
.. ---------------------------------------------------------------------------

=======================================================================
R22 The last DRC windows of the top; bench sweep; typical read-back
=======================================================================

Run R21 left three of the top's 540 DRC windows undrawn: (14, 2), (15, 14) and (34, 1), over tiles. This
run found seeds that draw them, ran their whole draws on the release layout of commit a7854ce (the GDS
files' SHA-256, 6e9c7f59... for the top and 4e8270b3... for the tile, are those of runs R18, R20 and R21),
and so brought the top to 540 of 540 windows. It also repeated the main bench's seed and period sweep,
which had not been run with the bench of run R19, and read the hand-off views back at the typical corner.
The RTL, the bench, the layout and the sign-off configuration are unchanged.

1 Probes
========

As in run R21 (section 1 of its record), each seed was started with ``signoff run
signoff/komarno_rcp.toml --only drc --seed N -j 1`` in its own output folder and stopped once every drawn
window was clipped, before the deck ran on any window; ``scripts/drc_windows.py`` then placed the clipped
windows on the die's grid. A stopped probe checked nothing and is not counted below. Seeds 272 to 367 were
probed, twelve side by side, each clipping 108 windows; the probes stopped once all three windows had come up:

.. table:: Probes that drew one of the three windows

   ====  ==========
   Seed  Window
   ====  ==========
   291   (34, 1)
   302   (14, 2)
   335   (15, 14)
   ====  ==========

With the 241 probes of run R21, 337 seeds have been probed. No probe drew two of the three windows.

2 Draws
=======

The whole draws of the three seeds ran with ``signoff run signoff/komarno_rcp.toml --only drc --seed N -j
C`` into ``build/signoff/drc/komarno_rcp_seedN``, the folders that ``mk/drc.mk`` names. Each drew the same
108 windows as its probe. All three passed: sign-off's DRC check passed with no judged marker and every
wire, via and cell of the database in the GDS, and each left markers only in the rules that stock blocks
break too, which sign-off does not judge, as every earlier draw did.

.. table:: Whole draws of run R22 (figures from each draw's report.json)

   ====  =====  ================  =============  ===========  ========
   Seed  Cores  DRC check         Judged         Stock        Time s
                                  markers        markers
   ====  =====  ================  =============  ===========  ========
   291   3      pass              0              64,644       1,463
   302   6      pass              0              62,895       741
   335   6      pass              0              63,876       765
   ====  =====  ================  =============  ===========  ========

The seeds were added to ``DRC_SEEDS_komarno_rcp`` in ``mk/drc.mk``.

3 Windows covered
=================

``make drc-map`` on the default draws of the release build and every seeded draw of runs R20, R21 and R22
(the tile's 6 draws, the top's 93) passed, and printed for each level:

.. code-block:: text

   == rcp_tile
   default: 36 windows from build/signoff/rcp_tile
   die 77.76 x 52.92 um: 8 x 6 = 48 windows, 48 covered, 0 not covered
   == komarno_rcp
   default: 108 windows from build/signoff/komarno_rcp
   die 359.64 x 143.64 um: 36 x 15 = 540 windows, 540 covered, 0 not covered

Every window of both levels has now been drawn and checked by the deck at least once, each with no
judged marker. In the top, 133 windows were drawn in exactly one draw and the most-drawn window in 81. The
map took 7 min 50 s on fifteen cores.

4 Bench sweep
=============

``make bench-sweep`` (``mk/ci.mk``, added by this run) runs each of the twelve runs of the main bench at
``+seed=1`` to ``8`` and at ``+period_ns`` of 0.5, 0.943 and 2.0, from zeros and without the bound checks,
as the sign-off command's bench check builds the bench. On the RTL and bench of commit 227fffc, unchanged
since, it gave:

.. code-block:: text

   bench sweep: 288 of 288 runs pass

in 236 s with two runs side by side, while DRC probes loaded the machine. The sweep of run R17 was made
with the bench before commit 227fffc; this is the first with the current bench.

5 Hand-off read-back at the typical corner
==========================================

``make handoff-check`` read the hand-off views at the slow and fast corners only. It now times each
level and mode at the typical corner as well (``scripts/handoff/check.sh``), against sign-off's TT
figures in each level's report.json. On the hand-off of the release build, whose files.txt equals that
of run R18 file for file, it passed every check, and ``make handoff-check-test`` still failed on its
spoiled copy as it must. The slow and fast figures are those of run R18; the typical ones, in ps:

.. code-block:: text

   level        mode   corner     setup  sign-off    diff      hold  sign-off    diff
   rcp_tile     func   typical    159.60    161.09   -1.49     16.35     15.79   +0.57
   rcp_tile     shift  typical   2066.39   2067.88   -1.49     16.35     15.79   +0.57
   komarno_rcp  func   typical    136.53    132.98   +3.55     13.46     13.32   +0.13
   komarno_rcp  shift  typical    781.16    783.18   -2.02     13.46     13.32   +0.13
   hand-off read back: every check passed

The top's figures rest on the SRAMs' typical-only views and are estimates.

6 Not run
=========

- The probes stopped before the deck ran; they decided only which seeds were drawn in full.
- No build, no whole sign-off and no other check of the sign-off command was run; the layout is that of
  release 1.0.
- The bench sweep ran in the simulator only, not in Verilator, and not with the bound checks.
