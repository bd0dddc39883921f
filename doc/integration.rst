.. ---------------------------------------------------------------------------
.. integration.rst: notes for placing the block in the SoC
.. ---------------------------------------------------------------------------

=================================
Komarno-RCP integration notes
=================================

1 Design
========

Komarno-RCP is the range processor of the radar SoC, a hard macro of about
354.5 x 140.1 um on ASAP7 with its long side west to east. It takes the
front-end accumulator's sample stream on its west edge, sends range bins to
the Doppler processor on its east edge, and carries the SoC's 256-bit
data-cube bus across from west to east. Its behaviour at the ports and its
registers are given in the Komarno-RCP interface specification. The floorplan,
grid and clock structure are given in the Komarno-RCP block specification.

The block uses every metal layer up to M9, with M8 and M9 for supply only, so
no chip wiring may cross it. The outline and the pin spans below are those of
the block specification's floorplan, which the first synthesis sets again.
These notes follow any change.

2 Ports and sides
=================

The ports are grouped by edge as listed below. Every budget counts from the
mean clock arrival at the block's port registers (section 3), and is the
delay that the neighbour's side of the path may take.

.. table:: Ports by edge

   ==================  =====  ============================  ===================================  ========  ===============
   Interface           Edge   Span (um from the SW corner)  Ports                                Clock     Budget in, out
   ==================  =====  ============================  ===================================  ========  ===============
   Ingest              west   y 51.03 to 89.10              in_valid, in_ready, in_last,         clk_core  380 ps, 380 ps
                                                            in_data[127:0]
   Pass-through in     west   y 89.10 to 138.24             pt_in_valid, pt_in_data[255:0]       clk_core  420 ps
   Output stream       east   y 51.03 to 89.10              out_valid, out_ready, out_last,      clk_core  510 ps, 510 ps
                                                            out_data[63:0]
   Pass-through out    east   y 89.10 to 138.24             pt_out_valid, pt_out_data[255:0]     clk_core  420 ps
   Register port       north  x 169.06 to 185.46            cfg_req, cfg_write, cfg_addr[7:0],   clk_cfg   5 ns, 5 ns
                                                            cfg_wdata[31:0], cfg_ack,
                                                            cfg_rdata[31:0]
   Clocks and resets   north  centre of the above           clk_core, clk_cfg, rst_core_n,
                                                            rst_cfg_n
   Test                south  under the tile columns        scan_en, test_mode, scan_in[19:0],   both
                                                            scan_out[19:0]
   ==================  =====  ============================  ===================================  ========  ===============

West and east pins are on M4, north and south pins on M5. Every output
except scan_out is driven from a flip-flop.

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

.. table:: Mean clock latency at the port registers

   ========  =================  ===================================================
   Corner    Conditions         Mean latency of clk_core and of clk_cfg
   ========  =================  ===================================================
   Slow      SS, 0.63 V, 100 C  401.3 ps and 179.6 ps (estimate)
   Typical   TT, 0.70 V, 25 C   299.8 ps and 128.5 ps (estimate)
   Fast      FF, 0.77 V, 0 C    244.1 ps and 100.9 ps (estimate)
   ========  =================  ===================================================

The figures were measured by the project's port-skew script (measure-skew)
on the routed top of run R12, over 842 clk_core and 75 clk_cfg port
registers, which lie within 19.4 ps and 6.2 ps of their means at SS. They are
estimates, because paths into the SRAMs rest on typical-only views.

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
grid for each net, listed below. The chip's bumps must feed the block at
these sites or closer ones. Otherwise the drop must be computed again.

.. table:: Modelled bump sites on M9

   =====  =========================================  ==============  =====
   Net    x (um)                                     y (um)          Sites
   =====  =========================================  ==============  =====
   VDD    17.3 + 40 k, for k = 0 to 8                30, 70, 110     27
   VSS    37.3 + 40 k, for k = 0 to 7                30, 70, 110     24
   =====  =========================================  ==============  =====

The ten SRAMs are taken at 4 mW for each of the eight ring SRAMs and 2 mW for
each of the two tap SRAMs at full rate, 36 mW in all. The kit gives them a
typical view only, so these figures and every power figure that includes them
are estimates.

7 Scan
======

The block has 20 scan chains, shifted with scan_en and test_mode at 1 and
both clocks at 5 ns. scan_in[2t+c] and scan_out[2t+c] are chain c of tile t
(t from 0 to 7, c of 0 or 1), chains 16 to 18 are the top's clk_core chains,
and chain 19 is its clk_cfg chain. Each chain holds flip-flops of one clock.
The eight flip-flops of the two reset synchronizers are not scanned. The scan
flip-flops have an inverted output, so a chain can invert its pattern. The
length and polarity of each chain are taken from the stitched netlist, with
the measurement recorded in runs/.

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
writes the tile's to build/rcp_tile/views/.
