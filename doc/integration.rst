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
the routed top of release 1.1 (run R24), built with six range lags a tile
(LAGS = 6), and these notes follow any change. Release 1.0 (commit a7854ce,
run R20) rebuilt the layout of run R18 from a clean checkout. Release 1.1
keeps its outline, macros, grid, pin sides and port budgets; its pins stand
within the same spans, a few of them moved along their edge (table below). The outline grew from 319.03 x 128.52 um at
LAGS = 4 (run R12), because each tile grew from 67.61 x 45.36 um to
77.76 x 52.92 um.

2 Ports and sides
=================

The ports are grouped by edge as listed below. Every budget counts from the
mean clock arrival at the block's port registers (section 3), and is the
delay that the neighbour's side of the path may take.

.. table:: Ports by edge, run R24

   ==================  =====  ============================  ===================================  ========  ===============
   Interface           Edge   Span (um from the SW corner)  Ports                                Clock     Budget in, out
   ==================  =====  ============================  ===================================  ========  ===============
   Ingest              west   y 66.38 to 80.72              in_valid, in_ready, in_last,         clk_core  380 ps, 380 ps
                                                            in_data[127:0]
   Pass-through in     west   y 90.78 to 138.59             pt_in_valid, pt_in_data[255:0]       clk_core  420 ps
   Output stream       east   y 65.72 to 70.74              out_valid, out_ready, out_last,      clk_core  510 ps, 510 ps
                                                            out_data[63:0]
   Pass-through out    east   y 90.78 to 138.59             pt_out_valid, pt_out_data[255:0]     clk_core  420 ps
   Register port       north  x 171.80 to 176.70            cfg_req, cfg_write, cfg_addr[7:0],   clk_cfg   5 ns, 5 ns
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

.. table:: Mean clock latency at the port registers, run R24

   ========  =================  ===================================================
   Corner    Conditions         Mean latency of clk_core and of clk_cfg
   ========  =================  ===================================================
   Slow      SS, 0.63 V, 100 C  389.6 ps and 102.8 ps (estimate)
   Typical   TT, 0.70 V, 25 C   287.3 ps and 72.2 ps (estimate)
   Fast      FF, 0.77 V, 0 C    231.6 ps and 56.1 ps (estimate)
   ========  =================  ===================================================

The figures were measured by the project's port-skew script (measure-skew) on
the routed top of run R24, over 842 clk_core and 75 clk_cfg port registers,
which lie within 16.0 ps and 3.5 ps of their means at SS. Sign-off's own count
of 848 clk_core port registers gives a mean of 377.1 ps at SS and a skew of
16.9 ps on the same layout. In release 1.0 (run R18) the slow figures were
377.0 ps and 156.0 ps. At LAGS = 4 they were 401.3 ps and 179.6 ps (run R12). The figures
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

The block's power was measured on the routed netlists of run R24 (release 1.1)
at TT, 0.70 V, 25 C, with extracted parasitics and the activity of the
testbench's runs over each load's window (make measure-power). The loads are
those of the Komarno-RCP block specification, section 9. The runs have no cell
delays, so glitch power is not included. The figures are listed below in mW,
each the mean over its window, with the pass-through stages left out and given
apart.

.. table:: Power of run R24 at TT, 0.70 V, 25 C (mW)

   ==============  ========  ==============  ===============  ===============  =======  ============
   Load            Window    Standard cells  SRAMs by rate    Total            u_tile0  Pass-through
   ==============  ========  ==============  ===============  ===============  =======  ============
   Full load       4,066 ns  86.87           18.32 estimate   105.19 estimate  10.17    2.68
   Partial load    2,033 ns  23.61           5.92 estimate    29.52 estimate   10.17    2.69
   Idle            2,829 ns  1.86            0.00 estimate    1.86 estimate    0.07     2.67
   ==============  ========  ==============  ===============  ===============  =======  ============

Idle standard-cell power is 2.14% of full load and partial load 27.18%, or
28.06% of the total (estimate), against the specification's limits of 15% and
40%. Tile u_tile0 stays enabled at partial load, so its figure is that of full
load. Each SRAM is taken at its full-rate figure scaled by its access rate in
the run. The SRAMs' typical Liberty views give 27.73 mW at full load instead,
and 1.29 mW of leakage when idle, which the rate figures leave out. The
pass-through stages take about 2.7 mW at every load, and that power is counted
as the neighbour's (section 5). In release 1.0 (run R18) the standard cells
took 88.69 mW at full load and the pass-through stages 4.17 mW; release 1.1
places 12,080 fewer cells at the top and 465 fewer in each tile (run R23).

The reports by group (sequential, combinational, clock network, SRAMs and
pads, with internal, switching and leakage power) of the top and of u_tile0
are kept in runs/power_full.txt, runs/power_partial.txt and
runs/power_idle.txt. make power-excerpts writes them from the reports of the
last make measure-power. Sign-off's power check gives 87.84 mW for the top on
another basis: the whole workload run of 15,248 ns rather than its window,
each tile at the 4.19 mW of its own run, and the SRAMs at their Liberty
power.

7 Scan
======

The block has 20 scan chains, shifted with scan_en and test_mode at 1 and
both clocks at 5 ns. Each chain holds flip-flops of one clock. The chains as
stitched in run R24 are listed below; their lengths and polarity are those of
run R18, and since release 1.1 the flip-flops behind each clock gate follow
one another along a chain.

.. table:: Scan chains, run R24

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

The hand-off holds the views of both levels of release 1.1 (run R24), the top komarno_rcp
and the tile rcp_tile. make handoff writes them afresh to build/handoff/, in
one folder a level, and lists them in build/handoff/files.txt. The views of
each level are listed below.

.. table:: Hand-off views of each level (LEVEL is komarno_rcp or rcp_tile)

   ========  ===================  ===================  ================================================
   View      Files                Corners or modes     Content
   ========  ===================  ===================  ================================================
   GDS       LEVEL.gds                                 Routed layout merged with the cells' layouts
   Netlist   LEVEL.v                                   Routed netlist, without tap and filler cells
   SPEF      LEVEL.spef           one for all corners  Parasitics of the flow's final extraction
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
into every arc. The logs of runs R18 and R24 show one corner's libraries in each of
the three sessions of each level, and the read-back check (section 8.2)
finds every output's clock-to-output delay slower at slow than at typical,
and slower at typical than at fast, in both levels' models.

Each level has one SPEF, which serves every corner. The flow extracts each
routed level once, in its final stage, with the kit's only set of extraction
rules, which describe a single process corner, and reads that file at every
corner. Sign-off extracts the layout again with the same rules and likewise
times all corners on one extraction. The two extractions differ slightly.
Sign-off's has 9.8% less wire capacitance on the tile (10.83 pF against
11.90 pF) and 6.6% less on the top (64.31 pF against 68.55 pF), and about 2%
more resistance, so the hand-off SPEF reads setup a few ps pessimistic
(section 8.2). Those figures were read on release 1.0's layout (run R18);
on release 1.1's the difference at the tile's worst setup path is larger
(section 8.2).

The source constraints (constraints/LEVEL.MODE.sdc) count each port budget
from the mean clock arrival at the port registers with a helper of the
sign-off installation, which an integrator does not have. The hand-off SDC is
generated instead by flow/handoff_sdc.tcl, which reads the source SDC on the
routed database with the flow's SPEF at all three corners and writes the
constraints back with write_sdc. The file names its generator in its header
and sources nothing. Every port delay counts from the clock pin of one
register (-reference_pin), the one nearest the mean clock arrival at the
three corners together. The driving cells are written without their library,
so that the file loads at any corner. The reference registers are listed
below. In run R18 each lay within 1.8 ps of sign-off's mean latency at every
corner; that offset was not measured for run R24.

.. table:: Reference registers of the hand-off SDC, run R24

   ===========  ========  ================================================
   Level        Clock     Register
   ===========  ========  ================================================
   rcp_tile     clk_core  u_correlator.product_real[4][2][15]
   komarno_rcp  clk_core  u_collector.g_channel[5].u_fifo.g_entry[6]
                          .odd_bin[7]
   komarno_rcp  clk_cfg   u_cfg_port.cfg_rdata[27]
   ===========  ========  ================================================

Sign-off picks its register at each corner alone, so a port path can read a
few ps apart from sign-off's where the two registers differ.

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
- any warning of check_setup (unclocked registers, unconstrained endpoints,
  several clocks on a register, loops, unconnected generated clocks)
- a worst setup or hold slack more than 5.0 ps from sign-off's
- a Liberty or LEF view whose pins differ from the netlist's ports, or a
  Liberty view whose conditions are not its corner's
- a GDS that KLayout cannot open, or that does not hold one top cell of the
  level's name with 8 rcp_tile and 10 SRAM instances in the top's and none in
  the tile's
- a model whose clock-to-output delays are not in corner order

The read-back of run R18 passed every check at the slow and fast corners,
and that of run R22, with the typical corner added, passed every check at all
three on release 1.0's hand-off. The read-back of release 1.1's hand-off (run
R24) passed every check but one: the tile's worst setup at the slow corner in
mode func reads 5.95 ps below sign-off's, beyond the check's 5.0 ps, so
make handoff-check fails there, and the miss is listed open. The slacks of
R24 are listed below against sign-off's (build/signoff/LEVEL/report.json) in
ps. The top's figures are estimates, because paths into the SRAMs rest on
typical-only views.

.. table:: Worst slack read back from the hand-off against sign-off (ps), run R24

   ===========  =====  =======  =======  ========  ==========  =====  ========  ==========
   Level        Mode   Corner   Setup    Sign-off  Difference  Hold   Sign-off  Difference
   ===========  =====  =======  =======  ========  ==========  =====  ========  ==========
   rcp_tile     func   slow     27.19    33.14     -5.95 miss  26.21  25.79     +0.42
   rcp_tile     func   typical  167.39   169.06    -1.67       15.55  15.25     +0.31
   rcp_tile     func   fast     231.24   232.81    -1.57       8.68   8.47      +0.21
   rcp_tile     shift  slow     1959.85  1962.55   -2.70       26.21  25.79     +0.42
   rcp_tile     shift  typical  2074.18  2075.85   -1.67       15.55  15.25     +0.31
   rcp_tile     shift  fast     2138.03  2139.60   -1.57       8.68   8.47      +0.21
   komarno_rcp  func   slow     23.99    23.96     +0.03       23.42  22.95     +0.48
   komarno_rcp  func   typical  124.33   123.18    +1.15       11.31  11.04     +0.27
   komarno_rcp  func   fast     184.39   180.87    +3.53       3.63   3.21      +0.43
   komarno_rcp  shift  slow     718.58   722.75    -4.17       23.42  22.95     +0.48
   komarno_rcp  shift  typical  797.68   800.62    -2.94       11.31  11.04     +0.27
   komarno_rcp  shift  fast     839.43   841.26    -1.83       3.63   3.21      +0.43
   ===========  =====  =======  =======  ========  ==========  =====  ========  ==========

The miss lies on the tile's path from u_correlator.product_imag[2][0][0] to
u_correlator.tree_imag[2][16]. With sign-off's own SPEF of the tile in place
of the hand-off's, the same session read 33.06 ps against sign-off's
33.14 ps (-0.08 ps), so the 5.95 ps come from the hand-off SPEF, the flow's
extraction, which carries more wire capacitance than sign-off's (section
8.1); the hand-off reads that path pessimistic. Every other difference is
within 4.2 ps. In run R22, on release 1.0's hand-off, the largest was the
same kind of tile path at 4.09 ps, and the top's figures lay within 3.6 ps.
The typical models are also checked for conditions and corner order, and the
tile's is compared with the layout in section 8.3.

make handoff-check-test runs the check and the model comparison of section
8.3 on a copy with the top's SPEF cut in half, the top's fast model removed
and the tile's fast model replaced by its slow one, and passes only if they
miss all three. On the hand-offs of runs R18 and R24 both failed as they
must, with these lines among others (R24)::

   MISS spef                     komarno_rcp/komarno_rcp.spef not read: STA-1670
   MISS view                     missing or empty: komarno_rcp/komarno_rcp_fast.lib
   MISS conditions               rcp_tile_fast at 0.63 V, 100.0 C
   MISS model    rcp_tile: clock to output of 35 pins, 35 out of corner order bin_data[0] ...
   MISS boundary fast: largest difference 194.87 ps, limit 2.0 ps, over 656 port figures

A cut of the tile's SPEF that the reader took without an error left 4,214
drivers unannotated, which the spef check also misses.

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
slews that the top presents. The largest differences of run R24 are listed
below, a positive figure being the model's optimism, and the limit is 2.0 ps.

.. table:: Largest difference between the tile's models and its layout, run R24

   =======  ============================  ============================
   Corner   Without port drivers          With port drivers
   =======  ============================  ============================
   slow     -0.61 ps, bin_data[19] rise   -1.43 ps, bin_data[25] rise
   typical  -0.39 ps, bin_data[12] fall   -1.17 ps, bin_data[0] fall
   fast     -0.26 ps, bin_data[22] rise   -0.99 ps, bin_data[12] rise
   =======  ============================  ============================

Each largest difference is a latest clock-to-output arrival that the model
gives slightly late. The setup and hold figures of the fd_* inputs agree
within 0.01 ps without the drivers and within 0.81 ps with them. In run R18
the largest differences were 0.58, 0.42 and 0.29 ps without the drivers and
1.25, 1.05 and 0.91 ps with them.

8.4 Flat timing against the models
----------------------------------

The flat timing of run R24 (make measure, build/measure/flat_top_*.figures)
gave +27.2 ps of setup at the slow corner and +3.35 ps of hold at the fast,
where sign-off, timing the top with the tile models, gave +24.0 ps and
+3.2 ps. make handoff-models also finds the worst path of each kind in the
top from the hand-off views, flat and with the models, as listed below in ps.

.. table:: Worst paths of the top, flat and with the tile models, run R24 (ps)

   ============  ==========================================================  ======  ============
   Check         Path                                                        Flat    With models
   ============  ==========================================================  ======  ============
   Setup, slow   the top's own, out_ready to u_collector.u_main_gate         23.99   23.99
   Setup, slow   inside a tile, u_correlator.product_imag[2][0][0] to        27.19   not modelled
                 u_correlator.tree_imag[2][16]
   Setup, slow   out of a tile, a tile chain to scan_out[11]                 37.07   35.10
   Setup, slow   into a tile, scan_in[10] to u_tile5                         98.96   99.17
   Hold, fast    the top's own, cfg_wdata[2] to u_cfg_port.held_wdata[2]     3.63    3.63
   Hold, fast    inside a tile, scan shift between copy_sin registers        8.68    not modelled
   Hold, fast    out of a tile, u_tile5 bin_data[29] to the collector        17.09   17.81
   Hold, fast    into a tile, scan_in[7] to u_tile3                          41.78   41.32
   ============  ==========================================================  ======  ============

The worst setup path of the top is its own path from out_ready to the
collector's main clock gate, which reads the same flat and with the models.
The worst path inside a tile (27.19 ps with the flow's SPEF, 33.14 ps at the
tile's sign-off) is signed off at the tile level, because a timing model
keeps only the arcs at the tile's ports. The paths that cross a tile edge
agree within 2.0 ps. The hold figure is the top's own clk_cfg path from
cfg_wdata[2] in both views, and the tile's worst inside hold path lies 5.1 ps
above it. In run R18 the flat figures were +19.0 ps (a tile's inside path)
and +8.0 ps.

8.5 Layout and file list
------------------------

KLayout opens both GDS files of run R24 with one top cell each. The top's,
komarno_rcp, holds 8 instances of rcp_tile and 10 SRAM instances (8
fakeregfile_128x64 and 2 fakeram7_256x32, all empty), and the tile's,
rcp_tile, holds neither. scripts/handoff/list_files.sh writes
build/handoff/files.txt, which gives each hand-off file with its size in
bytes and its SHA-256 and can be quoted in a release record.
