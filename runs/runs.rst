.. ---------------------------------------------------------------------------
.. runs.rst: table of the runs that decided something
.. ---------------------------------------------------------------------------

====
Runs
====

Each row below is a run that decided a setting or showed a fault, and each has a record beside this file.
Slacks are setup and hold at the slow corner (SS, 0.63 V, 100 C) with 5% OCV derates and 3% setup
uncertainty. Up to R6 they rest on placement estimates with ideal clocks. Hold before the clock tree is shown for
information only. The top's figures rest on the SRAMs' typical-only Liberty and on the placed tile's
timing model (from R8 on, the routed tile's), so they are estimates. Cells count standard cells without well taps, and area is their area.

.. table:: Decisive runs

   ===  =========================  ================  ========  =======  =======  ========  =====  ======  ==========
   Run  What                       Stage reached     WNS ps    TNS ps   Hold ps  Overflow  DRC    Cells   Area um2
   ===  =========================  ================  ========  =======  =======  ========  =====  ======  ==========
   R1   tile synthesis, LAGS 2     synthesis         \-        \-       \-       \-        \-     6,900   1,024
   R1   tile synthesis, LAGS 4     synthesis         \-        \-       \-       \-        \-     10,118  1,517
   R1   tile synthesis, LAGS 6     synthesis         \-        \-       \-       \-        \-     13,718  2,083
   R2   tile, 70.09 x 46.98 um     detailed place    +1.55     0.00     -7.04    0.099     n/a    10,648  1,683
   R3   top, no stage regions      global place      -22.37    -33.22   \-       n/a       n/a    20,547  3,880
   R3   top, stage regions         detailed place    +54.20    0.00     -6.82    0.093     n/a    20,957  3,911
   R4   CI flow, clean build       global place, EC  +2.15     0.00     \-       \-        \-     10,648  1,683
   R5   constraints, early check   sign-off early    \-        \-       \-       \-        \-     \-      \-
   R6   floorplan check self-test  check             \-        \-       \-       \-        \-     \-      \-
   R7   tile, first full pass      sign-off (PASS)   +36.21    0.00     +6.97    0         0      11,530  1,770
   R8   top, pins shut in          detailed route    \-        \-       \-       0         1,551  \-      \-
   R8   top, first sign-off        sign-off (FAIL)   -4.31     -4.31    +9.74    0         2,260  37,683  5,444
   R9   top, second sign-off       sign-off (FAIL)   +24.94    0.00     +6.78    0         0      35,632  5,323
   R9   top, third sign-off        sign-off (FAIL)   +8.99     0.00     +9.57    0         0      36,784  5,399
   R10  top, denser grid           sign-off (FAIL)   -42.26    -42.26   +7.59    0         0      35,642  \-
   R12  tile at 58%                sign-off (PASS)   +22.28    0.00     +8.97    0         0      11,522  1,777
   R12  top, SRAM pins off tracks  detailed route    \-        \-       \-       0         1,223  \-      \-
   R12  top, bus stages freed      sign-off (PASS)   +29.17    0.00     +6.49    0         0      33,285  5,124
   R13  top, scripted clock trunk  clock tree        -80.21    -1514.8  -136.26  \-        \-     \-      \-
   R14  RTL at six lags, tile      synthesis         \-        \-       \-       \-        \-     13,519  2,048
   R14  RTL at six lags, top       synthesis         \-        \-       \-       \-        \-     15,918  \-
   R15  SRAM clocks, LAGS 4 trial  sign-off, part    +26.93    0.00     +4.87    0         \-     31,702  \-
   R16  tile 1,440 x 198           sign-off (FAIL)   +26.79    0.00     +7.89    0         0      15,239  2,378
   R16  top, first six-lag layout  final             -76.99    -350.95  +11.50   0         0      \-      \-
   R16  top, FIFO head register    sign-off (FAIL)   +49.52    0.00     +8.51    0         0      36,571  5,603
   R17  tile 1,440 x 196           sign-off (FAIL)   +23.07    0.00     +8.35    0         0      15,210  2,373
   R17  top, SRAM clocks ahead     sign-off (FAIL)   +27.63    0.00     +7.87    0         113    34,774  5,469
   R18  tile, as R17               sign-off (PASS)   +23.07    0.00     +8.35    0         0      15,210  2,373
   R18  top, cuts off tile edges   sign-off (PASS)   +29.19    0.00     +7.95    0         0      34,775  5,469
   R19  release tests, seed 7      bench, mutants    \-        \-       \-       \-        \-     \-      \-
   R20  tile, release 1.0          release (PASS)    +23.07    0.00     +8.35    0         0      15,210  2,372
   R20  top, release 1.0           release (PASS)    +29.19    0.00     +7.95    0         0      34,775  5,469
   R21  top, 60 more DRC draws     DRC draws (pass)  \-        \-       \-       \-        0      \-      \-
   R22  top, last 3 DRC windows    DRC draws (pass)  \-        \-       \-       \-        0      \-      \-
   R23  tile, repair at causes     sign-off (PASS)   +33.14    0.00     +8.48    0         0      14,745  2,340
   R23  top, repair at causes      sign-off (PASS)   +23.96    0.00     +3.21    0         0      22,695  4,278
   R24  tile, release 1.1          release (PASS)    +33.14    0.00     +8.48    0         0      14,745  2,340
   R24  top, release 1.1           release (PASS)    +23.96    0.00     +3.21    0         0      22,695  4,278
   R25  tile, hand-off SPEF        hand-off check    +33.14    0.00     +8.48    \-        \-     14,745  2,340
   R25  top, hand-off SPEF         hand-off check    +23.96    0.00     +3.21    \-        \-     22,695  4,278
   R26  both, DRC windows of 1.2   DRC draws (pass)  \-        \-       \-       \-        0      \-      \-
   R27  tile, spare islands        sign-off (PASS)   +34.58    0.00     +7.42    0         0      14,698  2,337
   R27  top, spare islands         sign-off (PASS)   +8.81     0.00     +3.38    0         0      22,751  4,261
   R28  tile, release 1.2          release (PASS)    +34.58    0.00     +7.42    0         0      14,698  2,337
   R28  top, release 1.2           release (PASS)    +8.81     0.00     +3.38    0         0      22,751  4,261
   R29  top, CFG_ERR metal fix     sign-off (PASS)   +8.81     0.00     +3.38    0         0      22,751  4,261
   R30  tile, release 1.3          release (PASS)    +34.58    0.00     +7.42    0         0      14,698  2,337
   R30  top, release 1.3 fixed     release (PASS)    +8.81     0.00     +3.38    0         0      22,751  4,261
   R31  tile at 833 ps, products   final (flow)      +30.56    0.00     +5.18    0         \-     \-      2,468
   R31  top at 833 ps, products    clock tree        +12.97    0.00     +3.24    \-        \-     \-      \-
   R32  tile, pair sums, release   sign-off (PASS)   +31.95    0.00     +8.99    0         0      14,705  2,261
   R32  top, 1.3's pins, margin 0  sign-off (FAIL)   -9.20     -15.85   \-       0         \-     \-      \-
   R32  top, release 2.0 layout    sign-off (PASS)   +7.78     0.00     +3.12    0         0      23,733  4,353
   R33  tile, release 2.0          release (PASS)    +31.95    0.00     +8.99    0         0      14,705  2,261
   R33  top, release 2.0           release (PASS)    +7.78     0.00     +3.12    0         0      23,733  4,353
   R33  both, DRC windows of 2.0   DRC draws (pass)  \-        \-       \-       \-        0      \-      \-
   R34  top, core reset mend       sign-off (FAIL)   +60.88    0.00     +3.81    0         0      22,542  4,260
   R34  tile, release 2.1          release (PASS)    +31.95    0.00     +8.99    0         0      14,705  2,261
   R34  top, release 2.1           release (PASS)    +60.88    0.00     +3.81    0         0      22,542  4,260
   R34  top, DRC windows of 2.1    DRC draws (pass)  \-        \-       \-       \-        0      \-      \-
   ===  =========================  ================  ========  =======  =======  ========  =====  ======  ==========

For R1 to R6, overflow is the global placer's final density overflow, and no run reached routing ("n/a").
From R7 on, the figures of a routed run are sign-off's: setup at the slow corner, hold at the fast corner,
each corner in its own session on extracted wires, overflow as the global router's edges over their real
capacity, and DRC as sign-off's router markers. Cells and area are the placed standard cells without
fill, taps or macros. A dash means the column does
not apply to that run or was not measured. Three rows stopped before sign-off and give the flow's own
figures: the first R12 top, whose DRC count is the detailed router's, R13, read at the clock tree stage with
both corners in one session, and the first R16 top, read after the routed repair. R15 ran only the slack,
electrical and clocks checks of sign-off. R19 changed the testbench only. R20 is the clean build of release 1.0,
whose layout equals that of R18, with the release run of the sign-off command at both levels. R21 ran
further draws of sign-off's DRC on the top's release layout; its DRC figure is the judged markers of all
its draws. R22 drew the top's last three windows the same way, so that every window of both levels has been
checked, repeated the bench's 288-run seed and period sweep (all pass) and read the hand-off views back at
the typical corner too. R23 recovered the repair cells at their causes with the RTL, testbench, constraints and margins
of release 1.0; its first ``make signoff`` failed only the record check, whose figures (cell area, wire
length, power) the change moved, and the runs with ``--record`` then passed at both levels. R24 is the clean build of release 1.1 from a checkout beside the locked files, whose layout equals that
of R23, with the release run of the sign-off command at both levels, the hand-off and further DRC draws.
R25 made the flow's extraction sign-off's, on the layout of R24, and ran only sign-off's parasitics and
slack checks, then the hand-off checks, which passed. R26 drew sign-off's DRC windows of both levels on the
layout of R27 and R28. R27 put spare cell islands into both levels with the extraction of R25; its cells and
area are those of the level's own logic, without the spares (448 cells and 55.1 um2 a tile, 896 cells and
110.2 um2 at the top), and its first ``make signoff`` of the tile failed only the record check, on the cell
area that the spares moved. R28 is the clean build of release 1.2 from a checkout beside the locked files,
whose layout equals that of R27, with the release run of the sign-off command at both levels, the hand-off
and a second clean build that gave the same GDS. R29 made release 1.3's fix, STATUS.CFG_ERR, in metal alone on the top of R27
(release 1.2's layout), with nine spares of one island; its row is sign-off's run of ``komarno_rcp_eco``,
whose cells and area are those of R27 because the fix adds no cell, and whose frozen check found 23 nets
rerouted. R30 is the clean build of release 1.3 from a checkout beside the locked files, with the
tile and start top of R28, the fixed top of R29, the release run of the sign-off command for the tile, the
top and the fixed top, the hand-off and a second clean build that gave the same GDS. R31 took release 1.3's design to 833 ps with the flow of release 1.3; its rows are the flow's own
figures, the tile's after routing and the top's after the clock tree with both corners in one session, and
the tile's area is that of its 61.61% layout without spares. R32 changed the RTL (the tile's pair sums, the
collector's output gate), put the top's pins at release 1.3's places and signed both levels off at 833 ps;
its failed top row stopped at sign-off's slack check, whose setup figures it gives. R33 is the clean build of release 2.0 from a checkout beside the locked
files, whose layout equals that of R32, with the release run of the sign-off command at both levels, the
hand-off, a second clean build that gave the same GDS, and the further DRC draws of ``mk/drc.mk`` on that
layout. R34 mended the register handshake's core half, laid the top out again and is the clean build of
release 2.1 from a checkout beside the locked files, with the release run of the sign-off command at both
levels, the hand-off, a second clean build that gave the same GDS, and further DRC draws of the top; its
first top row is sign-off's run before the tile's had judged the tile's GDS in that build, which failed
only the levels check. Its top area is the level's own logic without the 110.2 um2 of spares.
