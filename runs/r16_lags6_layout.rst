.. ---------------------------------------------------------------------------
.. r16_lags6_layout.rst: first layouts at six lags
.. ---------------------------------------------------------------------------

=============================
R16 First layouts at six lags
=============================

The tile and the top were laid out again from the six-lag netlists of run R14. The tile outline was derived
from the new netlist by the rule of the block specification, section 6.1, and the top's bands follow from
it. The first top missed setup by 77 ps on the collector's merge, which led to a register for each bin
FIFO's head beat. Every figure of the top that touches an SRAM rests on the SRAMs' typical-only views and is
an estimate. Slacks are the flow's own, at SS for setup and FF for hold, unless a line says sign-off.

1 Synthesis
===========

The table below gives the first synthesis at LAGS = 6 (``make synth``, 4 threads for the tile and 6 for
the top, worst slack with ideal clocks and no repair). The top was synthesized against the views of the
routed six-lag tile of this run, and after the FIFO change of section 3.

.. table:: First synthesis at LAGS = 6

   ===========  ======  =========  =========  ========  ==================
   Level        Cells   Registers  Area um2   Worst ps  Estimate of plan
   ===========  ======  =========  =========  ========  ==================
   rcp_tile     13,519  2,368      2,047.6    -63.5     23,000 cells
   komarno_rcp  16,659  7,737      \-         -41.4     16,000 cells
   ===========  ======  =========  =========  ========  ==================

The tile stays well below the statement's estimate at the largest accepted LAGS, and nothing is added to
reach it. The top's own count is near its estimate, since the collector's FIFOs grew from eight to nine
beats a channel.

2 Tile outline
==============

The scan-mapped area is 2,047.6 + 2,368 x 0.073 = 2,220.5 um2. With the 8% growth allowance of run R12
it is 2,398.1 um2, and at 58% the free area is 4,134.7 um2. With 198 rows of 0.27 um (53.46 um) the width
is 77.76 um, or 1,440 sites. An earlier trial of the same rule on the unchanged RTL with LAGS = 6 set on
the command line (13,718 cells, 2,082.7 um2) gave 1,457 sites and closed at +28.5 ps setup and +6.1 ps
hold, so the shape holds.

.. table:: Tile at 1,440 x 198

   =====================  ==========  ======================================
   Figure                 Value       Source
   =====================  ==========  ======================================
   Setup SS, hold FF      +20.57,     flow, final stage
                          +7.65 ps
   Setup SS, hold FF      +26.8,      sign-off (all checks but gatesim and
                          +7.9 ps     record passed)
   Cell area              2,378.4     sign-off
   Utilization            57.49%      own measurement (band 56 to 60%)
   =====================  ==========  ======================================

The routed tile came out at 57.5%, so the layout added a little less than the allowance. Run R17 takes
two rows off, which brings the same cells to 58%.

3 Top: the collector's merge
============================

With the tile at 1,440 x 198 the top is 6,660 sites by 536 rows, 359.64 x 144.72 um. Its first layout
closed at global route and detailed route, but the routed repair round, which mended 42 slew misses,
left setup at -77.0 ps::

    Startpoint: u_collector.current_channel[7]$_DFFE_PP_
    Endpoint: u_collector.out_data[45]$_DFF_P_
    ...
     1348.76   data arrival time
     -76.99   slack (VIOLATED)

Nine of the ten worst paths started at a channel select or at a FIFO's read pointer and ended at the
output or skid register. The data path took 891 ps, most of it in repair buffers, because the merge
reached from the select register through each FIFO's nine-way read multiplexer into storage spread
through the spine of columns 1 to 3, and the collector's control and output clock gates were 83 ps apart.
Each FIFO now holds its head beat in a register (commit 3f1d30f): eight stored entries and the head keep
nine beats, a pair that completes into an empty FIFO goes straight to the head, and the latency at the
ports is unchanged (bench 16 of 16). The merge then starts from flip-flops.

.. table:: Top at 359.64 x 144.72 um

   ===================================  ==============  ==============  ==============
   Figure                               First layout    Head register   SRAM clocks
                                                                        scheduled
   ===================================  ==============  ==============  ==============
   Setup, hold after the tree           +17.79, +5.70   +8.02, +3.41    +29.02, +3.17
   Setup, hold at global route          -66.15, -12.33  +40.79, +8.35   +48.78, +8.98
   Setup, hold after detailed route     -0.01, -0.43    +52.10, +5.63   +53.42, +4.10
   Setup, hold final                    -76.99, +11.50  +52.08, +8.53   +53.43, +10.66
   Hold buffers, tree and global route  \-              2,893, 3,731    2,418, 1,609
   ===================================  ==============  ==============  ==============

The layout with the head register was signed off apart from the tile's results (``levels``) and the
figures file (``record``): 28 checks passed, with setup +49.5 ps and hold +8.5 ps, and the gate-level
runs passed. The last column adds the SRAM clock schedule of run R15. On that layout the project's own
measurements all passed: flat timing +20.57 ps setup at SS and +7.65 ps hold at FF, port-register skew
14.4 ps at SS (mean latency 358.7 ps), SLVT 12.71% in the tile and 7.05% in the top, 99.75% of the flops
gated, idle 3.04% and two channels 28.11% of full load (standard cells) and 28.82% (total, estimate),
full load 89.27 mW in standard cells, scan shift through every chain and the four-state run.

4 What failed or was not run
============================

- The tile's sign-off failed ``gatesim`` at seed 2 in the register-reset sweep, where a write with the
  fields that the testbench's master drives after its own reset was carried out. That was traced to the
  bench driving the register port at the clock edge (doc/verification.rst), not to the layout.
- ``record`` failed at both levels because the figures of LAGS = 6 differ from those recorded at
  LAGS = 4.
- The top with the SRAM clock schedule was not signed off in this run; run R17 is.
