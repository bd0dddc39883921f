.. ---------------------------------------------------------------------------
.. r13_clock_trunk.rst: scripted clock trunk tried at the top
.. ---------------------------------------------------------------------------

=============================
R13 Scripted clock trunk
=============================

The plan's first clock structure, a scripted trunk along the spine, was tried on the placed top of run R12
and taken through the clock tree stage, where its figures are read. The trial ran in a copy of the build
with 8 threads and did not reach routing.

1 Trial
=======

The clock script placed a root buffer (BUFx16f) at the centre of the spine on the port's net. Its output
net, with a non-default rule of double width and spacing, ran the length of the spine to six tap buffers,
one at each end and one in the middle of each column. Each of the 144 sinks of the port's net (85 clock
gates, 8 tile clock pins and 51 flip-flops) moved to the nearest tap. The tree builder then built a tree
below each tap and below each clock gate's output, all listed as clock nets, with the settings of run R12.

2 Result
========

The table below compares the trial with the tree builder's single tree of run R12, at the clock tree stage,
both corners in one session.

.. table:: Clock tree stage, trunk against single tree

   ======================================  ===============  ===============
   Figure                                  Single tree      Trunk
   ======================================  ===============  ===============
   Spread of clk_core register arrivals    84.2 ps          562.2 ps
   Setup, slow corner                      +23.5 ps         -80.2 ps
   Setup TNS, slow corner                  0                -1,514.8 ps
   Hold, fast corner                       +6.9 ps          -136.3 ps
   Hold buffers after the tree             3,507            6,147
   ======================================  ===============  ===============

The tree builder balances the branches behind a clock gate only inside a tree that it builds from one root.
With the trunk each tap and each gate had a tree of its own, none balanced against another, and the
latest register (u_collector.g_record[4].entry[12]) was clocked 704 ps after the port, against 517 ps at
most with the single tree. Hold repair stopped with misses left (RSZ-0064).

3 Decision
==========

The single tree stays, and the specification's clock structure (section 8) now describes it with this
trial as the reason. The trunk's script is not kept in the flow. Routing, sign-off and the port-register
skew were not run for the trial.
