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
the routed top of release 1.2 (commit 45b4c93, run R28), built with six range
lags a tile (LAGS = 6), and these notes follow any change. Release 1.0 (commit
a7854ce, run R20) rebuilt the layout of run R18 from a clean checkout, and
release 1.1 (run R24) kept its outline, macros, grid, pin sides and port
budgets. Release 1.2 keeps them too and adds spare cells to the base layers of
both levels (section 8.6). Its layout equals that of run R27. The top was
built again with the tile's new timing views, and the pins of the data and
register interfaces stand at other places along their edges. The ingest,
output stream and register port spans moved by up to 1.7 um (table below).
The clock, reset and test pins and the tile's pins stand where they stood in
release 1.1. Release 1.3 is release 1.2's routed top with one metal-only
fix, STATUS.CFG_ERR, made with the top's spare cells (section 8.7), and
release 1.2's tile. Its outline, pins, placement and base layers are release
1.2's. Release 2.0 (run R32) runs clk_core at 833 ps (1.20 GHz) and is a
drop-in for release 1.3: the same outline, ports, port budgets, pins and
function, with both levels built again (section 8.8). Every signal pin of
the top stands where release 1.3 put it, on the same layer. Release 2.1
(run R34) is release 2.0 with a register request that a core reset meets
after its acknowledge carried out once (section 4). Its tile is release
2.0's, GDS for GDS, and its top was placed and routed again with the same
pins (section 8.9). The outline grew from 319.03 x 128.52 um at LAGS = 4 (run R12),
because each tile grew from 67.61 x 45.36 um to 77.76 x 52.92 um.

2 Ports and sides
=================

The ports are grouped by edge as listed below. Every budget counts from the
mean clock arrival at the block's port registers (section 3), and is the
delay that the neighbour's side of the path may take.

.. table:: Ports by edge, runs R28 and R32 (release 1.2 to 2.0)

   ==================  =====  ============================  ===================================  ========  ===============
   Interface           Edge   Span (um from the SW corner)  Ports                                Clock     Budget in, out
   ==================  =====  ============================  ===================================  ========  ===============
   Ingest              west   y 66.11 to 79.07              in_valid, in_ready, in_last,         clk_core  380 ps, 380 ps
                                                            in_data[127:0]
   Pass-through in     west   y 90.78 to 138.59             pt_in_valid, pt_in_data[255:0]       clk_core  420 ps
   Output stream       east   y 65.87 to 70.72              out_valid, out_ready, out_last,      clk_core  510 ps, 510 ps
                                                            out_data[63:0]
   Pass-through out    east   y 90.78 to 138.59             pt_out_valid, pt_out_data[255:0]     clk_core  420 ps
   Register port       north  x 171.80 to 176.80            cfg_req, cfg_write, cfg_addr[7:0],   clk_cfg   5 ns, 5 ns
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
scan_out is driven from a flip-flop. The budgets are absolute and did not
change with the period. At 833 ps the block keeps 428 ps of the ingest
paths, 388 ps of each pass-through segment and 298 ps of the output stream
after the budget and the 25.0 ps setup uncertainty (block specification,
section 13.1).

3 Clocks
========

The clocks are listed below. They are asynchronous to each other.

.. table:: Clocks

   =========  ===========  ============  ===============================================
   Clock      func period  shift period  Use
   =========  ===========  ============  ===============================================
   clk_core   833 ps       5 ns          Data path, registers, pass-through bus
   clk_cfg    10 ns        5 ns          clk_cfg half of the register handshake
   =========  ===========  ============  ===============================================

Both clocks enter at the centre of the north edge. The port registers of
every interface are held within 5% of the period (41.7 ps for clk_core) of
their mean clock arrival. The neighbours must balance their own port
registers to that mean latency, which is listed below for each corner.

.. table:: Mean clock latency at the port registers, run R34 (release 2.1)

   ========  =================  ===================================================
   Corner    Conditions         Mean latency of clk_core and of clk_cfg
   ========  =================  ===================================================
   Slow      SS, 0.63 V, 100 C  380.6 ps and 106.2 ps (estimate)
   Typical   TT, 0.70 V, 25 C   278.9 ps and 74.6 ps (estimate)
   Fast      FF, 0.77 V, 0 C    222.5 ps and 58.0 ps (estimate)
   ========  =================  ===================================================

The figures were measured by the project's port-skew script (measure-skew) on
the routed top of release 2.1 with its final SPEF, which is the hand-off SPEF
(section 8.1), over 842 clk_core and 75 clk_cfg port registers. These lie
within 10.0 ps and 3.7 ps of their means at SS. Sign-off's own count of 848
clk_core port registers gives a mean of 372.3 ps at SS and a skew of
11.1 ps on the same layout. The slow figures were 389.6 ps and 119.7 ps in
release 2.0 (run R32), 374.7 ps and 101.8 ps in
releases 1.2 and 1.3 (run R28), 391.0 ps and 101.7 ps in release 1.1 (run R25),
377.0 ps and 156.0 ps in release 1.0 (run R18), and 401.3 ps and 179.6 ps at
LAGS = 4 (run R12). The figures are estimates, because paths into the SRAMs
rest on typical-only views.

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
pass-through bus running. A register request that the core acknowledged
before the reset completes once, with the read data captured before it, and
one that it had not acknowledged is carried out after the reset. A configuration reset alone clears only the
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

The ten SRAMs are taken at 4.53 mW for each of the eight ring SRAMs and 2.27 mW
for each of the two tap SRAMs at full rate, 40.8 mW in all. The kit gives them a
typical view only, so these figures and every power figure that includes them
are estimates.

6.1 Power at the three loads
----------------------------

The block's power was measured on the routed netlists of run R28 (release 1.2)
at TT, 0.70 V, 25 C, with extracted parasitics and the activity of the
testbench's runs over each load's window (make measure-power). The loads are
those of the Komarno-RCP block specification, section 9. The runs have no cell
delays, so glitch power is not included. The figures are listed below in mW,
each the mean over its window, with the pass-through stages left out and given
apart.

.. table:: Power of run R28 at TT, 0.70 V, 25 C (mW)

   ==============  ========  ==============  ===============  ===============  =======  ============
   Load            Window    Standard cells  SRAMs by rate    Total            u_tile0  Pass-through
   ==============  ========  ==============  ===============  ===============  =======  ============
   Full load       4,066 ns  86.34           18.32 estimate   104.66 estimate  10.11    2.62
   Partial load    2,033 ns  23.44           5.92 estimate    29.36 estimate   10.11    2.63
   Idle            2,829 ns  1.85            0.00 estimate    1.85 estimate    0.08     2.61
   ==============  ========  ==============  ===============  ===============  =======  ============

Idle standard-cell power is 2.14% of full load and partial load 27.15%, or
28.05% of the total (estimate), against the specification's limits of 15% and
40%. Tile u_tile0 stays enabled at partial load, so its figure is that of full
load. Each SRAM is taken at its full-rate figure scaled by its access rate in
the run. The SRAMs' typical Liberty views give 27.71 mW at full load instead,
and 1.29 mW of leakage when idle, which the rate figures leave out. The
pass-through stages take about 2.6 mW at every load, and that power is counted
as the neighbour's (section 5). The spare cells take no clock or data power,
because their inputs are tied (section 8.6). In release 1.1 (run R24) the
standard cells took 86.87 mW at full load and the pass-through stages 2.67 mW,
and in release 1.0 (run R18) 88.69 mW and 4.17 mW. Release 1.1 placed 12,080
fewer cells at the top and 465 fewer in each tile than release 1.0 (run R23).

The reports by group (sequential, combinational, clock network, SRAMs and
pads, with internal, switching and leakage power) of the top and of u_tile0
are kept in runs/power_full.txt, runs/power_partial.txt and
runs/power_idle.txt. make power-excerpts writes them from the reports of the
last make measure-power. Sign-off's power check of run R28 gives 88.00 mW for
the top on another basis: the whole workload run of 15,248 ns rather than its
window, each tile at the 4.21 mW of its own run, and the SRAMs at their Liberty
power.

7 Scan
======

The block has 20 scan chains, shifted with scan_en and test_mode at 1 and
both clocks at 5 ns. Each chain holds flip-flops of one clock. The chains of
release 1.3 are listed below. They are those stitched in run R28 (release
1.2), whose lengths and polarity are those of run R18, with one change: the
fix of release 1.3 puts its flip-flop, spare_x06y05_dff1, into chain 17
between u_registers.tap_addr[1] and u_registers.tap_addr[2] (positions 1119
and 1120 of release 1.2), so chain 17 grows by one and its scan_out is no
longer inverted. Since release 1.1 the flip-flops behind each clock gate
follow one another along a chain. The other spare flip-flops (section 8.6)
are in no chain.

.. table:: Scan chains of release 1.3, run R29

   ================  =====================  ========  ======  ==============
   Chains            Flip-flops             Clock     Length  scan_out
   ================  =====================  ========  ======  ==============
   2t+c              chain c of tile t      clk_core  1,184   true
   16                the top's own          clk_core  2,551   inverted
   17                the top's own          clk_core  2,552   true
   18                the top's own          clk_core  2,552   true
   19                the top's own          clk_cfg   79      inverted
   ================  =====================  ========  ======  ==============

Release 1.2's chain 17 had 2,551 flip-flops and an inverted scan_out. Test
patterns of release 1.2 therefore do not apply to chain 17 of release 1.3:
every bit after position 1119 arrives one shift later.

scan_in[n] and scan_out[n] are the ends of chain n, with t from 0 to 7 and c
of 0 or 1. The scan flip-flops have an inverted output, so a chain of odd
length returns its pattern inverted. The two synchronizer stages of each
reset, which have an asynchronous reset, are not scanned, and the two plain
stages after them are. The chains are stitched again with every layout, so
their lengths and polarity are taken from the stitched netlist of the
hand-off.

8 Hand-off views
================

The hand-off holds the views of both levels of release 2.1 (section 8.9),
whose layout is that of run R34. It includes the spare cells (section 8.6),
and its parasitics are those that sign-off extracts. Figures in the sections
below that name an earlier run were measured on that release and are given
for comparison; sections 8.8 and 8.9 list release 2.0's and 2.1's. make handoff writes them afresh
to build/handoff/, in one folder a level, and lists them in
build/handoff/files.txt. The views of each level are listed below.

.. table:: Hand-off views of each level (LEVEL is komarno_rcp or rcp_tile)

   ========  ===================  ===================  ================================================
   View      Files                Corners or modes     Content
   ========  ===================  ===================  ================================================
   GDS       LEVEL.gds                                 Routed layout merged with the cells' layouts
   Netlist   LEVEL.v                                   Routed netlist, without tap and filler cells
   SPEF      LEVEL.spef           one for all corners  Parasitics of the final layout, as sign-off's
   LEF       LEVEL.lef                                 Abstract with pins and blockages
   Liberty   LEVEL_slow.lib,      slow, typical, fast  Timing model of the routed level, one a corner
             LEVEL_typical.lib,
             LEVEL_fast.lib
   SDC       LEVEL.func.sdc,      func, shift          Constraints of the routed level, for every corner
             LEVEL.shift.sdc
   List      files.txt                                 Each file with its size and SHA-256
   ========  ===================  ===================  ================================================

The corners are those of section 3. The top is timed with the tile's Liberty
and LEF from the tile's folder. Its GDS holds the eight tiles as instances of
the tile's routed layout and the ten SRAMs as empty cells, because the kit
has no layout for them, so the SRAMs' own layouts must be merged at the chip.
The tile views are those of the six-lag tile, 77.76 x 52.92 um, with 172 pins
on its south edge. Its input fd_offset, added at LAGS = 6, gives the lane of
each pass's first sample (interface specification, section 13.1).

8.1 Timing models, parasitics and constraints
---------------------------------------------

Each Liberty view is written by flow/views.tcl in a session that loads only
its own corner's libraries, and from the constraints without their
set_driving_cell lines, because a model would otherwise count the port driver
into every arc. The logs of runs R18, R24, R25 and R28 show one corner's
libraries in each of the three sessions of each level, and the read-back
check (section 8.2) finds every output's clock-to-output delay slower at slow
than at typical, and slower at typical than at fast, in both levels' models.

Each level has one SPEF, which serves every corner, because the kit has one
set of extraction rules, which describe a single process corner. Sign-off
extracts the final layout with OpenROAD and times all corners on that one
extraction. Each routed stage of the flow writes its layout as DEF and
extracts it in the same way: OpenROAD, the kit's rules with their one model,
the via resistances of the kit's setRC.tcl and the default options. The
hand-off SPEF is the final stage's, and on release 1.2's layout it equals
sign-off's SPEF line for line but for its date (run R28). The totals of both
are listed below.

.. table:: Parasitics of the final layout, release 1.2, run R28

   ===========  ================  =========================  =========
   Level        Extraction        Total capacitance          R kohm
   ===========  ================  =========================  =========
   rcp_tile     hand-off          11.49 pF                   4,396.1
   rcp_tile     sign-off          11.49 pF                   4,396.1
   komarno_rcp  hand-off          63.45 pF                   12,457.4
   komarno_rcp  sign-off          63.45 pF                   12,457.4
   ===========  ================  =========================  =========

Up to release 1.1 (run R24) the flow used the router's own extraction, with
the same rules and via resistances, and the hand-off SPEF was that
extraction. On release 1.1's layout it gave 9.8% more net capacitance than
sign-off's on the tile and 6.3% more on the top, most of it on M2, and the
hand-off read the tile's worst setup 5.95 ps below sign-off. No setting of
that extraction that was tried closed the gap, so the flow has used
OpenROAD's since run R25, whose record describes the experiments.

The source constraints (constraints/LEVEL.MODE.sdc) count each port budget
from the mean clock arrival at the port registers with a procedure of the
sign-off installation, which an integrator does not have. The hand-off SDC is
generated instead by flow/handoff_sdc.tcl, which reads the source SDC on the
routed database with the hand-off SPEF at all three corners and writes the
constraints back with write_sdc. The file names its generator in its header
and sources nothing. Every port delay counts from the clock pin of one
register (-reference_pin), the one nearest the mean clock arrival at the
three corners together. The driving cells are written without their library,
so that the file loads at any corner. The reference registers are listed
below. In run R18 each lay within 1.8 ps of sign-off's mean latency at every
corner. That offset was not measured for runs R24, R25 and R28.

.. table:: Reference registers of the hand-off SDC, run R28

   ===========  ========  ================================================
   Level        Clock     Register
   ===========  ========  ================================================
   rcp_tile     clk_core  u_correlator.product_imag[0][2][2]
   komarno_rcp  clk_core  u_collector.g_channel[6].u_fifo.g_entry[0]
                          .odd_bin[23]
   komarno_rcp  clk_cfg   u_cfg_port.cfg_rdata[17]
   ===========  ========  ================================================

Sign-off picks its register at each corner alone, so a port path can read a
few ps apart from sign-off's where the two registers differ. The top's worst
setup path at the slow corner is such a path (section 8.2).

8.2 Read-back check
-------------------

make handoff-check (scripts/handoff/check.sh) copies build/handoff/ to
build/handoff_check/views/ and from then on reads only that copy and the
kit. For each level, mode (func, shift) and corner (slow, typical, fast), one timing
session (scripts/handoff/read_back.tcl) reads the kit's cells at that corner,
the SRAMs' typical views, the tile's LEF and Liberty of that corner for the
top, and then the level's netlist, SPEF and SDC. Recovery, removal and clock
gating checks are timed, as at sign-off. The check fails on any of the
following:

- a view that is missing or empty, or that a reader rejects
- a listed file whose size or checksum differs from files.txt, or a file
  that is not listed
- a cell left without a timing view after linking
- a driver with loads that the SPEF leaves unannotated
- an SDC that sources another file
- any warning of check_setup (unconstrained endpoints, several clocks on a
  register, loops, unconnected generated clocks)
- a register clock pin that check_setup lists as unclocked and that no tie
  cell drives
- a worst setup or hold slack more than 5.0 ps from sign-off's
- a Liberty or LEF view whose pins differ from the netlist's ports, or a
  Liberty view whose conditions are not its corner's
- a GDS that KLayout cannot open, or that does not hold one top cell of the
  level's name with 8 rcp_tile and 10 SRAM instances in the top's and none in
  the tile's
- a model whose clock-to-output delays are not in corner order

The read-back of run R18 passed every check at the slow and fast corners,
and that of run R22, with the typical corner added, passed every check at all
three on release 1.0's hand-off. On release 1.1's hand-off of run R24 it
missed the tile's worst setup at the slow corner in mode func, 27.19 ps
against sign-off's 33.14 ps, because that hand-off SPEF was the router's own
extraction (section 8.1), and the hand-off of run R25 passed. The hand-off of
release 1.2 (run R28) passed every check at every level, mode and corner. Its
slacks are listed below against sign-off's (build/signoff/LEVEL/report.json)
in ps. The top's figures are estimates, because paths into the SRAMs rest on
typical-only views.

.. table:: Worst slack read back from the hand-off against sign-off (ps), run R28

   ===========  =====  =======  =======  ========  ==========  =====  ========  ==========
   Level        Mode   Corner   Setup    Sign-off  Difference  Hold   Sign-off  Difference
   ===========  =====  =======  =======  ========  ==========  =====  ========  ==========
   rcp_tile     func   slow     34.55    34.58     -0.04       24.96  24.95     +0.01
   rcp_tile     func   typical  177.33   177.45    -0.13       14.20  14.18     +0.01
   rcp_tile     func   fast     239.09   239.52    -0.43       7.01   7.42      -0.41
   rcp_tile     shift  slow     1974.15  1974.08   +0.07       24.96  24.95     +0.01
   rcp_tile     shift  typical  2084.12  2084.24   -0.13       14.20  14.18     +0.01
   rcp_tile     shift  fast     2145.88  2146.31   -0.43       7.01   7.42      -0.41
   komarno_rcp  func   slow     7.10     8.81      -1.71       25.06  25.17     -0.11
   komarno_rcp  func   typical  109.91   110.46    -0.55       12.49  12.53     -0.05
   komarno_rcp  func   fast     169.29   169.65    -0.36       3.33   3.38      -0.05
   komarno_rcp  shift  slow     770.20   770.21    -0.01       25.06  25.17     -0.11
   komarno_rcp  shift  typical  831.19   831.20    -0.01       12.49  12.53     -0.05
   komarno_rcp  shift  fast     861.66   861.66    +0.00       3.33   3.38      -0.05
   ===========  =====  =======  =======  ========  ==========  =====  ========  ==========

Every tile figure lies within 0.5 ps of sign-off. The largest difference is
the top's setup at the slow corner in mode func, 1.71 ps below sign-off, on
the port path from out_ready to the collector's main clock gate, whose input
delay counts from the hand-off SDC's reference register (section 8.1). On
release 1.1's layout an OpenROAD session on the hand-off netlist and SPEF
read this path at sign-off's figure with the source constraints, which take
the mean clock arrival at each corner, and 3.03 ps lower with the hand-off
SDC (run R25). check_setup lists the clock pins of the spare flip-flops as
unclocked, 56 in the tile and 112 in the top, and the check passes each of
them because a tie cell drives it (section 8.6). The typical models are also
checked for conditions and corner order, and the tile's is compared with the
layout in section 8.3.

make handoff-check-test runs the check and the model comparison of section
8.3 on a copy with the top's SPEF cut in half, the top's fast model removed,
the tile's fast model replaced by its slow one and the clock pin of one of
the tile's spare flip-flops untied, and passes only if they miss all four.
The copies of runs R18, R24 and R25 carried the first three faults and that
of run R28 all four, and every fault was missed as it must be. The lines
below are among those of run R28::

   MISS spef                     komarno_rcp/komarno_rcp.spef not read: STA-1670
   MISS view                     missing or empty: komarno_rcp/komarno_rcp_fast.lib
   MISS conditions               rcp_tile_fast at 0.63 V, 100.0 C
   MISS constrained              check_setup: 0 warnings, 1 unclocked register pins spare_x00y00_dff1/CLK, 55 tied off
   MISS model    rcp_tile: clock to output of 35 pins, 35 out of corner order bin_data[0] ...
   MISS boundary fast: largest difference 186.33 ps, limit 2.0 ps, over 656 port figures

In run R18 a cut of the tile's SPEF that the reader took without an error
left 4,214 drivers unannotated, which the spef check also misses.

8.3 Tile models against the routed tile
---------------------------------------

make handoff-models (scripts/handoff/models.sh) compares each corner's tile
model with the routed tile at the tile's ports. The model is placed in a
netlist whose ports are wired straight to it, and both it and the tile's
netlist with its SPEF are timed under the hand-off tile SDC, with every input
and output delay at 0 against the clock edge at the port. For every fd_*
input and data edge the setup and hold slacks are compared, and for every
bin_* output and edge the latest and earliest clock-to-output arrival. The
comparison is made first without the port drivers, as the models were
written, and again with them, which gives the models the input and clock
slews that the top presents. The largest differences of run R28, on the
models written from the hand-off SPEF, are listed below, a positive figure
being the model's optimism, and the limit is 2.0 ps.

.. table:: Largest difference between the tile's models and its layout, run R28

   =======  ============================  ============================
   Corner   Without port drivers          With port drivers
   =======  ============================  ============================
   slow     -0.55 ps, bin_data[18] rise   -1.16 ps, bin_data[18] rise
   typical  -0.41 ps, bin_data[28] rise   -0.92 ps, bin_data[3] rise
   fast     -0.31 ps, bin_data[21] rise   -0.90 ps, bin_data[26] rise
   =======  ============================  ============================

Each largest difference is a latest clock-to-output arrival that the model
gives slightly late. The setup and hold figures of the fd_* inputs agree
within 0.01 ps without the drivers and within 0.59 ps with them. In run R25,
on release 1.1's layout, the largest differences were 0.62, 0.38 and 0.26 ps
without the drivers and 1.47, 1.19 and 1.03 ps with them.

8.4 Flat timing against the models
----------------------------------

The flat timing of run R28 (make measure-flat, build/measure/flat_*.log) gave
+13.87 ps of setup at the slow corner, on the top's path from out_ready,
which the top alone with the tile models reads at +7.71 ps in the same
script. It gave +2.78 ps of hold at the fast corner, at the ingest register
u_ingest.entry0_data[86], where the top alone reads +3.33 ps on the
collector's path below. Sign-off, timing the top with the tile models, gave
+8.81 ps and +3.38 ps. make handoff-models also finds the worst path of each
kind in the top from the hand-off views, flat and with the models, as listed
below in ps.

.. table:: Worst paths of the top, flat and with the tile models, run R28 (ps)

   ============  ==========================================================  ======  ============
   Check         Path                                                        Flat    With models
   ============  ==========================================================  ======  ============
   Setup, slow   the top's own, out_ready to u_collector.u_main_gate         7.10    7.10
   Setup, slow   inside a tile, u_scaler.out_real[8] to                      34.55   not modelled
                 u_rotator.real_high_sine[19]
   Setup, slow   out of a tile, a tile chain to scan_out[13]                 61.84   60.37
   Setup, slow   into a tile, scan_in[12] to u_tile6                         121.67  121.73
   Hold, fast    the top's own, from u_collector.g_channel[1].u_fifo         3.33    3.33
                 .g_entry[2].even_bin[26] to the channel's read_data[26]
   Hold, fast    inside a tile, scan shift between product_imag registers    8.37    not modelled
   Hold, fast    out of a tile, u_tile5 bin_data[14] to the collector        20.47   20.81
   Hold, fast    into a tile, scan_in[7] to u_tile3                          26.68   26.38
   ============  ==========================================================  ======  ============

The worst setup path of the top is its own path from out_ready to the
collector's main clock gate, which reads the same flat and with the models.
The worst path inside a tile (34.55 ps, 34.58 ps at the tile's sign-off) is
signed off at the tile level, because a timing model keeps only the arcs at
the tile's ports. The paths that cross a tile edge agree within 1.5 ps. The
worst hold path is a path of the top's own in both views, from an entry of a
collector FIFO to its read register, and the tile's worst inside hold path
lies 5.0 ps above it. In run R25, on release 1.1's layout, the top's own
setup path read 20.86 ps and the inside tile path 33.06 ps, and in run R18
the flat figures were +19.0 ps (a tile's inside path) and +8.0 ps.

8.5 Layout and file list
------------------------

KLayout opens both GDS files of run R28 with one top cell each. The top's,
komarno_rcp, holds 8 instances of rcp_tile and 10 SRAM instances (8
fakeregfile_128x64 and 2 fakeram7_256x32, all empty), and the tile's,
rcp_tile, holds neither. scripts/handoff/list_files.sh writes
build/handoff/files.txt, which gives each hand-off file with its size in
bytes and its SHA-256 and can be quoted in a release record.

8.6 Spare cells
---------------

Both levels carry islands of spare cells in their base layers, so that a
later functional fix can be made in metal alone. Their grid, contents and use
are given in the Komarno-RCP block specification, section 6.7. The spares are
part of each level's hand-off netlist, GDS and SPEF, and their counts are
listed below.

.. table:: Spare cells of each level, run R28

   ===========  =======  =====  ==========
   Level        Islands  Cells  Flip-flops
   ===========  =======  =====  ==========
   rcp_tile     28       448    56
   komarno_rcp  56       896    112
   ===========  =======  =====  ==========

Each of the eight tile copies carries the tile's islands, so the die holds
280 islands with 4,480 spare cells, 560 of them flip-flops. A spare instance
is named spare_xCCyRR_KIND after its island's grid column and row (for
example spare_x03y01_dff2), and the island's tie nets are spare_xCCyRR_high
and spare_xCCyRR_low, so a script finds them all by the prefix spare\_.
Every input of a spare is tied to its island's tie-high or tie-low cell, and
every output is left open. The flip-flops' clock, data, scan input and scan
enable are tied low, and they are in no scan chain and on no clock tree.
The spares and their tie nets are locked in place and marked dont-touch.

A timer's check_setup lists the tied clock pins of the spare flip-flops as
unclocked register pins, 56 for each tile netlist it reads and 112 for the
top's own. They are tied off, not missing a clock, and sign-off passes them
as tied. An integrator's check can pass them by their names or, as the
read-back check of section 8.2 does, by the tie cell that drives each. The
spares' open outputs have no wire in the SPEF, so a timer also reports their
drivers as unannotated, none of them with a load. The read-back check of run
R28 counts 398 such drivers in the tile and 806 in the top, the spares'
among them.

A metal-only fix cuts a spare's inputs from its tie net and joins them and
its output to the new logic in routing metal, and joins a spare flip-flop's
clock pin to the nearest leaf net of the clock tree. The cells, their places
and the fill stay as released, so the chip's base layers do not change. A
fix in the tile is made once and applies to all eight copies. Such a fix
changes the level's netlist, SPEF, timing models and GDS, so its hand-off is
written again.

8.7 Release 1.3 fix
-------------------

Release 1.3 adds STATUS bit 5, CFG_ERR (interface specification, section
4.2), to release 1.2's routed top in metal alone. The logic stands on nine
spares of the top's island spare_x06y05, in the spine beside the register
block, and its flip-flop is clocked on a leaf of the settings registers'
clock gate. The block specification, section 12, gives the fix's plan and
result. The chip's base layers are those of release 1.2, and the tile is not
touched, so release 1.2's tile views serve release 1.3 unchanged.

.. table:: Layers of release 1.3 against release 1.2 (frozen check of komarno_rcp_eco, run R29)

   ==========================================  ==================================================
   Layers                                      Release 1.3
   ==========================================  ==================================================
   Cells, fill and every layer below M1        unchanged (no cell added, removed, moved or resized)
   V0                                          unchanged
   M1 to M7, V1 to V6                          changed: the wiring of 23 nets
   V7, M8, V8, M9, V9 and Pad                  unchanged
   ==========================================  ==================================================

.. table:: Spare cells after release 1.3

   ===========  =====  ===========================================  =====================
   Level        Used   Instances                                    Left
   ===========  =====  ===========================================  =====================
   komarno_rcp  9      spare_x06y05_nand1, nor1, nor2, ao1, aoi,    887 cells, 111
                       oai, dff1, inv1 and ao2                      flip-flops
   rcp_tile     0                                                   448 cells, 56
                                                                    flip-flops a copy
   ===========  =====  ===========================================  =====================

Island spare_x06y05 keeps inv2, inv3, nand2, dff2 and xor and its tie cells.
The used spares stay locked and marked dont-touch.

The views that release 1.3 changes are the top's GDS, netlist, SPEF and
hand-off SDCs, which make handoff writes from the fixed top. The top's LEF,
written again from the fixed top, equals release 1.2's byte for byte. Its
timing models are written again too and differ from release 1.2's in table
values and template numbering (run R29). The tile's views are release 1.2's. The top's ports, pins, clocks, port budgets and
latencies are unchanged: sign-off's worst slacks of release 1.3 are those of
release 1.2 (+8.81 ps setup at SS, +3.38 ps hold at FF), and the mean
latencies of section 3 were measured again on the fixed top with the same
figures.

8.8 Release 2.0
---------------

Release 2.0 is built again at 833 ps from the RTL, with CFG_ERR as a
register of the RTL and two RTL changes that keep every port cycle
(block specification, section 13.4). Every view of both levels changes
against release 1.3, and the table below says how.

.. table:: Views of release 2.0 against release 1.3

   ==========================  =====================================================================
   View                        Release 2.0
   ==========================  =====================================================================
   Top LEF                     Same outline; every pin on its layer and at its place (pin shapes
                               within 1 nm); the wire stubs at each pin and the obstructions as
                               routed again
   Top GDS, netlist, SPEF      New: placed and routed again
   Top Liberty, three corners  New arcs at 833 ps
   Top SDC, func and shift     clk_core at 833 ps, crossing and reset bounds at 833 ps
   Tile GDS, netlist, SPEF     New: 2,008 flip-flops in place of 2,368
   Tile LEF                    Same outline and pin sides
   Tile Liberty                New arcs at 833 ps
   ==========================  =====================================================================

The top's signal pins are placed from a table made from release 1.3's final
top DEF (``flow/komarno_rcp/pins_release.tcl``, written by
``scripts/pin_table.py``), so each stands at release 1.3's place on its
layer, within the manufacturing grid, and the chip's wiring to the block can
stay. The mean latencies of section 3 moved by 14.9 ps at SS, against the
41.7 ps that the neighbours' port registers may stand from them.

.. table:: Release 2.0 figures at the boundary, run R32

   =================================  =================================================
   Figure                             Release 2.0
   =================================  =================================================
   clk_core period, SS                833 ps
   Setup uncertainty / hold           25.0 ps / 8 ps
   Port register skew at SS           10.3 ps (limit 41.7 ps), own script
   Worst setup at SS (sign-off)       +7.78 ps (pt_in_data[131], a pass-through input)
   Worst hold at FF (sign-off)        +3.12 ps (a collector FIFO read register)
   Spares left, top / tile            896 / 448 a tile (none used)
   =================================  =================================================

The spare islands of section 8.6 are placed again in both levels, and none
is used. Release 2.0 has no metal-only fix; the stage that made release
1.3's stays in ``mk/eco.mk`` for a later one.

8.9 Release 2.1
---------------

Release 2.1 changes the register handshake's core half (interface
specification, section 3.2). The tile's views are release 2.0's, and the
top's were written from its new layout. The views that changed are listed
below.

.. table:: Views of release 2.1 against release 2.0

   ==========================  =====================================================================
   View                        Release 2.1
   ==========================  =====================================================================
   Top GDS, netlist, SPEF      New: placed and routed again
   Top LEF                     Same outline; every pin at release 1.3's place and layer (pin
                               centres within 1 nm of the table); wire stubs and obstructions as
                               routed again
   Top Liberty, three corners  New arcs
   Top SDC, func and shift     Same source constraints; reference registers picked again
   Tile GDS, netlist, SPEF     Same files (tile GDS 3d0c8778...)
   Tile LEF and Liberty        Same outline, pins and arcs
   ==========================  =====================================================================

make handoff-models passed on the release build: the tile's models came
within 0.58, 0.39 and 0.29 ps of the routed tile at its ports at SS, TT and
FF, and within 1.35, 1.12 and 1.00 ps with the port drivers, as in release
2.0. make handoff-check-test passed, with every fault of its spoiled copy
missed. make handoff-check missed the top's setup in mode func at every
corner and passed every other item, listed below in ps (run R34).

.. table:: Read-back of the top in mode func against sign-off (ps), run R34

   =======  ==============  ========  ==========  =====  ========  ======================
   Corner   Setup           Sign-off  Difference  Hold   Sign-off  Worst setup endpoint
   =======  ==============  ========  ==========  =====  ========  ======================
   slow     26.31           60.88     -34.57      16.72  16.71     scan_out[4] (output)
   typical  119.44          125.48    -6.04       9.20   9.20      out_valid (output)
   fast     153.95          159.58    -5.63       3.83   3.81      out_valid (output)
   =======  ==============  ========  ==========  =====  ========  ======================

Every miss is an output port, whose budget counts from a reference
register's clock pin. The read-back's timer takes that register's early
clock arrival with reconvergence credit, as for any capturing clock (344.6
ps at SS for scan_out[4]'s register), while sign-off's timer takes its late
arrival (400.0 ps), so the read-back's output slack lies 47.8 ps below
sign-off's at SS (26.31 against 74.06 ps for scan_out[4]). An OpenROAD
session that ran the same read-back script on the same hand-off files gave
60.88 ps, sign-off's figure. Paths that end at registers read back within
2.2 ps of sign-off (60.89 ps at SS). Every output of the top meets its budget with either
timer. In release 2.0 the same difference was hidden, because a register
path at +6.62 ps was the worst path at the slow corner. Neither the check's
tolerance nor its timer was changed.

