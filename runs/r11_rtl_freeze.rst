.. ---------------------------------------------------------------------------
.. r11_rtl_freeze.rst: last RTL changes before the freeze
.. ---------------------------------------------------------------------------

================
R11 RTL freeze
================

The RTL is frozen at commit 63f35b5. The runs of R8 and R9 called for the two
RTL changes below, and no later run or test has called for another.

.. table:: RTL changes before the freeze

   ======================  ==================================================  ================================
   File                    Change and reason                                   Seen in
   ======================  ==================================================  ================================
   rtl/rcp_correlator.sv   The unload assertion was removed. It fired on the   top sign-off R8, gatesim, seeds
                           random start of gate-level runs before reset, and   2 and 3 of every run
                           the testbench checks every bin against the model.
   rtl/rcp_collector.sv    The skid register's clock gate no longer takes      top sign-off R8, setup -4.3 ps
                           out_ready into its enable, which missed setup at
                           the gate by 4.3 ps at SS. The skid then also loads
                           while out_ready is high, where its copy is unused.
   ======================  ==================================================  ================================

After the freeze the testbench changed twice (R9 and R10: ingest transfers
and the first reset's checks are judged only once reset has acted), and the
layout, grid and constraints changed; the RTL did not.
