.. ---------------------------------------------------------------------------
.. r10_top_grid.rst: denser top grid for the static drop
.. ---------------------------------------------------------------------------

=============================
R10 Top grid for static drop
=============================

R9 left the top over its 2% share of static IR drop, with VDD at 3.17% and
VSS at 3.47%. The sign-off configuration did not yet give the bump sites, so
the first reading fed the grid at its 14 M8 edge pins and read 12.2% (R8).

1 Diagnosis
===========

The sign-off configuration now feeds each net at the modelled M9 bump sites
of the specification (27 VDD and 24 VSS sites, 40 um apart, each a 16 um pad
given as five points along its strap). With the R9 grid that gave 3.05% and
3.47%, and the pad model alone changed the figure by less than 0.1 point, so
the drop does not lie in M9. A map of the cells' M1 supply voltage in 20 x
10 um bins showed under 6 mV over the tiles and up to 22 mV in the spine,
worst at its west and east ends and beside the ring SRAMs. The spine's
current reaches M8 only through stacks where its M5 straps (10.8 um pitch)
cross an M8 strap of the same net (one every 20 um), and the stacks carry at
most seven rows of V6 cuts because of rule M6.W.2.

2 Fix
=====

The top grid's M5 straps go to a 5.4 um pitch and its M8 straps to a 10 um
pitch, which gives the spine four times as many stacks. M9 and the bump
sites are unchanged. The top was rebuilt from its floorplan in 2 minutes 12
seconds with 8 threads.

3 Result
========

The table below compares the two grids, each read by sign-off at the same
bump sites. The drop figures rest on the SRAMs' typical-only views and are
estimates.

.. table:: Grid before and after

   ========================  ================  ================
   Figure                    R9 grid           R10 grid
   ========================  ================  ================
   IR drop VDD               3.05%             1.07%
   IR drop VSS               3.47%             1.45%
   Setup, func, SS           +8.99 ps          -42.26 ps
   Endpoints missing setup   0                 1
   Router markers            0                 0
   Electrical                pass              pass
   ========================  ================  ================

The drop now meets the top's 2% share. One endpoint misses setup:
``pt_in_data[39]`` to ``u_passthrough.middle_data[39]``, whose net carries a
chain of 13 wire, slew and hold buffers after the routed repair. The denser
M8 straps and their stacks moved the west end's bus repeaters, and the
routed repair did not recover the path. It is listed in ``signoff/pending``
and is the next ECO's work. The whole sign-off of this layout is in
``signoff_komarno_rcp.txt``.

4 Whole sign-off
================

The whole sign-off of this layout (``signoff_komarno_rcp.txt``) passed 26
checks, left slack open on the one listed endpoint, and failed two more.
``clocks`` read 74.4 ps of port-register skew at SS against 47.2 ps and a
clock slew of 64.9 ps at TT against 60 ps, both at the 256 registers of the
west pass-through stage, whose branch of the tree the denser grid
lengthened. These stand in ``signoff/pending``. ``gatesim`` failed one run
from one random start, ``resets`` from seed 3 on the routed netlist, because
the testbench judged out_valid at the third edge after the first reset, the
edge at which the outputs take their reset values. The bench now arms its
checks at the fourth edge, and a ``--only gatesim`` run on the same layout
then passed 24 of 24. The whole run was not repeated after that fix.
