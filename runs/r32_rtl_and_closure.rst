.. ---------------------------------------------------------------------------
.. r32_rtl_and_closure.rst: release 2.0's RTL changes and closure
.. ---------------------------------------------------------------------------

========================================
R32 Release 2.0 RTL changes and closure
========================================

This run made the two RTL changes of release 2.0 (block specification, section 13.4), took both levels
to sign-off at 833 ps, and mended what sign-off found. It started from run R31 and ended at commit
f027313 (release 2.0), whose layout is that of release 2.0. The tile ran at 4 threads and the top at 8. Every top
figure that touches an SRAM rests on the SRAMs' typical-only views and is an estimate.

1 Tile: two sums of product pairs
=================================

Each lag now registers two 17-bit sums of product pairs in place of four 16-bit products (commit 2cc5fe0),
which removes 360 of the tile's 2,368 flip-flops. The locked testbench passed its 16 runs on the new RTL
before the layout was built. The product stage absorbs the pair's add into the multiplier's partial
products, and the tree becomes a 2-input add, so both stay within the period:

.. table:: Tile at 833 ps, before and after the change

   ==============================  ==============  ==============  ==============
   Figure                          R31 (products)  Pairs, default  Pairs, high
   ==============================  ==============  ==============  ==============
   Synthesized cells / area        14,807 / 2,159  13,937 / 2,008  13,226 / 1,962
   Flip-flops                      2,368           2,008           2,008
   Routed cell area                2,522.8 um2     2,328.8 um2     2,315.6 um2
   Utilization (band 56% to 60%)   61.61%          56.87%          56.55%
   Placed cells (own)              \-              15,153          14,705
   Hold buffers                    \-              169             138
   Setup SS / hold FF (flow)       +30.56 / +5.18  +28.71 / +6.76  +31.93 / +8.99
   SLVT share                      17.19%          25.79%          27.26%
   ==============================  ==============  ==============  ==============

At the synthesis's default effort the tile held 15,153 placed cells of its own, above release 1.1's limit
of 14,800 that the project's measurement keeps. At high effort, which is kept (``tools/tools.mk``), it
held 14,705. The tile's worst setup paths after routing are the pair stage and the tree, +31.9 to +32.4 ps,
then the rotator at +34.0 ps. Sign-off of this tile: PASS, +31.95 ps setup at SS.

The tile was not clocked later at its tree registers (design review R18), because no stage missed.

2 Top: out_ready off the output registers' gate
===============================================

The output registers' clock gate now opens on a pending beat, and a hold select on out_valid and
out_ready keeps the registers while the port stalls (commit 281fe46, design review R19). With the old
enable the top's worst path was out_ready to that gate (+12.97 ps after the tree in run R31, +25.19 ps in
the flow's final report). With the new one out_ready reaches the hold select of the 65 output registers,
+21.74 ps in the flow's final report, and no clock gate. ``make proof-collector`` proves the collector's
ports equal to release 1.3's.

3 Top: release 1.3's pins
=========================

Placed again, the top put the ingest, output stream and register port pins in another order along their
edges (the output stream's span grew from 65.87-70.72 to 64.21-72.66 um), so the SoC would have had to wire
the block again. The pins are now placed from a table made from release 1.3's final top DEF
(``flow/komarno_rcp/pins_release.tcl``, commit cd88ee2), so that every pin stands in release 1.3's order,
place and layer. Three builds followed:

.. table:: The top with release 1.3's pins

   ==========================================  =============  ==============  ==============
   Figure                                      Placer's pins  1.3's pins      1.3's pins, no
                                                                              hold repair on
                                                                              global routes
   ==========================================  =============  ==============  ==============
   Setup SS, flow's final report               +23.50 ps      +15.24 ps       +17.39 ps
   Setup SS, sign-off                          not run        -9.20 ps (a),   +7.78 ps
                                                              +4.03 ps (b)
   Hold FF, sign-off                           not run        +3.25 ps (b)    +3.12 ps
   Hold buffers (cap 2,000)                    1,019          2,128           1,832
   Hold buffers at pass-through / ingest D     461 / 97       924 / 513       729 / 498
   ==========================================  =============  ==============  ==============

(a) with the routed repair aimed at 0 ps, (b) aimed at 15 ps. Sign-off found three endpoints at up to
-9.2 ps in (a):

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 168 s
         fail setup/func/SS: -0.009195 ns (at least 0), pt_in_data[194] to u_passthrough.middle_data[194]$_DFF_P_/D; 3 of 18000 endpoints miss, by 0.01585 ns in all

The path is a pass-through input with two HB4 hold buffers, 318 ps of delay at SS, and 194 ps of hold slack
left at FF. Sign-off and the flow take the port's 420 ps from different reference registers for the mean
arrival (u_ingest.entry0_data[125], 407.2 ps, and a collector FIFO register, 396.0 ps), 11 ps apart. The
routed repair round repaired setup only below 0 ps, to 0 ps; it now repairs below a margin of the level's
own, 15 ps at the top and 5 ps in the tile (commit b4cf808), which gave (b). The tile's layout did not
change (same GDS).

Build (b) passed sign-off, but the project's measurement counted 2,128 hold buffers at the top, over the
cap of 2,000. On its global-route estimates the top found up to 1,002 hold misses, as deep as -72 ps at
the pass-through's input registers. The router's setup repair there mended hold as it went (1,022 buffers
in four rounds), and the stage's own hold repair then added 318 more. Much of that padding the routed
extraction did not need: the failing path of (a) kept 194 ps of hold slack at FF. Leaving setup repair's
clock-tree changes out on global routes (``-skip_last_gasp``) changed none of these counts, so the misses
come from the route stage's estimate, not from the repair. The stage's own hold repair is now off at the
top (``route_hold_repair``, commit 872859a): 1,832 hold buffers, and the routed repair round mends what the
extraction finds.

4 Sign-off
==========

Both levels of commit f027313 gave SIGNOFF PASS, the top with ``--record`` (the tile's record of commit
0aa9d70 stands, its layout unchanged):

.. code-block:: text

   SIGNOFF PASS rcp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS komarno_rcp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. table:: Sign-off figures of release 2.0, run R32

   ==================================  ===================  ===================
   Figure                              rcp_tile             komarno_rcp
   ==================================  ===================  ===================
   Setup func SS / hold func FF        +31.95 / +8.99 ps    +7.78 / +3.12 ps
   Setup shift SS / hold shift FF      +2,001.9 / +8.99 ps  +570.3 / +3.12 ps
   Worst setup path at SS              pair_real to tree    pt_in_data[131] to
                                                            middle_data[131]
   Port register skew at SS            9.7 ps               12.4 ps (limit 41.7)
   Clock slew at TT                    34.7 ps              34.7 ps (limit 60)
   IR drop VDD / VSS                   0.34% / 0.39%        1.38% / 1.47%
   Mutants all / control               100% / 95%           100% / 100%
   Lines / branches                    100% / 100%          100% / 99.7%
   ==================================  ===================  ===================

The project's measurements (``make measure``) of the same build all passed: utilization 56.55%, SLVT
27.26% and 2.06%, gated flops 99.72%, hold buffers 138 and 1,832, placed cells 14,705 and 23,733,
broadcast reach 190.9 um, spares 2.38% and 2.47% with a spare flip-flop within 12.23 and 27.27 um, power
96.77 mW of cells and 117.53 mW in all at full load (estimate), idle 2.72%, two channels 27.55% of cells
and 28.39% in all (estimate), port-register skew 10.3 ps at SS, flat timing +17.20 ps setup at SS and
+2.79 ps hold at FF, every scan chain shifting, and the four-state check.

5 Not checked
=============

The tile's tree registers were not clocked later (not needed). The flow's port-budget reference register
still differs from sign-off's; the margin covers it, and the cause is left as it is.
