.. ---------------------------------------------------------------------------
.. integration.rst: notes for placing the block in the SoC
.. ---------------------------------------------------------------------------

=================================
Komarno-RCP integration notes
=================================

1 Design
========

Komarno-RCP is the range processor of the radar SoC, a hard macro of
359.64 x 143.64 um on ASAP7 with its long side west to east. It takes the
front-end accumulator's sample stream on its west edge, sends range bins to
the Doppler processor on its east edge, and carries the SoC's 256-bit
data-cube bus across from west to east. Its behaviour at the ports and its
registers are given in the Komarno-RCP interface specification. The floorplan,
grid and clock structure are given in the Komarno-RCP block specification.

The block uses every metal layer up to M9, with M8 and M9 for supply only, so
no chip wiring may cross it. The outline and the pin spans below are those of
the routed top of run R18, built with six range lags a tile (LAGS = 6), and
these notes follow any change. The outline grew from 319.03 x 128.52 um at
LAGS = 4 (run R12), because each tile grew from 67.61 x 45.36 um to
77.76 x 52.92 um.

2 Ports and sides
=================

The ports are grouped by edge as listed below. Every budget counts from the
mean clock arrival at the block's port registers (section 3), and is the
delay that the neighbour's side of the path may take.

.. table:: Ports by edge, run R18

   ==================  =====  ============================  ===================================  ========  ===============
   Interface           Edge   Span (um from the SW corner)  Ports                                Clock     Budget in, out
   ==================  =====  ============================  ===================================  ========  ===============
   Ingest              west   y 65.92 to 79.07              in_valid, in_ready, in_last,         clk_core  380 ps, 380 ps
                                                            in_data[127:0]
   Pass-through in     west   y 90.78 to 138.59             pt_in_valid, pt_in_data[255:0]       clk_core  420 ps
   Output stream       east   y 65.23 to 70.33              out_valid, out_ready, out_last,      clk_core  510 ps, 510 ps
                                                            out_data[63:0]
   Pass-through out    east   y 90.78 to 138.59             pt_out_valid, pt_out_data[255:0]     clk_core  420 ps
   Register port       north  x 171.80 to 176.85            cfg_req, cfg_write, cfg_addr[7:0],   clk_cfg   5 ns, 5 ns
                                                            cfg_wdata[31:0], cfg_ack,
                                                            cfg_rdata[31:0]
   Clocks and resets   north  x 177.81 to 181.84            clk_core, clk_cfg, rst_core_n,
                                                            rst_cfg_n
   Test                south  x 43.47 to 316.18, under the  scan_en, test_mode, scan_in[19:0],   both
                              tile columns and the middle   scan_out[19:0]
                              channel
   ==================  =====  ============================  ===================================  ========  ===============

West and east pins are on M4 and M6, north pins on M5 and M7, and south pins
on M7, apart from five of the top's own test pins on M5. Every output except
scan_out is driven from a flip-flop.

3 Clocks
========

The clocks are listed below. They are asynchronous to each other.

.. table:: Clocks

   =========  ===========  ============  ===============================================
   Clock      func period  shift period  Use
   =========  ===========  ============  ===============================================
   clk_core   943 ps       5 ns          Data path, registers, pass-through bus
   clk_cfg    10 ns        5 ns          clk_cfg half of the register handshake
   =========  ===========  ============  ===============================================

Both clocks enter at the centre of the north edge. The port registers of
every interface are held within 5% of the period (47 ps for clk_core) of
their mean clock arrival. The neighbours must balance their own port
registers to that mean latency, which is listed below for each corner.

.. table:: Mean clock latency at the port registers, run R18

   ========  =================  ===================================================
   Corner    Conditions         Mean latency of clk_core and of clk_cfg
   ========  =================  ===================================================
   Slow      SS, 0.63 V, 100 C  377.0 ps and 156.0 ps (estimate)
   Typical   TT, 0.70 V, 25 C   278.1 ps and 111.4 ps (estimate)
   Fast      FF, 0.77 V, 0 C    223.3 ps and 87.4 ps (estimate)
   ========  =================  ===================================================

The figures were measured by the project's port-skew script (measure-skew) on
the routed top of run R18, over 842 clk_core and 75 clk_cfg port registers,
which lie within 16.4 ps and 1.9 ps of their means at SS. Sign-off's own count
of 848 clk_core port registers gives a mean of 371.2 ps at SS and a skew of
15.3 ps on the same layout. At LAGS = 4 the slow figures were 401.3 ps and 179.6 ps (run R12). The figures
are estimates, because paths into the SRAMs rest on typical-only views.

4 Resets
========

Both resets are active low, asserted asynchronously and released through a
synchronizer and two further stages inside the block. Both clocks must run
while a reset is low. The minimum low times are 8 clk_core cycles for
rst_core_n and 4 clk_cfg cycles for rst_cfg_n (Komarno-RCP interface
specification, section 3.2). The resets may be asserted and released in any
order, alone or together.

After power-up the SoC should hold both resets for their minimum times with
the clocks running, then release them. The logic leaves reset four cycles of
its own clock after the pin rises. Until then in_ready and out_valid are 0,
and a register request is held and acknowledged only once both halves of the
handshake are out of reset. A run then needs the taps loaded into the
inactive bank, a tap swap, and RUN set, as the interface specification's
sections 9 and 10 describe.

A core reset alone stops the data path and clears the run, but leaves the
pass-through bus running. A configuration reset alone clears only the
clk_cfg half of the handshake. A request interrupted by it must be repeated.

In test_mode the synchronizers are bypassed, so the reset pins act on the
block's logic within two clock cycles in capture.

5 Pass-through bus
==================

pt_in_valid and pt_in_data appear on pt_out_valid and pt_out_data exactly two
clk_core cycles later, always. The two stages have no reset, so beats keep
passing while rst_core_n is low. After power-up, pt_out_valid is known two
cycles after pt_in_valid is known. The data stages load only while their
valid is 1, so pt_out_data holds the last valid beat while pt_out_valid is 0.
The stages' power is counted as the neighbour's and is left out of the
block's power figures.

6 Power and supply
==================

The block has one supply, VDD, and its ground VSS. Its static IR drop is held
to the specification's 3%, of which 1% is in the tiles and 2% in the top. The
drop is computed with the block fed at modelled bump sites on M9, on a 40 um
grid for each net in three rows centred on the block's height, as listed
below for the outline of run R18.

.. table:: Modelled bump sites on M9

   =====  =========================================  ======================  =====
   Net    x (um)                                     y (um)                  Sites
   =====  =========================================  ======================  =====
   VDD    7.8 + 40 k, for k = 0 to 8                 31.82, 71.82, 111.82    27
   VSS    25.0 + 40 k, for k = 0 to 8                31.82, 71.82, 111.82    27
   =====  =========================================  ======================  =====

Each site is a 16 um pad on an M9 strap of its net. The chip's bumps must
feed the block at these sites or closer ones. Otherwise the drop must be
computed again.

The ten SRAMs are taken at 4 mW for each of the eight ring SRAMs and 2 mW for
each of the two tap SRAMs at full rate, 36 mW in all. The kit gives them a
typical view only, so these figures and every power figure that includes them
are estimates.

6.1 Power at the three loads
----------------------------

The block's power was measured on the routed netlists of run R18 at TT,
0.70 V, 25 C, with extracted parasitics and the activity of the testbench's
runs over each load's window (make measure-power). The loads are those of the
Komarno-RCP block specification, section 9. The runs have no cell delays, so
glitch power is not included. The figures are listed below in mW, each the
mean over its window, with the pass-through stages left out and given apart.

.. table:: Power of run R18 at TT, 0.70 V, 25 C (mW)

   ==============  ========  ==============  ===============  ===============  =======  ============
   Load            Window    Standard cells  SRAMs by rate    Total            u_tile0  Pass-through
   ==============  ========  ==============  ===============  ===============  =======  ============
   Full load       4,066 ns  88.69           18.32 estimate   107.02 estimate  10.27    4.17
   Partial load    2,033 ns  24.57           5.92 estimate    30.49 estimate   10.28    4.20
   Idle            2,829 ns  2.25            0.00 estimate    2.25 estimate    0.08     4.16
   ==============  ========  ==============  ===============  ===============  =======  ============

Idle standard-cell power is 2.54% of full load and partial load 27.71%, or
28.49% of the total (estimate), against the specification's limits of 15% and
40%. Tile u_tile0 stays enabled at partial load, so its figure is that of full
load. Each SRAM is taken at its full-rate figure scaled by its access rate in
the run. The SRAMs' typical Liberty views give 27.68 mW at full load instead,
and 1.29 mW of leakage when idle, which the rate figures leave out. The
pass-through stages take about 4.2 mW at every load, and that power is counted
as the neighbour's (section 5).

The reports by group (sequential, combinational, clock network, SRAMs and
pads, with internal, switching and leakage power) of the top and of u_tile0
are kept in runs/power_full.txt, runs/power_partial.txt and
runs/power_idle.txt. make power-excerpts writes them from the reports of the
last make measure-power. Sign-off's power check gives 90.21 mW for the top on
another basis: the whole workload run of 15,248 ns rather than its window,
each tile at the 4.23 mW of its own run, and the SRAMs at their Liberty
power.

7 Scan
======

The block has 20 scan chains, shifted with scan_en and test_mode at 1 and
both clocks at 5 ns. Each chain holds flip-flops of one clock. The chains as
stitched in run R18 are listed below.

.. table:: Scan chains, run R18

   ================  =====================  ========  ======  ==============
   Chains            Flip-flops             Clock     Length  scan_out
   ================  =====================  ========  ======  ==============
   2t+c              chain c of tile t      clk_core  1,184   true
   16 and 17         the top's own          clk_core  2,551   inverted
   18                the top's own          clk_core  2,552   true
   19                the top's own          clk_cfg   79      inverted
   ================  =====================  ========  ======  ==============

scan_in[n] and scan_out[n] are the ends of chain n, with t from 0 to 7 and c
of 0 or 1. The scan flip-flops have an inverted output, so a chain of odd
length returns its pattern inverted. The two synchronizer stages of each
reset, which have an asynchronous reset, are not scanned, and the two plain
stages after them are. The chains are stitched again with every layout, so
their lengths and polarity are taken from the stitched netlist of the
hand-off.

8 Hand-off views
================

The views are built by make from a clean checkout and are listed below. Each
Liberty view is written in a session that loads only its own corner.

.. table:: Hand-off views

   ==================  =====================  ===============================================  ===================
   View                Corners or modes       Content                                          Built by
   ==================  =====================  ===============================================  ===================
   GDS                                        Merged layout of the top, tiles and SRAMs        make handoff
   LEF                                        Abstract with pins and blockages                 make handoff
   Liberty             slow, typical, fast    Timing model of the routed top                   make handoff
   Netlist                                    Routed netlists of the top and the tile          make handoff
   SPEF                slow, typical, fast    Parasitics of the top and the tile               make handoff
   SDC                 func, shift            Constraints of the routed top                    make handoff
   Tile LEF, Liberty   slow, typical, fast    Views of rcp_tile that the top is built with     make views
   ==================  =====================  ===============================================  ===================

make handoff writes the block's views to build/handoff/, and make views
writes the tile's to build/rcp_tile/views/. The tile views are those of the
six-lag tile, 77.76 x 52.92 um, with 172 pins on its south edge. Its input
fd_offset, added at LAGS = 6, gives the lane of each pass's first sample
(interface specification, section 13.1).
