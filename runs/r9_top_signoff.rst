.. ---------------------------------------------------------------------------
.. r9_top_signoff.rst: top sign-off after the fixes of R8
.. ---------------------------------------------------------------------------

==================================
R9 Top sign-off, second and third
==================================

The top was built again from synthesis on the routed tile's views with the fixes of R8 and the three
below, with 6 and then 8 threads, in about four minutes each, and signed off with ``--record``.

1 Fixes after the first sign-off
================================

- **M6 width at the supply stacks (drc M6.W.2, 95 markers).** A stack from M5 to M8 left on M6 a pad as
  tall as the 1.6 um M8 strap, and M6 may be at most 0.64 um tall across its direction. The stacks now
  hold at most seven rows of V6 cuts (about 0.55 um).
- **Slew on the tiles' scan_en (297.8 ps against 285.6 ps).** The timer propagates no slew on a net held
  by case analysis, so the flow saw none. The routed repair now frees ``scan_en`` and ``test_mode`` while it
  counts and repairs slews, and keeps 10% of each limit in hand: it found 42 misses and left none.
- **End-of-line misses at the tile pins (routing, 2,260 markers).** The abstract repeated every pin, and
  the wire that leaves it, as obstruction, so sign-off's checker read the top's wire on a pin as a miss
  against the block. Obstruction shapes that touch a signal pin now join that pin. The second sign-off
  showed the same join on the supply pins shorting VDD to VSS through the cells' M1 shapes (routing and
  lvs, one short at 43.16, 8.92 um inside ``u_tile4``), so supply pins are now left alone.

Moving the collector's two clock gates beside ``out_ready`` was tried on a copy and made the gate's slack
worse (-9.8 to -25.9 ps), because the longer gated branch clocks the gate earlier still; it was dropped.
With the other fixes the path met.

2 Figures
=========

The table below compares the three sign-offs of the top.

.. table:: Top sign-off runs

   ====================  ===========  ===========  ===========
   Figure                R8 (run 1)   R9 (run 2)   R9 (run 3)
   ====================  ===========  ===========  ===========
   setup ps, SS          -4.31        +24.94       +8.99
   hold ps, FF           +9.74        +6.78        +9.57
   clock slew ps, TT     58.6         51.8         57.8
   port skew ps          26.5         21.2         39.1
   router markers        2,260        0            0
   drc markers           95           0            0
   shorts                0            1            0
   IR drop %             12.2         17.8         3.47
   placed cells          37,683       35,632       36,784
   ====================  ===========  ===========  ===========

3 Open
======

Run 3 passed every check but ``ir``: SIGNOFF FAIL on ``ir`` alone, which stands in the pending list. Runs 1
and 2 fed the grid only at its 14 M8 pin shapes on the west and east edges (12.2% and 17.8%). Run 3 takes
the plan's 27 VDD and 24 VSS bump sites on M9 from the configuration, and reads 3.17% on VDD (22.2 mV at
``rebuffer25016``, 311.1, 81.8 um) and 3.47% on VSS (24.3 mV at ``u_ingest_ram6``), against the top's 2%
share. The M8 and M9 mesh at a 20 um pitch, and the M5 stacks now cut to seven rows of V6, are too thin
near the east SRAMs; a denser mesh or more cuts on separate stacks is the next step. The top is therefore
not signed off. Its figures rest on the SRAMs' typical-only views and are estimates.
