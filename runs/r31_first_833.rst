.. ---------------------------------------------------------------------------
.. r31_first_833.rst: both levels at 833 ps, first build
.. ---------------------------------------------------------------------------

======================================
R31 Both levels at 833 ps, first build
======================================

This run built both levels of release 1.3's design at the new period, with the constraints and design files
of commit bce9aff (clk_core at 833 ps, 25.0 ps setup uncertainty, 416.5 ps each side of the top-to-tile
paths, CFG_ERR from the RTL) and release 1.3's flow and settings. The tile went to GDS, the top through its
clock tree on views of that tile. The tile at 4 threads, the top at 8. Every top figure that touches an SRAM
rests on the SRAMs' typical-only views and is an estimate.

1 Worst paths
=============

The plan expected the tile's product-to-tree path to miss by about 72 ps and the top's out_ready path by
about 100 ps. Neither missed. Synthesis at 833 ps built faster logic than at 943 ps, and the repair after the
clock tree did the rest. The flow's slack after the tree, both corners in one session:

.. table:: Worst setup paths at SS after the clock tree, run R31

   ======  =====================================================================  ==========
   Level   Path                                                                   Slack
   ======  =====================================================================  ==========
   tile    u_scaler.out_real[8] to u_rotator.real_high_cosine[12]                 +24.36 ps
   tile    u_correlator.taps[18] to u_correlator.product_imag[1][2][14]           +25.37 ps
   tile    u_correlator.product_imag[0][0][0] to u_correlator.tree_imag[0][17]    +26.77 ps
   top     out_ready to u_collector.u_main_gate (enable)                          +12.97 ps
   top     u_collector.current_final to a FIFO's read_data                        +20.00 ps
   top     a FIFO's read_ready to u_collector.credit_ok                           +24.14 ps
   ======  =====================================================================  ==========

Their causes:

- **Rotator.** The scaled bin times a 13-bit sine or cosine in one stage, with the sum's carry chain. It is
  the tile's worst path at each stage and +30.56 ps after routing.
- **Products.** Each tap register drives the 12 multipliers of its tap (fan-out from ``taps[18]``), and the
  8 by 8 multiply fills the rest of the period.
- **Tree.** Four 16-bit products summed in one stage, +32.56 ps after routing.
- **out_ready.** The output registers' clock gate takes its enable from out_ready through 81 ps of logic. The
  gate is clocked 273.7 ps after the clock port, 140 ps before the port registers' mean arrival (414.1 ps),
  from which the port's 510 ps budget counts, so the path has 298 - 140 ps less the gate's 61 ps setup.
- **Collector control.** The pass record's final flag selects the FIFO read data, and the FIFOs' ready
  flags feed the credit comparison of every channel.

Hold at FF after the tree was +8.59 ps in the tile (a bin_data register into the rotator's sticky bit) and
+3.24 ps at the top (in_data into the ingest port registers).

2 Tile area
===========

The tile routed at +30.56 ps setup at SS and +5.18 ps hold at FF, but its cells took 61.61% of the core less
taps against the band of 56% to 60% (``make measure-util``). Synthesis spent the time that the period took:
2,158.8 um2 and 14,807 cells, against 2,047.6 um2 and 13,519 cells at 943 ps. The steps after synthesis grew
by as much as in release 1.3 (block specification, section 13.2).

Six builds tried to recover the area by the implementation alone, each from the same RTL and each to the
routed tile:

.. table:: Tile area attempts at 833 ps, run R31

   ======================================================  ===========  ========  =========  ======
   Build                                                   Synthesized  Routed    Setup SS   SLVT
   ======================================================  ===========  ========  =========  ======
   Release 1.3 flow (first build)                          2,158.8      61.61%    +30.56     17.19%
   Synthesis at high effort                                2,113.1      60.71%    +21.36     18.27%
   Synthesis at maximum effort                             2,113.1      60.71%    +21.36     18.27%
   Synthesis for 900 ps, layout at 833 ps                  2,027.9      60.45%    +25.67     23.43%
   High effort, placement and repair give slack to area    2,113.1      61.06%    +23.10     15.54%
   High effort, area priced 0.4 against period in repair   2,113.1      60.67%    +23.22     17.74%
   High effort, power recovery without Vt swaps after CTS  2,113.1      60.72%    +21.83     17.51%
   ======================================================  ===========  ========  =========  ======

Synthesis for a longer period saved 131 um2 of cells, and the layout's repair spent nearly all of it again to
meet 833 ps. The repairs that give slack to area found little to take back, because the tile's three
stages are all within 30 ps of the period. With no implementation step below 60%, the RTL was changed (run
R32).

3 Not checked
=============

The top was not routed in this run, and neither level was signed off. The top's figures rest on the timing
views of the 61.61% tile, which run R32 replaced.
