.. ---------------------------------------------------------------------------
.. r15_sram_clock_schedule.rst: SRAM clocks scheduled ahead of their input registers
.. ---------------------------------------------------------------------------

==============================================
R15 SRAM clocks ahead of their input registers
==============================================

The top's clock script now clocks each SRAM ahead of the flip-flops that drive its inputs, where their hold
needs it, instead of leaving the hold repair to pad every input. The trial ran at LAGS = 4 on the placed top
of run R12, which is unchanged up to detailed placement, with 6 threads, and was taken to GDS. The R12 flow
was rebuilt beside it with 6 threads and gave the R12 figures to the picosecond, so the two columns of the
tables below differ by the clock script alone. Every figure that touches an SRAM rests on its typical-only
Liberty view with the 10% derate and is an estimate.

1 Cause
=======

Since R8 the SRAM clock pins are taken off before the tree and put back after it on their gated nets, each
through a BUFx4 beside the pin. The tree reaches each SRAM's clock gate about when it reaches the registers
(213 to 226 ps at FF), so the gate, the BUFx4 and the pin's wire land every SRAM 35 to 52 ps after its
input registers, against a hold time of 50 ps at every corner. In R12, 385 SRAM inputs missed hold after the tree, and the hold
repair started at::

    0 |       0 |       0 |            0 |    +0.0% | -84.211 | -24778.000 | u_tap_store.u_tap_ram0.u_ram/wd_in[18]

The hold buffers that end at an SRAM input were counted in the databases of R12: 879 of 3,549 after the
tree, 1,248 of 6,350 after global route, and 1,257 of 6,830 in the routed top. Most of the others sit at
the pass-through and ingest inputs, whose minimum input delay of 0 is counted from the port registers'
mean arrival, and on scan inputs. The SRAMs are therefore about a quarter of the hold repair, not most of
it as run R8 put it.

2 Fix
=====

The clock script finds the SRAMs by their Liberty views (a memory group) and their clock pins by the
Liberty clock flag, so it names no master, pin or instance. After the tree and the reconnection it reads,
for each SRAM clock pin, the worst hold slack of the inputs that the pin checks (FF) and the worst setup
slack of those inputs and of the gate's enable (SS). A pin whose inputs keep less than 25 ps of hold gets
its gate's clock pin moved from the leaf net to a tap buffer (BUFx8) on a tree net above it. The script
walks up the tree through buffers, places the tap at that net's pin nearest the gate, and times each level
until one takes more setup than the slack less 120 ps. Among the levels that give hold its 25 ps, it takes
the lowest whose tap wire is within 10 um of the shortest, since a tap wire toggles every cycle and a long
one crowds the tree's routes. Each gate stays beside its SRAM, and the tree itself is not rebuilt.

The table below gives the schedule from ``clock_tree_sram_clocks.txt``, in ps on placement wires. The gain
is how much earlier the gate's clock pin is reached.

.. table:: SRAM clock schedule, clock tree stage

   =============================  =====  =======  ======  =========================  =======  =======  =====
   SRAM                           Pin    Hold FF  Needed  Clock net                  Gain FF  Gain SS  Wire
   =============================  =====  =======  ======  =========================  =======  =======  =====
   u_ingest_ram0.u_ram            rclk   -25.4    50.4    clknet_4_0__f_clk_core     55.3     106.8    14 um
   u_ingest_ram0.u_ram            wclk   -65.5    90.5    clknet_0_clk_core          142.8    263.7    34 um
   u_ingest_ram1.u_ram            rclk   -44.6    69.6    clknet_leaf_5_clk_core     76.9     151.9    8 um
   u_ingest_ram1.u_ram            wclk   -53.1    78.1    clknet_2_0__f_clk_core     102.4    196.2    27 um
   u_ingest_ram2.u_ram            rclk   +19.7    5.3     clknet_leaf_6_clk_core     72.9     151.7    5 um
   u_ingest_ram2.u_ram            wclk   -0.7     25.7    clknet_leaf_6_clk_core     71.3     148.7    4 um
   u_ingest_ram3.u_ram            both   +27.9    \-      its leaf                   \-       \-       \-
   u_ingest_ram4.u_ram            rclk   -46.0    71.0    clknet_0_clk_core          138.4    258.4    39 um
   u_ingest_ram4.u_ram            wclk   -66.8    91.8    clknet_0_clk_core          143.4    272.0    39 um
   u_ingest_ram5.u_ram            rclk   -1.9     26.9    clknet_5_0__f_clk_core     38.5     83.0     3 um
   u_ingest_ram5.u_ram            wclk   -21.4    46.4    clknet_4_2_0_clk_core      50.3     105.2    8 um
   u_ingest_ram6.u_ram            rclk   +38.2    \-      its leaf                   \-       \-       \-
   u_ingest_ram6.u_ram            wclk   +11.6    13.4    clknet_6_0__f_clk_core     20.4     45.7     3 um
   u_ingest_ram7.u_ram            both   +60.1    \-      its leaf                   \-       \-       \-
   u_tap_store.u_tap_ram0.u_ram   clk    -72.8    97.8    clknet_1_0__f_clk_core     108.8    217.5    88 um
   u_tap_store.u_tap_ram1.u_ram   clk    -22.0    47.0    clknet_1_0__f_clk_core     124.5    233.2    21 um
   =============================  =====  =======  ======  =========================  =======  =======  =====

Thirteen of the 18 gates moved. On placement wires the moved gates left at least 153 ps of setup slack at
their SRAM inputs and enables (``u_tap_store.u_tap_ram1``). The script stops the stage with an error when
it finds no SRAM clock pin. With the memory group taken out of the two SRAM views in a scratch copy of the
platform, the stage stopped there.

3 Figures
=========

The table below compares the rebuilt R12 flow with R15. Setup is read at SS and hold at FF, both corners in
one session, except for the sign-off rows, which come from R12's sign-off and from
``signoff run signoff/komarno_rcp.toml --only slack,electrical`` and ``--only clocks`` on R15. Cells are
standard cells without well taps and fill.

.. table:: Before and after

   ================================================  ================  ================
   Figure                                            R12               R15
   ================================================  ================  ================
   Hold buffers after the tree                       3,549             2,830
   \... of which end at SRAM inputs                  879               0
   Hold buffers added at global route                2,806             2,507
   Hold buffers in the routed top                    6,830             5,337
   \... of which end at SRAM inputs                  1,257             0
   Top cells after the tree                          27,219            26,431
   Top placed cells, routed                          33,285            31,702
   Setup, hold after the tree                        +23.48, +6.93     +30.19, +6.92
   Setup, hold at global route                       -0.95, +2.02      +18.45, +7.94
   Setup, hold after routed repair                   +30.63, +6.88     +30.17, +6.54
   Routed repair round                               480 hold buffers  not needed
   SRAM inputs, least setup, hold (routed)           +30.6, +24.6      +102.5, +38.9
   SRAM read data, least setup (routed)              +284.8            +482.4
   Sign-off setup, SS                                +29.17            +26.93
   Sign-off hold, FF                                 +6.49             +4.87
   Sign-off clock slew, TT (limit 60 ps)             36.3 ps           39.5 ps
   Sign-off port-register skew, SS (limit 47.2 ps)   20.1 ps           16.7 ps
   Power, TT, clock gates held open                  89.8 mW           89.6 mW
   \... hold buffers                                 1.46 mW           0.91 mW
   \... clock group, tap buffers included            10.48 mW          10.53 mW
   Power, TT, activity propagated from 0.1           44.7 mW           44.6 mW
   ================================================  ================  ================

The power rows are estimates from ``report_power`` on each routed database with its own extraction, in a
scratch session. The project's measured power (measure-power) was not run. With the default activity the
enables of the two netlists take different activities, so the second row compares the totals only.

The worst setup path at sign-off is now ``out_ready`` to ``u_collector.u_main_gate.u_icg/ENA`` (+26.9 ps),
which read +43.3 ps on R12's flow extraction. Its port budget is counted from a register near the mean
arrival, whose arrival and the buffering of ``out_ready`` both changed. The worst hold at sign-off is ``cfg_write`` to
``u_cfg_port.held_write`` (+4.87 ps, clk_cfg). Neither path touches an SRAM.

4 Trials
========

The table below gives the trials of the level rule: the hold buffers added after the tree and at global
route, those that end at SRAM inputs after global route, and setup at SS on global routes.

.. table:: Trials of the level rule

   =====  ================================  ======  =====  ===========  ===========  ===============  =========
   Trial  Level taken                       Target  Tap    Hold, tree   Hold, route  SRAM, after GR   Setup GR
   =====  ================================  ======  =====  ===========  ===========  ===============  =========
   R12    gate on its leaf                  \-      \-     3,549        2,806        1,248            -0.95
   1      lowest that meets hold            25      BUFx8  2,915        2,628        7                -41.77
   2      lowest that meets hold            15      BUFx8  2,972        2,466        51               +19.20
   3      lowest that meets hold            35      BUFx8  2,921        2,367        0                -21.49
   4      lowest that meets hold            25      BUFx4  2,895        2,577        26               -12.64
   5      shortest tap wire                 25      BUFx8  2,869        2,350        0                +1.03
   6      shortest within 10 um, other      25      BUFx8  2,831        2,173        0                +4.56
          pin order
   R15    shortest within 10 um             25      BUFx8  2,830        2,507        0                +18.45
   =====  ================================  ======  =====  ===========  ===========  ===============  =========

The misses at global route in trials 1, 3 and 4 lie on collector paths, from the FIFO read pointers to
``skid_data`` and ``out_data``, not on SRAM paths. Their capture clock passes the far end of
``clknet_leaf_6_clk_core``, a net from x = 179 to 291 um. Its slew at ``clkbuf_3_5__f_clk_core/A`` reads 45
to 47 ps at SS on placement wires, 52 ps on R12's global routes, and 68 to 84 ps on those of trials 1, 2
and 5, where it was measured. The later skid clock then drew hold buffers onto the ``skid_data`` inputs,
which end the failing setup paths. In trial 1 tap wires of 72 and 89 um to the tap SRAMs ran through the
same part of the spine. Trial 6
differs from R15 only in the order in which the SRAM clock pins were taken, and still read 14 ps less at
global route. It was taken to sign-off too: +19.98 ps setup, +7.85 ps hold, 40.8 ps clock slew and 14.0 ps
port skew, all passing.

The taps load the upper tree a little. After the clock tree stage of R15 the flops' mean arrival is
1.7 ps later at FF and 2.6 ps later at SS than in R12, and the stage added 160 more hold buffers at flop
inputs (2,830 against 2,670). In trial 1 such a shift changed the register that the port budgets count
from, which read the port inputs about 7 ps earlier at FF.

5 At six lags
=============

The same script ran at LAGS = 6 on the layout of run R17 (tile 1,440 x 196, top 359.64 x 143.64 um). For
the column before, the top was built once more from the same netlist and placement with the clock script
and settings of commit 0d956f1, which hang each SRAM clock pin on its gate's leaf. Hold buffers are counted
by name in the routed DEF, and those at SRAM inputs by walking back from each SRAM input pin through hold
buffers. Power is the project's own measurement (measure-power) at TT with the workload's activity, and the
SRAM share rests on typical-only views, so the totals are estimates.

.. table:: Before and after at LAGS = 6

   ================================================  ================  ================
   Figure                                            Gate leaf         Scheduled (R17)
   ================================================  ================  ================
   Hold buffers after the tree                       3,092             2,529
   Hold buffers added at global route                2,830             2,931
   Hold buffers added by the routed repair           182               105
   Hold buffers in the routed top                    6,104             5,566
   \... of which end at SRAM inputs                  638               11
   Top placed cells, routed                          35,222            34,774
   Setup SS, hold FF, final flow stage               +38.29, +10.66    +37.95, +10.45
   Full-load power, standard cells                   89.19 mW          89.28 mW
   Full-load power, total (estimate)                 107.51 mW         107.61 mW
   ================================================  ================  ================

The schedule removes nearly every hold buffer at the SRAM inputs, 627 of 638, but the top keeps most of its
hold repair, which sits at the pass-through and ingest port inputs and on scan inputs as at LAGS = 4. Global
route added about 100 more buffers with the schedule than without, on flop inputs. The saving is 538 hold
buffers and 448 placed cells, about 1.3% of the top's cells, and the measured power does not change within
0.1 mW.

6 Risks and what was not run
============================

- The outcome at global route moves by tens of picoseconds with small changes in the taps, through the
  global routes of ``clknet_leaf_6_clk_core`` and the port budgets' reference register. The routed result
  passed, but the margin at global route is not a property of the rule.
- Both ``u_ingest_ram2`` gates hang on ``clknet_leaf_6_clk_core``, the long net above, and add two tap
  loads to it.
- The tap wire of ``u_tap_store.u_tap_ram0`` is 88 um. Its gate's clock pin reads 31.3 ps at TT.
- Sign-off hold at FF fell from +6.49 to +4.87 ps at a clk_cfg port input that the change does not touch.
- Only the slack, electrical and clocks checks of sign-off were run, each with its own output folder. No
  whole sign-off, DRC, LVS, IR drop, equivalence, gate-level simulation, flat timing or the project's own
  measurements were run, and the views of the top were not written.
- Sections 1 to 4 ran at LAGS = 4 on the R12 layout. Section 5 repeats the comparison at LAGS = 6 without
  the level trials.
- Section 8 of the specification describes the schedule since run R17.
