.. ---------------------------------------------------------------------------
.. r30_release_1_3.rst: release 1.3, clean builds, release runs and hand-off
.. ---------------------------------------------------------------------------

==================
R30 Release 1.3
==================

Release 1.3 is built from commit 4feceba. That commit holds release 1.2's RTL, testbench, constraints and
flow, the fix of run R29 (eco/, flow/metal_fix.tcl, flow/komarno_rcp/cfg_err.tcl, scripts/eco/, mk/eco.mk,
signoff/komarno_rcp_eco.toml) and the sign-off record of komarno_rcp_eco from run R29. ``make signoff`` ran
on a fresh clone of it, placed beside the locked limits, testbench and RTL so that the lock check runs, with
an empty build folder, and rebuilt the tile and the top from the RTL, checked the top's start digest, made
the fix and signed off all three configurations. A second fresh clone with an empty build folder of its own
ran ``make gds fix-gds``. Every figure of the top that touches an SRAM rests on the SRAMs' typical-only
views and is an estimate.

1 Two builds of the release commit
==================================

Both builds gave the same files byte for byte, which are also those of the development run R29. The start
of the fix, release 1.2's final top DEF, has release 1.2's digest in both, as make checked before the fix
ran.

.. table:: Release 1.3 layout, SHA-256 of both builds

   =================  ====  ==================================================================
   Level              File  SHA-256 (first and second build)
   =================  ====  ==================================================================
   rcp_tile           GDS   b8fd4d020a089b4f6f335239645edd1f92a60d243b1b0f8280ad0c8138f5de7f
   komarno_rcp start  DEF   23bab6c0eb8b519ac50577e39270dbe14d8f32ec240cf8c93a04e0800545ae49
   komarno_rcp start  GDS   df7ed3ac9f0cb8fa698654ad1eed50031498b71c71d9724fd7f6c112418a468f
   komarno_rcp fixed  DEF   ab3c50dd7bafcfd278b92a10896d0662e3c367de52a3ef7f7f4e8e39cfeab9ca
   komarno_rcp fixed  GDS   6fba9ac37e94f7261de31c8fc4355ffbc3769359d30ddd56104e6ae0a26095ac
   =================  ====  ==================================================================

The tile's GDS and the start's DEF and GDS are release 1.2's (run R28). The second build took 6 min 47 s of
wall time on 15 cores beside the first.

2 Clean build and sign-off
==========================

``make signoff`` gave ``SIGNOFF PASS`` for the tile, the top and the fixed top, then ran the project's own
measurements on the fixed top and the floorplan check, which passed, and ended with status 0 after
54 min 8 s of wall time. The lock check passed in each run, and the record check held each run's figures
within 2% of ``runs/signoff.csv``. ``signoff run --release`` then ran on the same build for each
configuration in turn, each with its own output folder.

.. code-block:: text

   make signoff
   SIGNOFF PASS rcp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS komarno_rcp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS komarno_rcp_eco: 31 passed; not applicable: antenna, rebuilt, faults
   signoff run --release
   SIGNOFF PASS rcp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS komarno_rcp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS komarno_rcp_eco: 31 passed; not applicable: antenna, rebuilt, faults

The three release runs took 37 min 32 s in all, one after the other. The release runs judge the main
testbench alone; the tile's control mutants are caught at 16 of 20 there as in releases 1.0 to 1.2, and
the top's and the fixed top's at 20 of 20. The floorplan check of ``make signoff`` reads the placed
databases, which the fix leaves as they are.

.. table:: Release 1.3 figures

   ================  ========  =======  =======  ========  =====  ======  ========
   Configuration     WNS ps    TNS ps   Hold ps  Overflow  DRC    Cells   Area um2
   ================  ========  =======  =======  ========  =====  ======  ========
   rcp_tile          +34.58    0.00     +7.42    0         0      14,698  2,336.9
   komarno_rcp       +8.81     0.00     +3.38    0         0      22,751  4,261.2
   komarno_rcp_eco   +8.81     0.00     +3.38    0         0      22,751  4,261.2
   ================  ========  =======  =======  ========  =====  ======  ========

The fixed top's frozen check found no cell moved, resized, added or removed and 23 nets rerouted, and kept
V0, V7, M8, V8, M9, V9 and Pad unchanged; its equivalence and RTL checks proved the fixed netlist equal to
the patched RTL's synthesis and to the patched RTL. The own measurements of the fixed top passed, with the
figures of run R29: 9 spares used and 887 left (share 2.49%, reach 27.11 um), every chain shifting its
pattern with chain 17 at 2,552, 26,678 scan flip-flops, 1,047 hold buffers and 22,751 placed cells at the
top, gated flip-flops 99.75%, idle and two-channel power 2.14% and 27.15% of full load, flat timing +13.87
ps setup at SS and +2.78 ps hold at FF. The sign-off excerpt is ``runs/signoff_komarno_rcp_eco.txt``, and
the power excerpts ``runs/power_full.txt``, ``runs/power_partial.txt`` and ``runs/power_idle.txt`` come
from the fixed top with the patched workload; their figures equal release 1.2's.

3 Hand-off
==========

``make handoff`` (45 s), ``make handoff-check`` (39 s), ``make handoff-models`` (26 s) and ``make
handoff-check-test`` (52 s) ran on the release build and passed. The hand-off holds release 1.2's tile and
the fixed top; the check reads the top back against sign-off's run of komarno_rcp_eco.

.. code-block:: text

   level        mode   corner     setup  sign-off    diff      hold  sign-off    diff
   rcp_tile     func   slow       34.55     34.58   -0.04     24.96     24.95   +0.01
   rcp_tile     func   fast      239.09    239.52   -0.43      7.01      7.42   -0.41
   komarno_rcp  func   slow        7.10      8.81   -1.71     25.06     25.17   -0.11
   komarno_rcp  func   fast      169.29    169.65   -0.36      3.33      3.38   -0.05
   komarno_rcp  shift  fast      861.66    861.66   +0.00      3.33      3.38   -0.05
   hand-off read back: every check passed

The tile's models lie within 0.55, 0.41 and 0.31 ps of the routed tile at its ports (1.16, 0.92 and 0.90 ps
with the port drivers), as in release 1.2. The spoiled hand-off failed all its faults. The top's GDS in the
hand-off is the fixed top's (6fba9ac3...), and its LEF equals release 1.2's.

4 Not run or open
=================

The DRC windows that hold the fix's wiring were drawn on the fixed layout in run R29, whose layout equals
this one; the other 147 undrawn top windows of release 1.2 stay open (run R26). The open items of release
1.2 stand, and the README lists them with those of the fix.
