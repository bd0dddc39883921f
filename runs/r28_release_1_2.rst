.. ---------------------------------------------------------------------------
.. r28_release_1_2.rst: release 1.2, clean builds, release runs and hand-off
.. ---------------------------------------------------------------------------

==================
R28 Release 1.2
==================

Release 1.2 is built from commit 45b4c93. That commit holds the RTL (frozen at commit 5270422), testbench,
constraints and limits of release 1.1, the spare islands of run R27 (commits 49872ac and 25e527f), the
flow's extraction of run R25 (commits cfd7a42 to 2fa1564), the own checks' changes for the spares (commits
12da3f2, 16dac0d and 45b4c93) and the sign-off record renewed on R27 (commit 4f06b38). ``make signoff`` ran
on a fresh clone of it, placed beside the locked limits, testbench and RTL so that the lock check runs, with
an empty build folder (``build`` linked to an empty cache folder), and rebuilt both levels from the RTL. A
second fresh clone of the same commit, with an empty build folder of its own, ran ``make gds``. Every figure
of the top that touches an SRAM rests on the SRAMs' typical-only views and is an estimate.

1 Two builds of the release commit
==================================

Both builds gave the same DEF and GDS files byte for byte, which are also those of the development run
R27, so the release layout is the layout of R27 and the draws of run R26 were made on it. The SHA-256 of
each file is listed below.

.. table:: Release 1.2 layout, SHA-256 of both builds

   ===========  ====  ==================================================================
   Level        File  SHA-256 (first and second build)
   ===========  ====  ==================================================================
   rcp_tile     GDS   b8fd4d020a089b4f6f335239645edd1f92a60d243b1b0f8280ad0c8138f5de7f
   rcp_tile     DEF   df0ed04ba06d1470a8a7c341e39c87e603be64d1fa23e4445a79592bee5ec6ba
   komarno_rcp  GDS   df7ed3ac9f0cb8fa698654ad1eed50031498b71c71d9724fd7f6c112418a468f
   komarno_rcp  DEF   23bab6c0eb8b519ac50577e39270dbe14d8f32ec240cf8c93a04e0800545ae49
   ===========  ====  ==================================================================

The second build (``make gds``, synthesis to GDS of both levels) took 7 min 25 s of wall time on 15
cores beside the first.

2 Clean build and sign-off
==========================

``make signoff`` gave ``SIGNOFF PASS`` at both levels, then ran the project's own measurements and the
floorplan check, which passed, and ended with status 0 after 54 min 21 s of wall time on 15 cores, beside
the second build, the DRC draws of run R26 (six cores) and the development build's own runs. The clone stood
beside the locked files, so the lock check ran and passed at both levels, and the record check held the
figures within 2% of ``runs/signoff.csv`` (renewed in run R27). ``signoff run --release`` then ran at both
levels on the same build, each with its own output folder, and passed, in 46 min 36 s for both levels. The
release run judges the main testbench alone, so its tile control mutants are caught at 16 of 20 (80%, bar
70%) as in releases 1.0 and 1.1, against 19 of 20 in the run of ``make signoff``; the top's at 20 of 20.

.. code-block:: text

   make signoff
   SIGNOFF PASS rcp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS komarno_rcp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff run --release
   SIGNOFF PASS rcp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS komarno_rcp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures of each level are listed below in the form of the run table. Setup is at SS and hold at FF,
each corner in a session of its own on sign-off's extraction. Overflow is the global router's, and DRC is
the count of judged markers of sign-off's deck on the windows of its default draw. Cells and area are the
placed standard cells of the level's own logic, without taps, fill, macros and spares.

.. table:: Release 1.2 figures

   ===========  ========  =======  =======  ========  =====  ======  ========
   Level        WNS ps    TNS ps   Hold ps  Overflow  DRC    Cells   Area um2
   ===========  ========  =======  =======  ========  =====  ======  ========
   rcp_tile     +34.58    0.00     +7.42    0         0      14,698  2,336.9
   komarno_rcp  +8.81     0.00     +3.38    0         0      22,751  4,261.2
   ===========  ========  =======  =======  ========  =====  ======  ========

The own measurements of ``make signoff`` passed, the spare islands' among them (2.30% and 2.52% of the
standard-cell area, 12.15 um and 27.11 um to the farthest cell, no spare moved, unlocked or untied). The
sign-off excerpts are ``runs/signoff_rcp_tile.txt`` and ``runs/signoff_komarno_rcp.txt``, and the power
excerpts ``runs/power_full.txt``, ``runs/power_partial.txt`` and ``runs/power_idle.txt``.

3 Hand-off
==========

``make handoff`` (39 s), ``make handoff-check`` (30 s), ``make handoff-models`` (24 s) and ``make
handoff-check-test`` (42 s) ran on the release build and passed. The hand-off SPEF of each level is the
flow's final extraction, which OpenROAD makes as sign-off does (run R25); it equals sign-off's
``parasitics/SS.spef`` but for its date line. The read-back below holds every level, mode and corner
within 1.71 ps of sign-off, where release 1.1 missed by 5.95 ps on the tile.

.. code-block:: text

   level        mode   corner   setup    sign-off  diff     hold      sign-off  diff
   rcp_tile     func   slow      34.55     34.58   -0.04     24.96     24.95   +0.01
   rcp_tile     func   fast     239.09    239.52   -0.43      7.01      7.42   -0.41
   komarno_rcp  func   slow       7.10      8.81   -1.71     25.06     25.17   -0.11
   komarno_rcp  func   fast     169.29    169.65   -0.36      3.33      3.38   -0.05
   hand-off read back: every check passed

The top's 1.71 ps come from the hand-off SDC, whose input delays count from one reference register a clock
for all corners (run R25 found the same kind of offset on release 1.1's layout). The tile's models lie within
0.55, 0.41 and 0.31 ps of the routed tile at its ports (slow, typical, fast), 1.16, 0.92 and 0.90 ps with
the port drivers, against a limit of 2.0 ps. The spoiled hand-off failed all four of its faults, the
spare flip-flop whose clock pin was untied among them::

   MISS constrained              check_setup: 0 warnings, 1 unclocked register pins spare_x00y00_dff1/CLK, 55 tied off

The full tables are in the integration notes, section 8.

4 Figures against release 1.1
=============================

The figures of release 1.2 are set against those of release 1.1 (run R24) in the README, section 3. The
spare islands are listed by master and by island in ``build/measure/spares_LEVEL.log`` of ``make measure``,
and summed up in run R27.

5 Not run or open
=================

The DRC windows of the release layout were drawn in run R26, whose record lists the windows drawn and any
not drawn at the landing. The placement and global-route estimates still follow the
router's own extraction (run R25, section 4). The top's setup slack at SS (+8.81 ps) is 15.15 ps below
release 1.1's, on the port path from ``out_ready`` to the collector's main clock gate. Every figure of the
top that touches an SRAM rests on typical-only views and is an estimate. The metal-only fix that the spares
serve was not exercised in this run.
