.. ---------------------------------------------------------------------------
.. r25_handoff_spef.rst: hand-off SPEF made as sign-off's extraction
.. ---------------------------------------------------------------------------

===============================================
R25 Hand-off SPEF made as sign-off's extraction
===============================================

Release 1.1 (run R24) failed ``make handoff-check`` on one item: the tile's worst setup at SS in mode
func read 27.19 ps with the hand-off SPEF against sign-off's 33.14 ps, where the check allows 5.0 ps. This
run found why the flow's extraction and sign-off's differ, made the flow extract every routed stage as
sign-off does, and read the hand-off back again. Its build started from a copy of release 1.1's build
(commit f9e4975, the layout of runs R23 and R24). The RTL, constraints, limits and the layout of both
levels are unchanged.

1 Cause
=======

Both extractions use the kit's one rules file (``rcx_patterns.rules``, one model, ``DensityRate 1 0``)
and the via resistances of the kit's ``setRC.tcl`` (17.2 ohm for V1 to V3, 11.8 for V4 and V5, 8.2 for V6
and V7, 6.3 for V8). The flow ran the router's own extraction in the session of each routed stage.
Sign-off exports the flow's final DEF to a database with OpenROAD 26Q2, sets the cut layers' resistances,
chooses model 0 with ``define_process_corner`` and runs ``extract_parasitics`` with its defaults (coupling
threshold 0.1 fF).

The settings were changed one at a time on the tile's final database of release 1.1, each in a session
like the final stage's, and the SPEF of each was added up by ``scripts/spef_totals.py``. Capacitance is
the sum of the nets' totals (ground and coupling), and slack is the setup at SS read on that SPEF.

.. table:: One setting at a time on the tile's final database, run R25

   ==============================================  =============  ==========  =========  ========
   Extraction                                      Ground/coupl.  Total pF    R kohm     Setup ps
                                                   pF
   ==============================================  =============  ==========  =========  ========
   Router, as the flow ran it                      9.81 / 2.69    12.50       4,252      27.19
   Coupling threshold 0.1 fF                       9.81 / 2.69    12.50       4,252      27.19
   Coupling threshold 0 fF                         6.93 / 5.56    12.50       4,252      27.19
   Coupling threshold 1.0 fF                       12.38 / 0.12   12.50       4,252      27.19
   Model 0 chosen by define_process_corner         9.81 / 2.69    12.50       4,252      27.19
   -cc_model 10, -context_depth 5, -max_res 50     9.81 / 2.69    12.50       4,252      27.19
   Without the estimates hook's rules              9.81 / 2.69    12.50       4,252      27.19
   From the final DEF, not the database            9.81 / 2.69    12.50       4,252      27.19
   Before fill (routed repair's database)          9.81 / 2.69    12.50       4,252      27.19
   Router's older extraction engines               9.28 / 2.76    12.04       4,282      28.96
   OpenROAD, sign-off's settings, same DEF         5.95 / 5.43    11.39       4,337      33.06
   OpenROAD without the via resistances            5.95 / 5.43    11.39       2,013      \-
   ==============================================  =============  ==========  =========  ========

Only the tool moves the total. The coupling threshold moves capacitance between ground and coupling and
leaves the sum, the model index has one model to choose, and fill, the router's patches (which the DEF
holds) and the hook's rules change nothing. OpenROAD on the flow's final DEF gives sign-off's
``parasitics/SS.spef`` line for line but for its date, and the router on the same DEF gives the flow's
totals. Both tools map the rules to the same layers: with the M2 tables doubled in a copy of the rules,
each read twice the M2 capacitance per um (fitted as below), the other layers within 5%, and likewise for
M3.

A least-squares fit of each net's capacitance on its wire length per layer and its via count
(``scripts/spef_totals.py --def``) puts most of the difference on M2:

.. table:: Capacitance per um of wire, fitted over every net, run R25 (fF/um)

   ===========  ==========  ======  ======  ======  ======  ======  ======
   Level        Extraction  M2      M3      M4      M5      M6      M7
   ===========  ==========  ======  ======  ======  ======  ======  ======
   rcp_tile     router      0.1858  0.1273  0.1628  0.1482  \-      \-
   rcp_tile     OpenROAD    0.1526  0.1198  0.1584  0.1418  \-      \-
   komarno_rcp  router      0.1771  0.1302  0.1857  0.1782  0.1493  0.1414
   komarno_rcp  OpenROAD    0.1441  0.1205  0.1768  0.1690  0.1499  0.1437
   ===========  ==========  ======  ======  ======  ======  ======  ======

Test layouts of a few wires, extracted by both tools with the same rules, show where the engines part. A
lone 10 um wire on M2, M3 or M4 agrees within 0.2%. Two parallel wires part at some spacings, either way
(M2 at a 63 nm gap 0.879 against 0.820 fF, M4 at an 18 nm gap 1.944 against 1.565 fF, M4 at 36 nm 1.265
against 1.339 fF). A wire that others cross reads more in the router: 10 um of M2 under M3 wires at a
72 nm pitch gives 1.102 against 0.975 fF, and at a 360 nm pitch 0.723 against 0.697 fF. Dense crossings
are the normal state of M2 over the cell rows, in keeping with the fit above. No setting of the router's
extraction that was tried closed the gap, so it is the tool, not a setting.

On the top the same holds: OpenROAD on the top's final DEF gives sign-off's SPEF, and the router gives
71.17 pF against 66.93 pF.

2 Fix
=====

``extract_stage`` in ``flow/common.tcl`` now writes the stage's layout as DEF and runs
``flow/extract.tcl`` in OpenROAD with the stage's LEF files, the cut resistances that ``setRC.tcl`` set in
the stage's session, model 0 of the kit's rules and the default options, then reads the SPEF at every
corner. The detailed route, routed repair and final stages all go through it. OpenROAD's version is part
of each layout stage's input hash. Once detailed routing has run the session holds no parasitics, and the
router stops at the first timing update that ``read_spef`` makes, so placement estimates stand in until the
SPEF is read. OpenROAD's SPEF, like sign-off's, has no net for the tile's unused input ``test_mode``, so the
read-back's spef check now passes an input port that drives nothing, as it passed an unloaded output.

The tile was built again from the floorplan with ``make final-rcp_tile views-rcp_tile`` (4 threads, as in
release 1.1). Its DEF and GDS equal release 1.1's byte for byte, its routed repair round stayed unneeded,
and its final SPEF equals sign-off's line for line but for the date. The tile's models were rewritten from
that SPEF.

The top was not built again from synthesis. This run was held to six cores, and the Makefile builds the top
with 8 threads. Synthesis of the top with 6 threads gave 16,651 cells against release 1.1's 16,650, with the
tile's release models as well as with the new ones, and a full top build from it read -26.85 ps of setup at
SS in the flow's final report, on the port path from ``out_ready`` to ``u_collector.u_main_gate``. Detailed
routing of release 1.1's global route with 6 threads gave other wires than release 1.1's, on which the
routed repair round ran for 17 slew violations, as in release 1.1, and the final report read +28.26 ps. The
top's final stage alone was therefore run on release 1.1's routed repair database (``make ... -o
build/komarno_rcp/10_eco.odb -o build/komarno_rcp/synth/netlist.v``). Its DEF and GDS equal release 1.1's,
and its final SPEF equals sign-off's line for line but for the date. The top's detailed route and routed
repair stages keep release 1.1's databases and their SPEF files from the router's extraction.

3 Before and after
==================

The capacitance and resistance of each level's final SPEF are listed below.

.. table:: Final SPEF of each level, release 1.1 layout

   ===========  ======================  ==========  ==========  =========
   Level        SPEF                    Total pF    Ground pF   R kohm
   ===========  ======================  ==========  ==========  =========
   rcp_tile     flow, run R24           12.498      9.814       4,251.7
   rcp_tile     flow, run R25           11.386      5.952       4,336.8
   rcp_tile     sign-off                11.386      5.952       4,336.8
   komarno_rcp  flow, run R24           71.173      43.721      12,409.0
   komarno_rcp  flow, run R25           66.929      30.662      12,584.0
   komarno_rcp  sign-off                66.929      30.662      12,584.0
   ===========  ======================  ==========  ==========  =========

The worst slacks of the flow's final report (``build/LEVEL/reports/final_slack.txt``) against sign-off's
are listed below in ps. Sign-off's parasitics and slack checks ran again on the same layouts with the new
tile models (``signoff run ... --only parasitics,slack``, each in ``build/signoff_r25/LEVEL``) and gave
release 1.1's figures to the hundredth of a ps.

.. table:: Flow's final report against sign-off, run R24 and run R25 (ps)

   ===========  ======  ======  ========  ========  ==========
   Level        Corner  Check   Flow R24  Flow R25  Sign-off
   ===========  ======  ======  ========  ========  ==========
   rcp_tile     slow    setup   27.19     33.06     33.14
   rcp_tile     slow    hold    26.21     25.79     25.79
   rcp_tile     fast    setup   230.33    231.22    232.81
   rcp_tile     fast    hold    8.68      8.47      8.47
   komarno_rcp  slow    setup   28.06     26.11     23.96
   komarno_rcp  slow    hold    23.86     23.60     22.95
   komarno_rcp  fast    setup   188.16    185.26    180.87
   komarno_rcp  fast    hold    3.92      3.27      3.21
   ===========  ======  ======  ========  ========  ==========

The flow read the tile's setup at SS 5.95 ps below sign-off and now reads it 0.08 ps below. The top's
figures come nearer too: setup at SS from 4.10 to 2.15 ps above sign-off, and hold at FF from 0.71 to
0.06 ps. The rest of the top's setup difference was not traced (section 5).

``make handoff-check`` on the new hand-off passed every check at every level, mode and corner:

.. code-block:: text

   level        mode   corner     setup  sign-off    diff      hold  sign-off    diff
   rcp_tile     func   slow      33.06     33.14   -0.07     25.79     25.79   +0.00
   rcp_tile     func   typical    168.86    169.06   -0.20     15.24     15.25   -0.01
   rcp_tile     func   fast     232.26    232.81   -0.55      8.47      8.47   -0.00
   rcp_tile     shift  slow    1962.32   1962.55   -0.23     25.79     25.79   +0.00
   rcp_tile     shift  typical   2075.65   2075.85   -0.20     15.24     15.25   -0.01
   rcp_tile     shift  fast    2139.05   2139.60   -0.55      8.47      8.47   -0.00
   komarno_rcp  func   slow      20.86     23.96   -3.11     23.14     22.95   +0.19
   komarno_rcp  func   typical    121.23    123.18   -1.95     11.03     11.04   -0.01
   komarno_rcp  func   fast     181.03    180.87   +0.17      3.27      3.21   +0.06
   komarno_rcp  shift  slow     722.75    722.75   +0.00     23.14     22.95   +0.19
   komarno_rcp  shift  typical    800.55    800.62   -0.07     11.03     11.04   -0.01
   komarno_rcp  shift  fast     841.25    841.26   -0.00      3.27      3.21   +0.06
   hand-off read back: every check passed

The top's func setup at SS, 3.11 ps below sign-off, is the port path from ``out_ready`` to the main clock
gate, whose input delay counts from the hand-off SDC's one reference register. An OpenROAD session on the
same netlist and SPEF with the source SDC, which takes the mean clock arrival at each corner with sign-off's
procedure, read 23.96 ps, and with the hand-off SDC 20.93 ps. In run R24 the router's SPEF and the old
reference register happened to cancel on that path (+0.03 ps).

``make handoff-models`` passed, within 0.62, 0.38 and 0.26 ps without the port drivers and 1.47, 1.19 and
1.03 ps with them (limit 2.0 ps). ``make handoff-check-test`` failed its spoiled copy as it must, with the
five listed misses among others.

4 Estimates
===========

The placement and global-route estimates still follow the router's forecast of its own extraction, so
they keep their pessimism. On release 1.1's global-route databases the estimates below were read again in
a session like the global route stage's (whose own reports read 17.55 and -10.98 ps), and the routed
columns are the flow's final reports of runs R24 and R25.

.. table:: Global-route estimate against the routed extractions, release 1.1 (pF and ps at SS)

   ===========  ============  ==============  ==============  ===============
   Level        Figure        Global route    Router's        Sign-off's
                              estimate        extraction      extraction
   ===========  ============  ==============  ==============  ===============
   rcp_tile     capacitance   14.03           12.50           11.39
   rcp_tile     setup         15.74           27.19           33.06
   komarno_rcp  capacitance   76.53           71.17           66.93
   komarno_rcp  setup         -14.12          28.06           26.11
   ===========  ============  ==============  ==============  ===============

The tile's repairs before routing aimed at +5.0 ps on estimates that read 17.3 ps below the routed tile at
sign-off, and the tile was signed off at +33.14 ps. At the routed stages the flow read the tile 5.95 ps
below sign-off. Its routed repair round was not needed on either extraction, so no cells came of it. The
top's routed repair round ran for 17 slew violations alone, with the router's extraction in release 1.1 and
with OpenROAD's on the 6-thread routing of section 2. How much of the estimates' pessimism the router's
extraction engine accounts for was not separated, since the estimates also lie above the router's own
extraction. Estimates fitted to sign-off's extraction were not tried.

5 Not run
=========

- The full sign-off of either level was not run again, only its parasitics and slack checks. The
  layouts, GDS and netlists are release 1.1's, whose full sign-off is run R24's.
- The top was not rebuilt from synthesis with the Makefile's 8 threads. A clean build at 8 threads with
  this flow was not made, so whether it gives release 1.1's top layout again is not known.
- ``make measure`` was not run as a whole. ``measure-skew`` and ``measure-flat`` ran on the new SPEF files
  and passed. The power figures of run R24 rest on the router's extraction and were not measured again.
- The router's timer read the top's ``out_ready`` path at 21.77 ps with the source SDC, where OpenROAD read
  23.96 ps on the same views. That difference was not looked into, nor the rest of the top's difference
  between the flow's final report and sign-off.
