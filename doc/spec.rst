.. ---------------------------------------------------------------------------
.. spec.rst: block specification with floorplan and clocking
.. ---------------------------------------------------------------------------

=================================
Komarno-RCP block specification
=================================

1 Design
========

Komarno-RCP is the range processor of an automotive PMCW radar SoC. It
correlates eight receive channels against a mismatch filter three code periods
long, rotates each range bin by the Doppler phase of its output period, and
streams the bins to the Doppler processor. It also carries the SoC's 256-bit
data-cube bus from west to east through exactly two register stages. The block
is built on ASAP7 for ``clk_core`` at 833 ps (1.20 GHz) at SS, 0.63 V, 100 C
(release 2.0; 943 ps up to release 1.3, section 13).

The block is hardened in two levels. The correlator tile ``rcp_tile`` serves
one channel and is placed eight times (``u_tile0`` to ``u_tile7``, tile n for
channel n). The top level ``komarno_rcp`` holds the ten SRAMs, the logic that
the channels share, and the tiles. What is seen at the ports and registers,
and the outcome wherever requests meet, is given in the Komarno-RCP interface
specification and is not repeated here. Its sections 5 to 10 define the ring,
the arithmetic, the phase, the output order and the run control, and section
13 the tile's ports.

The sizing parameter ``LAGS`` sets the range lags of each tile, and LAGS = 6
is the only value that is built and verified. The sizing rule takes the
accepted value whose tile lies nearest the statement of work's estimate of
23,000 cells. The measured counts are the planned size. The tile has 13,519
cells and 2,368 registers after synthesis (run R14), and the top has 16,651
cells and 7,737 registers of its own (run R17), against the statement's
estimates of 23,000 cells a tile and 16,000 in the top. No logic is added to
reach the estimates. A pass computes six bins of every enabled channel. It
reads two words of each channel's ring to prime the tile's window and then one
word in each of its 3L/4 cycles, so a 128-chip period takes 22 passes of 98
cycles, or 2,156 cycles, within the goal of 3,072. The window, the read order
and the ring rules are specified for LAGS = 6 only.

2 Units and pipeline
====================

The units are listed below in data-flow order.

.. table:: Units

   ============  =====  ===================================  ==================================================================
   Unit          Level  Modules                              Function
   ============  =====  ===================================  ==================================================================
   Ingest        top    rcp_ingest                           Skid buffer of two beats, chip and period counters, masked ring writes
   Tap store     top    rcp_tap_store, rcp_tap_ram           Two tap banks, one read by the feeder, one open to the register port
   Feeder        top    rcp_feeder, rcp_oscillator,          Pass issue under the ring rules and output credits, priming and pass
                        rcp_quarter_wave                     reads, zero lanes, Doppler phase, per-tile broadcast registers
   Correlator    tile   rcp_correlator                       Three-word window, offset select, 24 complex-by-real products, adder tree, accumulators
   Scaler        tile   rcp_bin_scaler, rcp_round_saturate   Shift by 0 to 10, round half to even, saturate to 16 bits
   Rotator       tile   rcp_rotator                          Product with the conjugate phase, round at bit 11, saturate
   Collector     top    rcp_collector, rcp_bin_fifo          Discard of bins beyond v, bin FIFO per channel, credits, merge
   Registers     top    rcp_cfg_port, rcp_registers,         Register handshake on clk_cfg, register file and run state on clk_core
                        rcp_run_control
   Pass-through  top    rcp_passthrough                      Two stages of the 256-bit bus, gated by their valid, no reset
   ============  =====  ===================================  ==================================================================

A beat waits in the skid buffer and is then written to lane (chip mod 4) of
the same word in all eight rings. The feeder starts a pass when rule 1 of the
ring holds and every enabled channel has the collector's credit for the
pass's v/2 beats. For each pass it reads two priming words and then one word
a cycle of every enabled channel's ring, at one address for all, and one tap
word for each pass cycle. The SRAMs register their read data. The registers
of the pipeline then follow in the order below.

.. table:: Register stages from the ring read to the output port

   =====  =====  ==================  ===============================================================
   Order  Level  Stage               Holds
   =====  =====  ==================  ===============================================================
   1      top    Ring read           Read address and enables (a copy for each tile column)
   2      top    SRAM output         Sample word of each channel, tap word
   3      top    Broadcast           Each tile's sample, taps, phase, shift and flags, behind its enable
   4      tile   Edge                fd_* inputs, the pass's phase and shift, and their copy
   5      tile   Operands            Two earlier words of the window, nine samples selected at the offset, taps
   6      tile   Products            24 products of a 16-bit complex sample by an 8-bit tap, added in pairs
   7      tile   Adder tree          Sum of the two pair sums for each of the six lags, I and Q
   8      tile   Accumulators        One 26-bit add and load select in a single-cycle loop
   9      tile   Unload              The six sums, leaving lag 0 first
   10     tile   Scaler              Shifted, rounded and saturated bin
   11     tile   Rotator and output  Rotated bin on bin_valid and bin_data
   12     top    Collector           Bins below v in the channel's FIFO, then the output register
   =====  =====  ==================  ===============================================================

A pass's six bins leave the tile on bin_valid in the 10th to the 15th cycle
after its fd_last, one in each. The interface specification leaves this
latency open (section 13.2), so the top depends only on bin_valid.

The accumulator loop cannot be pipelined, because each cycle adds to the
previous cycle's sum. Nothing is placed between the adder tree register and
that loop, including operand isolation (section 9). The select of the nine
samples at lane 0 or 2 sits ahead of the operand registers, so it never
enters the loop or the products' stage.

3 Memories
==========

All ten SRAMs stand at the top behind wrapper modules, which add a clock gate
for each port that is opened only for an access. The macros are listed below.

.. table:: SRAMs

   ==========  =====  ======================  ============  =====================================  ===========================
   Use         Count  Macro                   Size (um)     Ports                                  Wrapper, instances
   ==========  =====  ======================  ============  =====================================  ===========================
   Ring        8      fakeregfile_128x64      8.36 x 33.6   One write with a bit mask, one read    rcp_ingest_ram, u_ingest_ram0 to 7
   Tap bank    2      fakeram7_256x32         8.36 x 42.0   One read or write                      rcp_tap_ram, u_tap_ram0 and 1
   ==========  =====  ======================  ============  =====================================  ===========================

Each macro has its signal pins on its west edge in R0, on M4, and blocks M1
to M4 over its whole area. Its VDD and VSS pins are M4 stripes across its
width. Ring SRAM n holds channel n, as four slots of 32 words.

The kit gives these macros a typical Liberty view only. They are timed at
every corner from that view with a 10% derate on their instances, so every
figure that depends on their timing or power (read data arrival, hold at
their inputs, macro power) is an estimate and is marked so where it is
given.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

The two clocks are asynchronous to each other. Their constraints by mode are
listed below.

.. table:: Clocks

   =========  ===========  ============  ===================  =====  ========================================
   Clock      func period  shift period  Setup uncertainty    Hold   Domain
   =========  ===========  ============  ===================  =====  ========================================
   clk_core   833 ps       5 ns          3%, 25.0 ps in func  8 ps   Everything except the register handshake
   clk_cfg    10 ns        5 ns          3%, 300 ps in func   8 ps   clk_cfg half of the register handshake
   =========  ===========  ============  ===================  =====  ========================================

In shift the setup uncertainty is 3% of 5 ns, 150 ps, for both clocks. The
only crossings are the handshake's request and acknowledge levels (one
synchronizer each), the held request and held read data, which are stable
while the synchronized level is high, and the two resets. No multicycle path
is used.

4.2 Resets
----------

Each reset pin is asserted asynchronously into a two-stage synchronizer
(``rcp_reset_sync``). Two plain flip-flops follow the synchronizer, so both
edges of the internal reset are synchronous to the clock. The logic enters
reset two cycles after the pin falls and leaves it four cycles after the pin
rises. All other flip-flops with a reset use it synchronously, because no
ASAP7 scan flip-flop has an asynchronous reset. The reset is ORed into every clock
gate's enable, so a flip-flop behind a closed gate is reset as well. Each tile
takes the core reset on ``rst_n`` and registers it once more inside.

The minimum low time of each reset, and what each reset clears on its own,
are given in the Komarno-RCP interface specification, section 3.2. They cover
the synchronizer, the two plain stages, the tile's registered copy and the
latency of the clock gates. The pass-through stages, the held request and
the held read data have no reset. The core's acknowledge level is kept
through a core reset while the synchronized request is high, and falls once
the request falls, so the register port sees the acknowledge of a request
that the core carried out before the reset and does not hold it for a
second execution. In test_mode the synchronizers are
bypassed, so the reset pins reach the two plain stages directly and the reset
is controlled from the pin during capture.

4.3 Modes
---------

Two modes are constrained and signed off. In ``func`` scan_en and test_mode
are 0. In ``shift`` both are 1, both clocks run at 5 ns, and scan_en holds
every clock gate open through its test enable.

In ``shift`` every functional port gets half the shift period, 2.5 ns, as its
input and output delay. The functional budgets cannot be kept there, because
the register port's 5 ns would leave no time at all in a 5 ns period. Half
the period divides each port path evenly between the block and its
neighbour, and the reason is written beside these delays in the shift
constraints.

5 Port budgets
==============

Every port budget counts from the mean clock arrival at the port registers, so
the latency of the clock tree does not enter it. The mean latency of the port
registers at each corner is given in the Komarno-RCP integration notes,
section 3, because the neighbours balance their trees to it. The top's
budgets are those of the specification's limits. The time left inside the
block is the period less the budget and the setup uncertainty, as listed
below.

.. table:: Top-level port budgets

   ==================  =====  ========  ========  =================================
   Ports               Edge   Clock     Budget    Left inside (period, budget, 3%)
   ==================  =====  ========  ========  =================================
   in_*                west   clk_core  380 ps    833 - 380 - 25.0 = 428.0 ps
   pt_in_*             west   clk_core  420 ps    833 - 420 - 25.0 = 388.0 ps
   pt_out_*            east   clk_core  420 ps    833 - 420 - 25.0 = 388.0 ps
   out_*               east   clk_core  510 ps    833 - 510 - 25.0 = 298.0 ps
   cfg_*               north  clk_cfg   5 ns      10,000 - 5,000 - 300 = 4,700 ps
   ==================  =====  ========  ========  =================================

Every input is captured by a flip-flop with at most one gate ahead of it, and
every output except scan_out is driven from a flip-flop.

The tile's budgets are derived from the top-to-tile path. The top launches
each fd_* input from a broadcast register and captures each bin_* output in
a flip-flop, and the tile registers both at its edge. Each side of the path
gets half the period, 833 / 2 = 416.5 ps, as the tile's input delay on fd_*
and rst_n and its output delay on bin_*. The tile keeps 833 - 416.5 - 25.0 =
391.5 ps for its side (release 2.0; section 13.1 gives release 1.3's
figures beside them). Flat timing of the routed top with the routed tiles
confirms the sum at the slow and fast corners.

6 Floorplan
===========

Section 6.1 derives the tile outline from the six-lag netlist of run R14.
Sections 6.2 to 6.5 give the top as built in run R17, whose layout is the
source of every position below unless a figure names another run, and
section 6.6 sets the outlines against the plan. Run R18, the signed-off
layout, which release 1.0 (run R20) rebuilt byte for byte from a clean
checkout, has the same floorplan and placement and differs only in the
detailed route (section 6.6). Release 1.1 (run R24, the layout of run R23)
keeps the outlines, macros, pins and grid, and changes the placement of the
top's logic: the feeder's own registers stand in the middle channel
(section 6.3), the scan chains keep the flops of each clock gate together
(section 10.1), and hold repair uses the kit's hold buffers. Its cell counts
are given beside those of R17 and R18 below. Release 1.2 (run R28, the layout
of run R27) keeps them too, adds the spare islands of section 6.7 to both
levels, and places the top's logic again, since the tile's timing views are
now written from sign-off's extraction.

The outlines are fixed, and the specification's limits hold them as goals on
the die area, as listed below. Every later layout keeps them.

.. table:: Fixed outlines

   ===========  ==================  ===============  ====================
   Level        Outline             Die area (um2)   Goal, at most (um2)
   ===========  ==================  ===============  ====================
   rcp_tile     77.76 x 52.92 um    4,115.1          4,120
   komarno_rcp  359.64 x 143.64 um  51,658.7         51,700
   ===========  ==================  ===============  ====================

6.1 Tile outline
----------------

The tile outline holds the scan-mapped cells, an allowance for the cells that
layout adds, and the well taps at 58% utilization after routing. The scan
flip-flops are swapped in after the floorplan, and an SDFHx1 is 0.073 um2
larger than a DFFHQNx1 (0.3645 against 0.2916 um2). The allowance of 8% of
the scan-mapped area covers the clock tree and its buffers, hold buffers, and
the buffers and upsizing of timing repair. It is the 7.6% that layout added
in run R7, rounded up. The derivation is shown below.

.. table:: Tile area budget at LAGS = 6

   ==============================  =======================================  ============
   Item                            Arithmetic                               Area (um2)
   ==============================  =======================================  ============
   Netlist, run R14                13,519 cells                             2,047.6
   Scan swap                       2,368 flip-flops x 0.073                 172.9
   Scan-mapped area                2,047.6 + 172.9                          2,220.5
   Routed cells                    2,220.5 x 1.08                           2,398.1
   Free area at 58%                2,398.1 / 0.58                           4,134.7
   Well taps                       about 690 taps of 0.029 um2              20.1
   Outline needed                  4,134.7 + 20.1                           4,154.8
   Outline of run R16              1,440 sites x 198 rows, 77.76 x 53.46    4,157.1
   Outline of run R17              1,440 sites x 196 rows, 77.76 x 52.92    4,115.1
   ==============================  =======================================  ============

With rows of 0.27 um and sites of 0.054 um, 198 rows (53.46 um) give a width
of 4,154.8 / 53.46 = 77.72 um, which rounds up to 1,440 sites. Run R16
routed that outline with 2,378.4 um2 of cells at 57.49% of the core less the
taps (own measurement). Layout had added 7.1% to the scan-mapped area, less
than the allowance, so run R17 takes two rows off. On 196 rows the core less
the taps is 4,095.0 um2, and the routed tile of R17 and R18 holds
2,372.5 um2 of cells, 57.94% by the own measurement of run R18. The core fills
the outline with no margin. The routed tile of release 1.1 (run R24) holds
14,745 placed cells of 2,339.6 um2, 57.13% by the same measurement, of which
134 are hold buffers, against 15,210 cells and 642 hold buffers in R18. That of
release 1.2 (run R28) holds 14,698 placed cells of 2,336.9 um2, 133 of them hold
buffers, and 448 spare cells of 55.1 um2, 58.41% with the spares.

The tile has 172 pins, fd_offset included, all on M5 on the edge that faces
the spine. The pin placer spreads them from x = 2.03 to 75.37 um of the
77.76 um edge, at least two M5 tracks (0.096 um) apart. Of these, 171 lie
between 2.03 and 65.48 um, and test_mode stands alone at 75.37 um. clk_core
enters at the middle of the edge (x = 38.89 um) and fd_offset at x = 49.26 um
(run R17).

6.2 Top outline
---------------

The top has two rows of four tiles with a spine between them, as listed below
from south to north.

.. table:: Top outline, south to north, run R17

   ==============  =====  ==========  ===============  ==================================================
   Band            Rows   Height      y (um)           Content
   ==============  =====  ==========  ===============  ==================================================
   South row       196    52.92 um    0 to 52.92       Tiles 4 to 7, placed MX, tap SRAM 1
   Spine           140    37.80 um    52.92 to 90.72   Top logic and the eight ring SRAMs
   North row       196    52.92 um    90.72 to 143.64  Tiles 0 to 3, placed R0, tap SRAM 0, bus on M6
   Total           532    143.64 um
   ==============  =====  ==========  ===============  ==================================================

Tile n and tile n+4 share column n, counted from the west, and every tile's
pin edge faces the spine. The spine holds the 33.6 um ring SRAMs upright with
2.18 um below and 2.02 um above them, which hold the SRAMs' clock buffers and
the wires along their short edges. Its height is set by the SRAMs and by the
tracks of section 6.4, not by area. The widths from west to east are listed
below.

.. table:: Top outline, west to east, run R17

   ==============  =====  =========  ================  ================================================
   Band            Sites  Width      x (um)            Content
   ==============  =====  =========  ================  ================================================
   West end        150    8.10 um    0 to 8.10         First bus stage, its port and hold buffers
   Column 0        1,440  77.76 um   8.10 to 85.86     Tiles 0 and 4, ring SRAMs 0 and 4, ingest
   Plain channel   150    8.10 um    85.86 to 93.96    Bus repeaters, hold buffers
   Column 1        1,440  77.76 um   93.96 to 171.72   Tiles 1 and 5, ring SRAMs 1 and 5
   Middle channel  300    16.20 um   171.72 to 187.92  Tap SRAMs, register port, reset synchronizers
   Column 2        1,440  77.76 um   187.92 to 265.68  Tiles 2 and 6, ring SRAMs 2 and 6
   Plain channel   150    8.10 um    265.68 to 273.78  Bus repeaters, hold buffers
   Column 3        1,440  77.76 um   273.78 to 351.54  Tiles 3 and 7, ring SRAMs 3 and 7
   East end        150    8.10 um    351.54 to 359.64  Second bus stage, its port and hold buffers
   Total           6,660  359.64 um
   ==============  =====  =========  ================  ================================================

The outline is 6,660 sites by 532 rows, 359.64 x 143.64 um, an aspect ratio
of 2.50 with the long side west to east. The widths follow from what each
band must hold.

- **The ends** of 8.1 um hold a bus stage of 257 scan flip-flops with its
  port, hold and clock buffers, in the north row and the spine.
- **The plain channels** of 8.1 um hold the bus repeaters and hold buffers.
  No plain channel is wider than the specification's 12 um.
- **The middle channel** of 16.2 um holds in each tile row a tap SRAM
  (8.36 um), its 1.08 um halo from column 2, and a 6.75 um strip on its west
  side for the tap store's logic, its hold buffers and the bus repeaters.

The top's own logic has 16,651 cells after synthesis (3,112.9 um2) and 34,774
cells of 5,468.8 um2 once placed, with the clock tree and the repair buffers
(run R17). That is 35% of the 15,587.3 um2 of core that the macros and taps
leave. In release 1.1 (run R24) the top has 16,632 cells after synthesis and
22,695 of 4,277.8 um2 once placed (27%), of which 1,024 are hold buffers
against 5,569 in R18; the eight tiles and the top hold 140,655 placed cells
in all. In release 1.2 (run R28) the top has 16,643 cells after synthesis and
22,751 of 4,261.2 um2 once placed, of which 1,047 are hold buffers, with 896
spare cells of 110.2 um2 beside them; the die holds 140,335 placed cells of
logic and 4,480 spare cells.

6.3 Macros
----------

The tiles and SRAMs stand as listed below, by the lower left corner of each
in run R17.

.. table:: Macro positions, run R17

   ======  ================  ==========  ================  ==========  ================  ==========
   Column  Tiles             x (um)      West ring SRAM    x (um)      East ring SRAM    x (um)
   ======  ================  ==========  ================  ==========  ================  ==========
   0       u_tile0, u_tile4  8.112       u_ingest_ram0     8.154       u_ingest_ram4     77.490
   1       u_tile1, u_tile5  93.984      u_ingest_ram1     94.122      u_ingest_ram5     163.080
   2       u_tile2, u_tile6  187.920     u_ingest_ram2     187.920     u_ingest_ram6     257.256
   3       u_tile3, u_tile7  273.792     u_ingest_ram3     273.834     u_ingest_ram7     343.170
   ======  ================  ==========  ================  ==========  ================  ==========

The north tiles stand R0 at y = 90.72 um and the south tiles MX at y = 0. The
macro placer moves each tile by less than a track onto the M5 tracks (tiles 0,
1 and 3 by 12 to 24 nm), so that the tiles' pins stand on them. Every ring
SRAM stands upright at y = 55.104 um. The west one is mirrored (MY) and serves
the north tile, the east one is R0 and serves the south tile, and both pin
edges face the column logic between them. That logic holds the column's copies
of the ring addresses, the write fan-out, the two tiles' broadcast registers
and the SRAMs' hold buffers.

The ring SRAMs' M4 pins are reached cleanly only where an M5 track lies a
few nanometres beyond their pin edge. Each ring SRAM is moved toward its
logic by whole sites, at most seven, until the nearest M5 track outside its
pin edge is 4 to 12 nm away. In R17 that took 0 to 5 sites. Without this,
three SRAMs of the LAGS = 4 outline left about 700 spacing violations at
their pins (run R12).

Both tap SRAMs are placed R0 at x = 178.470 um in the middle channel, against
the spine and 1.08 um from it. Bank 0 stands in the north row at
y = 91.824 um and bank 1 in the south row at y = 9.744 um. Both pin edges face
the 6.75 um strip on their west side.

The logic of the top is placed freely, apart from the fences below. In run
R17 it stands as follows.

- The ingest stands in the spine of column 0 (89% of its cells).
- The feeder's own registers, the oscillator included, stand in the spine of
  columns 0 and 1 on either side of the west plain channel, at x = 56 to
  134 um. Each tile's broadcast registers stand in its column. In release
  1.1 (run R24) the feeder's own registers and clock gates, with the tap
  store's output word, stand in the middle channel's spine at x = 175.0 to
  185.5 um (fence below), as the plan has them.
- The collector's bin FIFOs (4,856 cells) spread through the spine of
  columns 1 to 3 (77% of their cells) and the middle channel. Its pass
  records and credits stand in column 0 beside the feeder, and its skid and
  output registers in columns 2 and 3 (x = 201 to 321 um). The picture in
  ``runs/komarno_rcp_blocks.png``, drawn from the layout of run R12, shows
  the same spread; the picture of release 1.1 (run R24) shows the feeder in
  the middle channel.
- The register file stands in the spine of column 1 and in the middle
  channel. The register port and the reset synchronizers stand in the
  middle channel of the north row, beside their pins. The tap store stands
  beside its SRAMs.

The bus stages are fenced at the west and east ends during global placement
only. The legalizer keeps every cell outside a fence's group out of the
fence, so the port, hold and clock buffers of the stage flip-flops would be
pushed into the spine, and the fences are removed once global placement has
placed the flip-flops (run R12). Since release 1.1 a third fence holds the
feeder's own registers and clock gates and the tap store's output word
during global placement, in the middle channel between the ring SRAMs on
either side of it and over the middle half of the spine's height
(171.72 to 187.92 um by 62.37 to 81.27 um), so that the broadcast starts
within about 170 um of every column. The tiles' broadcast registers
(``u_feeder.g_tile``) stay free.

6.4 Spine tracks
----------------

M5 and M7 run north to south, and the ring SRAMs block M1 to M4 over 33.6 um
of the spine's 37.8 um. A wire that crosses a column of the spine from west
to east therefore uses M6. The table below counts the wires that cross each
cut between tile columns at LAGS = 6. Cut A lies in the west plain channel,
cut B on either side of the middle channel, and cut C in the east plain
channel. The counts assume the layout rules below, which take the feeder to
the middle channel and the collector to column 3.

- Each tile's broadcast registers stand in its column. Their sample word comes
  from the SRAM below or above the tile and never crosses a cut. The shared
  fields (32 taps, 26 bits of phase, 4 of shift and 5 stage flags, 67 wires)
  cross each cut once, and each tile adds one enable. The stage flags carry
  the pass's lane offset and zero-lane flag since LAGS = 6.
- The ring write data is one 16-bit sample per channel repeated in four
  lanes, and the mask is one lane in four. The write pins of a pair,
  2 x (64 data + 64 mask + 7 address + 1 enable) = 272, are therefore
  fan-out made in the column from 32 sample wires and one shared set of
  4 lane, 7 address and 1 enable wires.
- The read address (7 wires) is shared, with one read enable for each SRAM.

.. table:: Wires across the spine cuts at LAGS = 6

   ============================================  =====  ===========  ===========  =====
   Group                                         Cut A  Cut B, west  Cut B, east  Cut C
   ============================================  =====  ===========  ===========  =====
   Pass-through bus, 256 data and valid          257    257          257          257
   Broadcast, shared fields                      67     67           67           67
   Broadcast, tile enables beyond the cut        2      4            4            2
   Bins going east, 33 a tile                    66     132          132          198
   Ring writes, 32 a pair beyond the cut and 12  108    76           76           44
   Ring read address and enables                 9      11           11           9
   Ingest to run control and feeder              18     18           0            0
   Feeder and collector                          0      0            24           24
   Tile resets, scan_en, test_mode               4      6            6            4
   Total with the bus                            531    571          577          605
   Total without the bus                         274    314          320          348
   ============================================  =====  ===========  ===========  =====

The ingest group is the ring's progress each way (6 and 1 wires), the code
length (8), start, running and the frame error. The feeder and collector
exchange the pass start, its channel mask, its last-of-period mark and its
beats (2), the beats of the next pass (2), the stop, eight credits and the
drained flag.

The M6 pitch in the kit's technology LEF is 0.064 um, so the spine has
37.8 / 0.064 = 590 M6 tracks. A routing allowance of 25% is kept for the via
stacks of the power grid that cross M6, the clock trunk and the router's
margin, which leaves 442 usable tracks. With the bus the cuts need 531 to
605 wires, up to 163 over. Without it they need at most 348 (cut C), 79% of
the usable tracks. If each tile's whole bundle of 131 wires (samples
included) were registered at the feeder instead, cut B would carry four
bundles, 524 wires, for the broadcast alone.

The bus therefore runs on M6 over the north tile row, which the tiles leave
free above M5. That row has 52.92 / 0.064 = 826 M6 tracks, 620 after the
same allowance, and the bus takes 257 of them (41%). Its pins lie on the
west and east edges within the north row's height. The first stage stands in
the west end and the second in the east end, and repeaters stand in both
plain channels and in the middle channel.

The routed top of run R17 was read at the ring SRAMs on either side of each
cut, where M1 to M4 are blocked but for the strips above and below the SRAMs.
The table below counts the nets with an M6 wire across the spine there and
across the north row above.

.. table:: M6 nets across the cuts, run R17

   =====================  ==========  ====================  ==========  ====================
   Read at                Spine, all  Spine, of them bus    North row   North row, of them
                                      nets                  all         bus nets
   =====================  ==========  ====================  ==========  ====================
   Cut A, u_ingest_ram4   367         72                    179         147
   Cut A, u_ingest_ram1   381         54                    232         164
   Cut B, u_ingest_ram5   376         50                    247         173
   Cut B, u_ingest_ram2   380         53                    177         171
   Cut C, u_ingest_ram6   365         55                    186         172
   Cut C, u_ingest_ram3   365         52                    179         173
   =====================  ==========  ====================  ==========  ====================

The router takes 50 to 72 bus nets through the spine, where 1,259 of the bus's
2,969 repeaters stand, so the spine's M6 carries 365 to 381 nets, 83% to 86%
of its usable tracks and more than the 274 to 348 counted above. Global route
used the reserve on 53 M6 edges and left none short of tracks, and detailed
route ended with no violation (run R17).

Between its two stages the bus has 3,221 nets in run R17. The plan holds
every unrepeated segment to a tile and a channel, 77.76 + 16.2 = 93.96 um.
In R17 the longest segment is 101.1 um routed (bit 19, from x = 173.3 um in
the middle channel to x = 272.2 um in the east plain channel), and 11 nets
exceed 93.96 um, because the repeaters stand anywhere across a channel's
width. No segment spans more than one tile column, which bounds a segment
at 77.76 + 8.1 + 16.2 = 102.06 um. The bus keeps +126.8 ps of setup slack
at SS, read on the routed and extracted top of R17 in a separate timing
session.

The broadcast's reach, from the register that launches a shared field to
the farthest tile's register that captures it, is listed below for run R17
and for release 1.1 (run R24). The plan placed the feeder at the middle
channel, from which no column's registers lie more than about 170 um away.
In R17 the feeder's registers stood around the west plain channel, so the
phase and stage flags reached across three columns to tile 7. Release 1.1
fences them in the middle channel (section 6.3). The slacks of R17 come from
the same timing session as the bus's; those of R24 from a session on the
flow's extraction of the routed top at SS. Each worst path starts at a
flip-flop.

.. table:: Broadcast reach, runs R17 and R24

   ========================  ======================  ========  ==========  ======================  ========  ==========
   Field                     R17 launched at x (um)  Reach     Setup, SS   R24 launched at x (um)  Reach     Setup, SS
   ========================  ======================  ========  ==========  ======================  ========  ==========
   Taps, 32 wires            174.7, tap store        188.2 um  +268.7 ps   173.4 to 184.8          167.2 um  +263.8 ps
   Phase, 26 wires           56.0 to 74.1, feeder    242.2 um  +152.3 ps   182.9 to 185.9          184.7 um  +287.7 ps
   Shift, 4 wires            120.8 to 122.7, feeder  184.1 um  +265.6 ps   173.4 to 175.0          164.6 um  +350.9 ps
   Stage flags and enables   70.4 to 90.5, feeder    268.8 um  +125.7 ps   178.2 to 185.9          179.3 um  +237.9 ps
   ========================  ======================  ========  ==========  ======================  ========  ==========

Reach is the sum of the x and y distances between the centres of the two
cells, and the capturing cells include the tiles' broadcast clock gates,
which latch their enables (``scripts/measure/broadcast_reach.tcl``, ``make
measure-reach``, limit 200 um since release 1.1). In R17 the stage flags'
worst path ran from the zero-lane flag to tile 7's sample registers; in R24
their farthest capture is tile 4's phase gate, and their worst setup path
runs to tile 1's sample registers. In release 1.2 (run R28) the reach is
168.0 um for the taps, 183.7 um for the phase, 167.7 um for the shift and
171.1 um for the stage flags and enables.

6.5 Pins
--------

The pins of the top are placed by side as listed below. The spans are those
of the routed pins of run R17, in um from the south-west corner.

.. table:: Top-level pins, run R17

   =====================  =====  ============================================  ====  ==========
   Interface              Edge   Span                                          Pins  Layers
   =====================  =====  ============================================  ====  ==========
   Ingest                 west   spine, y 65.92 to 79.07                       131   M4, M6
   Pass-through in        west   north row, y 90.78 to 138.59                  257   M4, M6
   Output stream          east   spine, y 65.23 to 70.33                       67    M4, M6
   Pass-through out       east   north row, y 90.78 to 138.59                  257   M4, M6
   Register port          north  middle channel, x 171.80 to 176.85            75    M5, M7
   Clocks and resets      north  middle channel, x 177.81 to 181.84            4     M7
   Tile scan chains       south  under the tile columns, x 43.47 to 316.18     32    M7
   Top scan chains, test  south  middle channel, x 171.86 to 187.74            10    M5, M7
   =====================  =====  ============================================  ====  ==========

The top has 833 signal pins. The 79 north
pins take 10.0 um of the middle channel's 16.2 um on two layers, and clk_core
enters at x = 178.83 um. The 257 bus pins on two layers take 47.8 um of the
north row's 52.92 um. Each tile's four scan chain pins lie under its column
on M7, which the tiles leave free above their M5, one micron apart about the
column's middle. The pin placer finds no slot on an edge that a macro
covers, so these pins stand at fixed places. The top's own chains, scan_en
and test_mode lie under the middle channel.

6.6 Outlines as built
---------------------

The table below sets the outlines of run R17 against the plan, which was
sized from the statement of work's estimate of 23,000 cells a tile before
the first synthesis.

.. table:: Outlines against the plan

   =======================  ==================  =====================================  ============================================
   Item                     Plan                As built, run R17                      Reason
   =======================  ==================  =====================================  ============================================
   Tile                     80.03 x 49.14 um    77.76 x 52.92 um, 1,440 x 196 rows     six-lag netlist at 58% (section 6.1)
   West and east end        4.0 um              8.1 um, 150 sites                      bus stage with its port and hold buffers
   Plain channels           5.0 um              8.1 um, 150 sites                      bus repeaters and hold buffers, under 12 um
   Middle channel           16.4 um             16.2 um, 300 sites                     tap SRAM, its halo and a 6.75 um strip
   Spine                    141 rows, 38.07 um  140 rows, 37.8 um                      ring SRAMs and 4.2 um of rows
   North and south margins  7 rows each         none                                   ports buffered inside the rows
   Top                      354.5 x 140.1 um    359.64 x 143.64 um, ratio 2.50         sum of the bands
   =======================  ==================  =====================================  ============================================

At LAGS = 4 the tile was sized twice from measured area. The first routed
tile, 70.09 x 46.98 um, kept 16% for growth and routed at 54% (run R7), so
the allowance became 8%, and the tile of 67.61 x 45.36 um in a top of
319.03 x 128.52 um routed at 58.2% and was signed off (run R12). The
six-lag tile of run R16, 77.76 x 53.46 um, routed at 57.49%, and run R17
takes it to 196 rows.

The tile's abstract keeps its real metal within a micron of the pin edge, so
that the top can reach the pins from the spine, but it carries none of the
tile's via cuts. In run R17 the top's router reached into that band on M4 and
left 113 V4 cuts closer than 33 nm to the tile's own (V4.S.1-2-3). From run
R18 on, the floorplan script puts obstructions on V1 to V4 over a band of
one micron at each tile's pin edge, found from the tile's pins, so the top
reaches the M5 pins on M5. Placement, the clock tree and global route are
unchanged by it.

6.7 Spare cells
---------------

Both levels carry islands of spare cells in their base layers, so that a
functional fix after release can be made in metal alone. The islands are
placed by flow/spares.tcl during global placement, before any logic cell is
placed. The core is cut into a grid of equal cells, and each grid cell gets
one island where its free row space allows, as near its centre as it can
stand. Free row space is found by query: the rows, which the tap step has
already cut around the macros and their halos, less the placed cells with
their placement padding, hard blockages and exclusive regions. An island
whose grid point falls on a macro therefore moves into the channel or spine
beside it, and a grid cell that lies wholly over a tile gets none.

.. table:: Spare grids, run R27

   =============  ==========  ==================  =======  =====  ==========  =========  =======
   Level          Grid        Pitch               Islands  Cells  Flip-flops  Area       Share
   =============  ==========  ==================  =======  =====  ==========  =========  =======
   rcp_tile       7 x 4       11.11 x 13.23 um    28       448    56          55.1 um2   2.30%
   komarno_rcp    13 x 8      27.66 x 17.96 um    56       896    112         110.2 um2  2.52%
   =============  ==========  ==================  =======  =====  ==========  =========  =======

The share is the spare area over the level's standard-cell area, fill and
taps excluded, in the routed layout. Each of the eight tile copies carries
the tile's 28 islands, so the die holds 280 islands in all.

Every island holds the same 16 cells in three rows, 3.56 um wide and
0.81 um tall, with the two flip-flops in the middle row. The mix follows
the logic that a fix is most likely to touch: the control and status
registers, their write enables and read multiplexers, and the small state
machines of the register port and run control.

.. table:: Contents of one island

   ===========  =====  ========  ============================================================
   Master       Count  Input     Use in a fix
   ===========  =====  ========  ============================================================
   SDFHx1_R     2      low       A register bit, the flip-flop that every control register uses
   INVx1_R      2      low       Polarity, the inverted output of SDFHx1 (QN only), a select
   INVx2_R      1      low       A stronger inverter or a second polarity
   NAND2x1_R    2      high      Decode of an address or state
   NOR2x1_R     2      high      Decode, a clear term
   AOI21x1_R    1      high      Enable with clear, next-state term
   OAI21x1_R    1      high      Next-state term
   XOR2x2_R     1      low       Parity, a counter bit, a compare
   AO22x1_R     2      high      Two-input multiplexer (with an inverter on the select)
   TIEHIx1_R    1      (output)  Holds the inputs marked high
   TIELOx1_R    1      (output)  Holds the inputs marked low
   ===========  =====  ========  ============================================================

The register port and run control have no asynchronous reset, so no spare
needs one. All spares are RVT, as the control logic is, and at the drives
that repair already uses (x1 and x2, since sub-x1 drives are kept out of
repair). Within an island the cells keep the placement
padding of one site on each side, as all other cells do, for pin access.

Every input of a spare is tied to its island's tie-high or tie-low cell, and
every output is left open. The flip-flops' clock, data, scan input and scan
enable are tied low, so they take no clock or data power. They are in no
scan chain and on no clock tree. All spares are locked in place and marked
dont-touch, as are the tie nets, so that no repair resizes, moves or
buffers them. The flip-flops are marked after the clock tree is built,
because a dont-touch flip-flop can stop the tree builder. A trial on the
tile with them marked before the tree built the same tree (run R27), but
the mark stays after the tree. Spare instances are named
spare_xCCyRR_KIND (for example spare_x03y01_dff2), after the island's grid
column and row, and their tie nets spare_xCCyRR_high and spare_xCCyRR_low,
so that a script finds them all by the prefix spare\_.

The reach of the islands is measured on the routed layout as the Manhattan
distance from the centre of each cell of the level's own logic to the centre
of the nearest spare flip-flop. It is at most 12.2 um in the tile (limit
15 um) and 27.1 um in the top (limit 30 um), run R27. In the top the
farthest cells stand in the spine next to the ingest SRAMs at its east end,
where an island had to move aside.

A metal-only fix uses the spares as follows. The spare's inputs are cut
from the tie net and joined to the new logic, and its output is joined to
its loads, in routing metal only. A spare flip-flop's clock pin is joined to
the nearest leaf net of the clock tree, and its QN output passes through an
inverter where the true value is needed. The cells, their places and the
fill stay as released, which sign-off's frozen check can hold
(keep = ["base_layers"]). Because the tile is one hardened block, a fix in
the tile is made once and applies to all eight copies.

7 Power grid
============

The supply nets are VDD and VSS. The grid is built by level as listed below.

.. table:: Power grid

   ======  ==========  ============  =====================================================================
   Layer   Direction   Level         Use
   ======  ==========  ============  =====================================================================
   M1, M2  horizontal  tile and top  Rails along the rows
   M4      horizontal  SRAM          Supply pins of every macro, stripes across its width
   M5      vertical    tile          VDD and VSS straps over the whole tile height, the tile's supply pins
   M5      vertical    top           Straps in the spine and channels, macro grids over the SRAMs
   M6      horizontal  top           Via stacks only, from M8 down to the M5 straps
   M7      vertical    top           Via stacks only, from M8 down to the M5 straps
   M8      horizontal  top           Mesh
   M9      vertical    top           Mesh and the modelled bump sites
   ======  ==========  ============  =====================================================================

Tiles route signals on M1 to M5 and bring VDD and VSS out as M5 straps. The
top routes signals up to M7 and uses M8 and M9 for supply only. It reaches
the tiles' straps and its own straps with via stacks from M8, and each SRAM's
M4 supply stripes through a macro grid of M5 straps.

The specification's 3% static IR-drop limit is shared between the levels,
because their drops add. The tile is held to 1%, fed at its M5 straps. The
top is held to 2%, fed at modelled bump sites on M9 rather than over whole
straps. Each net's sites lie on a 40 um grid in three rows at y = 31.82,
71.82 and 111.82 um, centred on the 143.64 um height of the outline of run
R17. The M9 straps of VDD stand at x = 7.8 + 20k um and those of VSS at
x = 5.0 + 20k um, so VDD sites are at x = 7.8 + 40i um and VSS sites at
x = 25.0 + 40i um for i = 0 to 8. That gives nine columns of each net within
the 359.64 um width, 27 sites a net. Each site is a 16 um pad, modelled as
five points along its strap 4 um apart. scripts/bump_sites.py writes them into
the sign-off configuration from the outline's width and height. Sign-off adds
4.53 mW to each ring SRAM and 2.27 mW to each tap SRAM, 40.8 mW in all, for the drop.
These macro figures are estimates.

8 Clock structure
=================

clk_core enters at the centre of the north edge. The tree builder builds one
tree from the port through every clock gate to the flip-flops, the tiles'
clock pins and the SRAMs' clock gates, and balances it as a whole. At the
top level the port's own net has 153 sinks before the tree in run R17
(94 clock gates, 8 tiles and 51 flip-flops), against 144 at LAGS = 4 in run
R12, because nearly every flip-flop sits behind a clock gate (99.24% of the
top's in run R16).

The first version of this plan had a scripted trunk along the spine instead,
with a non-default rule of double width and spacing, a tap buffer at each
end and in the middle of each column, and the tree builder's trees below the
taps and the gates. It was tried in run R13 and not kept. The tree builder
balances the branches behind a clock gate only inside a tree that it builds
from one root, so the separate trees left the core's registers 562 ps apart,
against 84 ps with the single tree. After 6,147 hold buffers that run still
missed setup by 80 ps and hold by 136 ps at the clock tree stage.

Each tile's clock pin is driven earlier than the spine's flip-flops by the
tile's own insertion delay, which is read from the tile's timing model. The
tile's flip-flops are then clocked with the spine's, and the top-to-tile
paths keep the half-period budgets of section 5. The top is balanced only to
views written from the routed tile, one corner in each session.

The SRAM clocks come from their per-access clock gates and are scheduled
ahead of the flip-flops that drive the SRAMs' inputs (run R15). The SRAM
clock pins are taken off the tree before it is built, so that the tree
builder gives them no macro tree of their own, and each gate is placed beside
its SRAM. After the tree each pin is put back on its gate's net through a
buffer beside the pin. The clock script then reads, for each SRAM clock pin,
the worst hold slack at FF of the inputs that the pin checks and the worst
setup slack at SS of those inputs and of the gate's enable. Where less than
25 ps of hold is left, the gate's clock pin is moved from its leaf net to a
tap buffer on a net higher in the tree. The script walks up the tree through
buffers and stops where less than 120 ps of setup slack would be left, the
reserve for global routing. Among the levels that give hold its 25 ps, it
takes the lowest whose tap wire is within 10 um of the shortest. The tree
itself is not rebuilt. In run R17, 14 of the 18 SRAM clock gates were moved
to tap buffers, with tap wires of 11 to 59 um, and the gates of
u_ingest_ram3 and u_ingest_ram7 stayed on their leaves with 45 to 87 ps of
hold. These slacks rest on
the SRAMs' typical-only views and are estimates.

The port registers of every interface are held within 5% of the period,
41.7 ps at 833 ps, of their mean arrival. clk_cfg enters beside clk_core and has a small
tree of its own in the register file.

9 Power plan
============

Power is measured at TT, 0.7 V, 25 C on the routed netlists with extracted
parasitics and the activity of the testbench's runs. The pass-through stages
are left out, because their power is the neighbour's. The three loads are
defined below.

.. table:: Power loads

   ============  ===========  ================================================================================
   Load          Bench run    Definition
   ============  ===========  ================================================================================
   Full load     workload     Eight channels, L = 128, input and output sustained so that passes run back to back
   Partial load  partial      As full load with only channels 0 and 5 enabled
   Idle          idle         RUN set, all channels enabled, no input after the pipeline has drained
   ============  ===========  ================================================================================

Idle standard-cell power must be at most 15% of full load. Partial load must
be at most 40% of full load, both in standard-cell power and in total power.
The gating below serves those two ratios.

- Each tile has a root clock gate that is open while fd_enable or any valid
  flag of its pipeline is set, so a disabled tile still drains its last pass.
  Every stage (window, operands, products, tree, accumulators, unload, scaler,
  rotator and output) has its own gate, enabled by the stage's valid.
- The root gate (u_root_gate) is closed in every idle cycle of its tile. A
  clk_core cycle is idle when rst_n was 1 in the cycle before it and fd_enable
  is 0 in it and in the 15 cycles before it. The last bin of a pass leaves on
  bin_valid in the 15th cycle after the pass's fd_last, so the pipeline is
  then empty. In an idle cycle the enable of the root gate, the logical OR of
  fd_enable, the stage flags and the tile's reset, must be 0, so no clock edge
  reaches the tile's registers. The bin output registers behind u_bin_gate
  hold bin_data while bin_valid is 0 (interface specification, section 13.2).
- Operand isolation comes from the gated operand registers, which hold still
  when their stage is idle. They load only for a pass cycle, so the gate of
  the operand registers (u_operand_gate) is open only at edges at which the
  window's gate (u_history_gate) is open too, and never while the tile drains
  a pass. Nothing is added between the adder tree and the accumulator loop.
- The broadcast registers of each tile are gated by that tile's enable. The
  bus stages are gated by their valid.
- Every SRAM port's clock is gated for each access.
- At least 90% of all flip-flops sit behind a clock gate. The reset
  synchronizers and the handshake synchronizers are among the few that are
  not.

Total power adds each SRAM's 4.53 mW or 2.27 mW, scaled by the access rate that the
run records. Full rate is one read and one write a cycle for a ring SRAM and
one access a cycle for a tap SRAM. The rates expected from the pass schedule
are as follows, and are estimates like the macro figures. At full load a
period of 2,156 cycles holds 22 passes of 98 ring reads, less the one
zero-lane cycle, so each ring is read in 2,155 cycles and written 128 times
(0.059). It draws 4.53 x (1.000 + 0.059) / 2 = 2.40 mW. The active tap bank
is read in 22 x 96 = 2,112 cycles (0.98) and draws 2.22 mW, 8 x 2.40 + 2.22 =
21.4 mW in all. At partial load two rings are read, all eight are still
written, and the taps are read as before, 2 x 2.40 + 6 x 4.53 x 0.059 / 2 +
2.22 = 7.8 mW, or 37% of full load. When idle, no SRAM is accessed.

SLVT cells are at most 32% of the cells of each partition, the tile and the
top counted apart.

10 Test and verification
========================

10.1 Scan
---------

The design has full scan. DFFHQNx1 flip-flops are swapped for SDFHx1 after
the floorplan, and the chains are stitched by location after global
placement. The chains are those of the Komarno-RCP interface specification,
section 14, and their lengths as stitched in run R17 are listed below.

.. table:: Scan chains, run R17

   =====================  ========  ==========================================  ====================  ========================
   Chains                 Clock     Flip-flops                                  Length                scan_out
   =====================  ========  ==========================================  ====================  ========================
   0 and 1 in each tile   clk_core  The tile's own, balanced                    1,184 each            true
   16, 17 and 18          clk_core  The top's clk_core flip-flops, balanced     2,551, 2,551, 2,552   inverted, inverted, true
   19                     clk_cfg   The clk_cfg half of the register handshake  79                    inverted
   =====================  ========  ==========================================  ====================  ========================

The 20 chains hold 26,677 flip-flops, 18,944 in the tiles and 7,733 in the
top. Each chain holds flip-flops of one clock only. The four synchronizer
stages of the two reset synchronizers have an asynchronous reset, for which
ASAP7 has no scan flip-flop, so they stay plain and lie on no chain. The two
plain stages that follow each synchronizer are scanned. No chain ends on the
first stage of a synchronizer. An SDFHx1 has only an inverted output, so a
chain inverts where one flip-flop's QN feeds the next, and a chain of odd
length inverts at scan_out. The shift simulation takes the polarity from the
stitched netlist. In run R16, whose chains have the same lengths, every
chain returned its pattern.

Since release 1.1 the stitch keeps the flip-flops behind each clock gate
together: along the location order, the flops of one gate form a block at the
median place of their members, and flops on ungated nets keep their places. A
link between flops of different gates shares only the root of the tree, and
in release 1.0 such links carried most of the hold buffers at scan inputs
(2,802 in the routed top, 309 in the tile); in release 1.1 there are 23 and 2
(run R23), and in release 1.2 59 and 1 (run R28). The chain lengths and
polarities are those of R17, and every chain returned its pattern in the
shift simulation of runs R24 and R28. The spare flip-flops (section 6.7) are
in no chain, but for the one that release 1.3's fix uses: it joins chain 17
between tap_addr[1] and tap_addr[2], so in release 1.3 chain 17 holds 2,552
flip-flops and its scan_out is true (section 12.3, run R29). The 20 chains
of release 1.3 hold 26,678 flip-flops.

10.2 Testbench and reference model
----------------------------------

The interface specification and a SystemVerilog reference model come before
the RTL. The top-level testbench is self-checking and is written from the
specification, independently of the RTL. It uses the model as its
scoreboard, tests the tiles where they stand in the top, and runs most cases
at L = 16 to stay short. Its ``workload`` run sustains eight channels at
L = 128, prints ``FIGURE cycles_per_period N`` (at most 3,072), and gives the
activity for power. The other runs are named in the Komarno-RCP design
review for the cases they cover.

10.3 Own measurements
---------------------

The sign-off command covers function, equivalence, crossings, timing in both
modes at the slow and fast corners, the port budgets and port-register skew,
the electrical limits, the layout, the grid and static IR drop, DRC and LVS.
The project's own scripts measure the rest, as listed below.

.. table:: Measurements outside sign-off

   ========================================  ===========================================
   Measurement                               Limit
   ========================================  ===========================================
   Scan shift simulation through each chain  Every chain returns its pattern
   Four-state simulation from reset          No control output unknown after reset
   Flat timing of the top with its tiles     Setup and hold met at slow and fast
   Port-register latency and skew            Within 41.7 ps of the mean, each corner
   Utilization of the routed tile            58%, held to 56 to 60%
   Gated flip-flops                          At least 90%
   SLVT share, each partition                At most 32%
   Idle and partial-load power ratios        15% and 40% of full load
   Floorplan and scan check after placement  Utilization, keep-outs, pin sides,
                                             macro orientation, chains, layers
   Hold buffers in the routed levels         At most 250 a tile, 2,000 in the top
                                             (release 1.1)
   Placed cells of each level's own          At most 14,800 a tile, 31,000 in the top
                                             (release 1.1)
   Broadcast reach, each shared field        At most 200 um (release 1.1)
   Spare islands of each level               Area 1% to 3% of the standard cells; every
                                             cell within 15 um (tile) or 30 um (top) of
                                             a spare flip-flop; spares unmoved, locked,
                                             tied and unloaded (release 1.2)
   ========================================  ===========================================

Spine congestion is read from the global router's congestion report and
layout picture of each top run; no script of the project judges it.

11 Risks
========

The risks below are known from the plan and are watched from the first
placement.

- **Long top paths.** The shared broadcast fields travelled up to 269 um from
  the feeder's registers to tile 7's in R17, and up to 184.7 um since the
  feeder stands in the middle channel (run R24), and the bins up to 262 um
  from tile 3 to the collector's arrival logic in column 0 (run R17, section
  6.4). Both are one-cycle paths on repeated M6. In R17 the broadcast keeps
  +125.7 ps and the bins +94.7 ps of setup slack at SS, and in R24 the
  broadcast keeps +237.9 ps. The merge behind the bin FIFOs missed by
  77 ps in the first six-lag layout (run R16) and keeps +59.5 ps in R17 since
  each FIFO holds its head beat in a register.
- **Accumulator loop.** The 26-bit add and select is a single-cycle loop that
  pipelining cannot remove. Its margin is measured at the tile's first
  placement and guarded through closure.
- **M6 along the spine.** Cut C needs 348 of the spine's 442 usable tracks
  by the count of section 6.4, and the router of run R17 took 50 to 72 bus
  nets through the spine as well, for 365 to 381 nets on its M6 beside the
  cuts. Congestion is judged cut by cut at the top's global route against
  section 6.4.
- **Hold at the SRAMs.** The typical views ask for hold time at every
  corner. Each SRAM is therefore clocked ahead of its input registers where
  their hold needs it (section 8), which at LAGS = 4 left no hold buffer at
  an SRAM input (run R15). The need rests on the typical-only views and is
  an estimate.
- **Tile clock model.** The top is balanced to the tile's insertion delay
  from its timing model. A model written before the tile's final route would
  differ, so the top uses only views of the routed tile, and flat timing
  checks the result.

12 Release 1.3: CFG_ERR as a metal-only fix
============================================

Release 1.3 adds STATUS bit 5, CFG_ERR (interface specification, section
4.2), to release 1.2's routed top in metal alone. The base layers of release
1.2 stay as released, the tile is not touched, and the fix uses spare cells
of one top island and the wiring above them. This section is the plan of the
fix, fixed before its script was written. Section 12.6 gives the result.

12.1 Logic
----------

The register is clocked on the settings registers' gated clock, whose gate
is open in every write-strobe cycle, in every tap step and in reset, so the
flag has an edge for its own set and its own clear. Its next value is

.. code-block:: text

   set    = write_strobe & (addr == CODE_LEN & !code_len_legal | addr == SHIFT & !shift_legal)
   clear  = write_strobe & addr == STATUS & wdata[5]
   next   = !rst & (set | flag & !clear)
   read_5 = read_5_before | addr == STATUS & flag

with the core reset as the last term before D. The flip-flop stores the
flag in true polarity (D is the next value), as synthesis maps the patched
RTL, so the equivalence check can pair it with the RTL's register. The RTL
change and the testbench change are patches in eco/, applied by make to
copies in the build folder.

Nets that already carry a needed function are tapped where the released
netlist has them. The finder reads the released top netlist and the cell
library's functions, simulates every net near the register block over
values of the registers that it depends on, and takes the net whose function
equals the one needed. The names below are those of release 1.2's build.

.. table:: Nets tapped, release 1.2

   ===================  ==============================================  =====================  ===============
   Function             Meaning                                         Net                    Driver
   ===================  ==============================================  =====================  ===============
   write_strobe         state is EXECUTE and the command is a write     _10111_                AND3x1
   addr_status          command address 0x01                            _10646_                AND3x1
   addr_code_len        command address 0x02                            _10656_                AND2x2
   addr_shift           command address 0x03                            _10654_                AND2x2
   code_len_kept        CODE_LEN neither loads nor resets               _10836_                INVx2
   shift_kept           SHIFT neither loads nor resets                  _10822_                INVx1
   wdata_5_n            bit 5 of the command's write data, inverted     _00162_                SDFHx1 QN
   rst                  synchronized core reset, active high            net2547                BUFx2
   read_5_before        D of held_rdata[5], the read multiplexer's bit  _10684_                NAND2x1
   ===================  ==============================================  =====================  ===============

Under write_strobe no tap step is in progress, so code_len_kept and
shift_kept are the inverted legality terms there, with reset folded in,
which the reset term before D absorbs.

12.2 Spares
-----------

The register block's cells stand at x = 157 to 181 um, y = 86 to 135 um in
the spine. Island spare_x06y05 stands inside it (x = 173.6 um, y = 98.3 to
99.1 um), between tap_addr[1] and tap_addr[2], and holds every cell that the
fix needs, so the fix uses that island alone.

.. table:: Spares used, island spare_x06y05

   ===================  ========  ===========================================  ======================================================
   Instance             Master    Function                                     Inputs
   ===================  ========  ===========================================  ======================================================
   spare_x06y05_nand1   NAND2x1   status_write_n                               write_strobe, addr_status
   spare_x06y05_nor1    NOR2x1    clear                                        status_write_n, wdata_5_n
   spare_x06y05_nor2    NOR2x1    kept = flag & !clear                         QN of dff1, clear
   spare_x06y05_ao1     AO22x1    ignored                                      addr_code_len, code_len_kept, addr_shift, shift_kept
   spare_x06y05_aoi     AOI21x1   next_n = !(write_strobe & ignored | kept)    write_strobe, ignored, kept
   spare_x06y05_oai     OAI21x1   next = !(rst | next_n), B tied high          rst, next_n
   spare_x06y05_dff1    SDFHx1    CFG_ERR, QN = !flag                          D = next, clock, scan as in 12.3
   spare_x06y05_inv1    INVx1     flag                                         QN of dff1
   spare_x06y05_ao2     AO22x1    read_5, B2 tied high                         addr_status, flag, read_5_before
   ===================  ========  ===========================================  ======================================================

The output of spare_x06y05_ao2 replaces read_5_before at the D pin of
u_registers.held_rdata[5]. Nine of the island's 16 cells are used. Its two
other inverters (inv2, inv3) are kept for hold, its tie cells keep holding
the unused inputs, and nand2, dff2 and xor stay spare. No cell of another
island is used.

12.3 Clock and scan
-------------------

The flip-flop's clock pin joins the settings gate's leaf net
clknet_leaf_1__08580_, whose twelve sinks (tap_addr, cfg_shift[1:2],
cfg_ch_en[1,3]) stand within 6 um of the island. It is not FRAME_ERR's leaf
(clknet_leaf_30_clk_core, free-running) and no leaf of a gate that a frame
error alone opens.

The flip-flop joins top scan chain 17 (clk_core) between positions 1119 and
1120, u_registers.tap_addr[1] and u_registers.tap_addr[2], both on the same
leaf and behind the same gate. The link between them is cut: tap_addr[1]'s
QN drives the spare's scan input and the spare's QN drives tap_addr[2]'s.
Its scan enable joins that of tap_addr[2]. The chain grows from 2,551 to
2,552 flip-flops and its output is no longer inverted. No clk_cfg chain is
touched. Hold on both new links is judged in shift mode at FF.

12.4 Routing and frozen layers
------------------------------

The fix edits connections only, and used spares lose their dont-touch mark
for the edit alone. A net that loses a pin is routed again, since its wire
still reaches that pin: the nine new nets, the scan link, read_5_before and
the island's two tie nets. A net that only gains pins keeps its wire and gets
a branch, so the clock leaf's twelve sinks keep their wires. Routing is
incremental (global, then detailed) on the flow's layers, and fill,
extraction and timing follow as in every routed stage.

.. table:: Nets whose pins change

   ==========================================================  =====  ============
   Nets                                                        Count  Wire
   ==========================================================  =====  ============
   Outputs of the nine spares                                  9      new
   Scan link, read_5_before, tie-high and tie-low nets         4      routed again
   Other tapped nets, clock leaf, scan enable                  10     branch added
   Total                                                       23
   ==========================================================  =====  ============

The bound on rerouted nets is 46, twice the 23 nets whose pins change: the
router may rip up and reroute at most one neighbour for each.

The first version of this plan expected the new wires on M2 to M5 and every
layer from M6 up unchanged. Trial routes of the edit on release 1.2's build
put two branches on M6 and M7: wdata_5_n's 36 um run from the write-data
register down to the island, and read_5's 19 um run up to held_rdata[5].
Holding the changed nets' global route to M2 to M5 did not keep the detailed
router off M6 and M7, and it rerouted 36 nets. The fix therefore routes on
the flow's layers, so M1 to M7 and V1 to V6 change. The frozen layers are
fixed before the fix's run: V0, V7, M8, V8, M9, V9 and Pad, the supply
layers M8 and M9 among them.

12.5 Checks
-----------

The start is release 1.2's final top DEF after fill, rebuilt by make from
the unchanged scripts; make compares its SHA-256 with release 1.2's recorded
digest and stops where they differ. The fix has its own sign-off
configuration, komarno_rcp_eco, which holds placement, base layers, ports,
pins, pin order, outline and the clock tree but for the flip-flop's clock
pin, and asks for no cell moved, resized, added or removed. The patched RTL
is synthesized as the equivalence reference only. The new single-cycle paths
span one island and about 40 um of wire against the 943 ps period, and
hold at FF is mended, if needed, with spare inverter pairs: the island's
inv2 and inv3 first, then those of the islands above and below it
(spare_x06y04 and spare_x06y06).

12.6 Result
-----------

The fix of run R29 follows the plan. The net finder bound the nets of
section 12.1, the island, the leaf and the link that the plan names, and the
edit changed the pins of 23 nets: 13 were routed again and 10 got a branch.
Sign-off's frozen check found no cell moved, resized, added or removed, the
placement, base layers, pins, outline and clock tree unchanged but for the
flag's clock pin, V0, V7, M8, V8, M9, V9 and Pad unchanged, and 23 nets
rerouted (bound 46). The equivalence and RTL checks paired
spare_x06y05_dff1 with the RTL's register under its own name.

Sign-off's worst slacks of the fixed top are release 1.2's (+8.81 ps setup at
SS, +3.38 ps hold at FF). The paths through the new nets keep +172.2 ps of
setup at SS and +28.6 ps of hold at FF, and the two new scan links +31.0 and
+28.6 ps of hold at FF in shift, so no hold repair was needed and the
island's inverters stay spare. The four DRC windows that hold changed wiring
were drawn on the fixed layout and passed. The run record is
runs/r29_cfg_err_fix.rst.

13 Release 2.0: 833 ps
======================

Release 2.0 is release 1.3 with clk_core at 833 ps (1.20 GHz) at SS, 0.63 V,
100 C. Function, ports, pin sides and order, LAGS = 6, tile count and both
outlines stay, so the block drops into release 1.3's slot. STATUS.CFG_ERR is
built from the RTL. This section derives the budgets at the new period and
records what was changed to meet them.

13.1 Budgets at 833 ps
----------------------

The port budgets stay absolute, because the neighbours' share is wire and
clock-to-output delay that does not shrink with the period. The block's own
share is the period less the budget and the setup uncertainty of 3%, 24.99 ps,
which the limits round to 25.0 ps. The table below gives the shares.

.. table:: Shares of the block at 833 ps

   ==========================  ========  =========================  =========
   Path                        Budget    Left inside                1.3
   ==========================  ========  =========================  =========
   in_* to port registers      380 ps    833 - 380 - 25 = 428 ps    534.7 ps
   pt_in_* to stage 1          420 ps    833 - 420 - 25 = 388 ps    494.7 ps
   stage 2 to pt_out_*         420 ps    833 - 420 - 25 = 388 ps    494.7 ps
   out_ready, out_* registers  510 ps    833 - 510 - 25 = 298 ps    404.7 ps
   cfg_* (clk_cfg)             5 ns      10,000 - 5,000 - 300 ps    4,700 ps
   top to tile, each side      416.5 ps  833 - 416.5 - 25 = 391.5   442.9 ps
   ==========================  ========  =========================  =========

The port registers of each interface stay within 5% of the period, 41.7 ps,
of their mean clock arrival (47.2 ps at 943 ps). Since every budget counts
from that mean, a register clocked earlier than the mean by t loses t of its
share. The output stream therefore has 298 - 41.7 = 256 ps for out_ready to
reach the data select of the output registers (design review R19). The
pass-through keeps its two stages: each port-side segment has 388 ps and the
middle segment the whole period. The crossing and reset bounds of the top
(section 4) follow the period to 833 ps.

13.2 Tile area budget
---------------------

The tile outline is fixed at 77.76 x 52.92 um, whose core less taps holds
4,095.0 um2. The project's check holds the routed tile between 56% and 60% of
that area, 2,293 to 2,457 um2, and the target is 58%, 2,375 um2. Release 1.3
routed 2,403 um2 (58.41%), which leaves 54 um2 below 60%. The budget below
follows each step from the synthesized netlist to the routed tile (run R31
and run R32).

.. table:: Tile cell area from synthesis to routing

   ================================  ===========  ============  ===========
   Step                              1.3, 943 ps  833 ps, R31   2.0, R32
   ================================  ===========  ============  ===========
   Synthesized netlist               2,047.6      2,158.8       1,962.1
   Flip-flops                        2,368        2,368         2,008
   Scan swap (0.073 um2 a flop)      +172.9       +172.9        +146.6
   Spare islands                     +55.1        +55.1         +55.1
   Tree, hold buffers and repair     +127.4       +136.0        +151.8
   Routed                            2,403.0      2,522.8       2,315.6
   Share of the core less taps       58.41%       61.61%        56.55%
   ================================  ===========  ============  ===========

Release 2.0 routes at 56.55%, inside the band and 1.45 points below the
target of 58%, because the RTL change of section 13.4 took 360 flip-flops
out. The 58 um2 between 56.55% and 58% are left as room for a later fix. A
second adder-tree stage would add at least 408 flip-flops, about 149 um2,
and is not planned (design review R18).

13.3 Vt use by level
--------------------

SLVT is limited to 32% of each partition's cells. Release 1.3 used 15.9% in
the tile and 3.3% at the top. Synthesis and repair choose the Vt of each
cell by slack, so the share follows from the build and is measured on the
routed levels. Release 2.0 uses 27.26% in the tile, where every stage is
within 35 ps of the period, and 2.06% at the top (run R32).

13.4 RTL changes
----------------

Two changes were made to the RTL of release 1.3, each for a report of run R31
or a row of the design review. Neither adds a stage or moves a latency that
the interface specification states.

.. table:: RTL changes of release 2.0

   ===============  =========================================  ================================================
   Module           Change                                     Reason
   ===============  =========================================  ================================================
   rcp_correlator   The product stage adds each pair of        Routed at 833 ps, the tile took 61.61% of its
                    products, so a lag registers two 17-bit    core (band 56% to 60%), and six builds that
                    sums (pair_real, pair_imag) in place of    changed only the implementation stayed at
                    four 16-bit products, and the tree adds    60.45% or more (run R31). The change removes
                    the two sums                               360 flip-flops, about 131 um2 with scan.
   rcp_collector    The output registers' clock gate opens     The top's worst path after the clock tree ran
                    on a pending beat or reset, and a hold     from out_ready to that gate's enable, +12.97
                    select keeps out_last and out_data while   ps, the gate clocked 140 ps before the port
                    out_valid is high and out_ready low        registers' mean arrival (run R31, design review
                                                               R19). out_ready now reaches only the two valid
                                                               flip-flops and the hold select, within 256 ps.
   ===============  =========================================  ================================================

The product stage keeps the multiplier's slack: each pair is one 8 by 8
multiply with a 17-bit add folded into its partial products, and the tree
stage is a 2-input 18-bit add in place of a 4-input one. The collector's
ports were proved equal to release 1.3's collector from reset with scan
enable low (``make proof-collector``), and the locked testbench passes.

13.5 Clock schedule and result
------------------------------

Release 2.0 keeps release 1.3's clock structure (section 8). No register is
clocked late on purpose: at 833 ps every tile stage met its period after
the RTL change of section 13.4 (run R32), so the tree registers keep their
leaves, and the top is balanced to the routed tile's timing views as
before. The tile's clock arrives at its port registers 243.6 ps after its
clock pin at SS, within 9.7 ps of each other. The top's port registers have
a mean latency of 389.6 ps at SS, 289.8 ps at TT and 234.8 ps at FF (the
integration notes give them for the neighbours), within 10.3 ps of that
mean at SS by the project's script and 12.4 ps by sign-off's count.

The top's pins stand where release 1.3 put them (integration notes, section
8.8). With them the top's global-route estimates showed up to 1,002 hold
misses at the pass-through's and ingest's input registers, which the
router's setup repair there already padded. The stage's own hold repair is
therefore left out at the top (``route_hold_repair``), which kept the top
at 1,832 hold buffers against its cap of 2,000, and the routed repair round
mends hold on extracted wires. That round also repairs setup below a
margin of 15 ps at the top, because the flow and sign-off take the port
budgets from reference registers 11 ps apart (run R32).

.. table:: Release 2.0 against release 1.3, sign-off and own measurements

   ========================================  ==================  ==================
   Figure                                    1.3 (R30)           2.0 (R32)
   ========================================  ==================  ==================
   Tile setup SS / hold FF (sign-off)        +34.58 / +7.42 ps   +31.95 / +8.99 ps
   Top setup SS / hold FF (sign-off)         +8.81 / +3.38 ps    +7.78 / +3.12 ps
   Flat setup SS / hold FF                   +13.87 / +2.78 ps   +17.20 / +2.79 ps
   Tile utilization                          58.41%              56.55%
   SLVT tile / top                           15.9% / 3.3%        27.26% / 2.06%
   Hold buffers tile / top                   133 / 1,047         138 / 1,832
   Placed cells tile / top                   14,698 / 22,751     14,705 / 23,733
   Full-load power, cells (TT, estimate)     86.34 mW            96.77 mW
   ========================================  ==================  ==================

14 Release 2.1
==============

Release 2.1 is release 2.0 with one change to the core half of the register
handshake. It changes behaviour at the ports only for a register request
that the core acknowledged just before a core reset, which is now carried
out once (interface specification, section 3.2). Clocks, budgets, ports,
pins, LAGS = 6, tile count and both outlines stay.

.. table:: RTL change of release 2.1

   =============  ==========================================  ================================================
   Module         Change                                      Reason
   =============  ==========================================  ================================================
   rcp_registers  A core reset keeps acknowledge_level while  The core reset cleared the acknowledge whatever
                  the synchronized request is high, IDLE      the register port had seen. Cut before the next
                  lowers it once the request falls, and no    clk_cfg edge, it was never seen there, the
                  request is taken while it is high           request stayed high, and the core carried it
                                                              out again after the 63-cycle hold-off. The
                                                              core reset bench fails at 5 of 54 offsets on
                                                              release 2.0's RTL (verification document,
                                                              section 13.1).
   =============  ==========================================  ================================================

The hold-off stays at 63 clk_core cycles (52.5 ns at 833 ps), which covers a
register port that saw the acknowledge before the reset. It also keeps the
core from taking a request while the register port's request level is still
unknown after power-up, before rst_cfg_n has reset the port. The four-state
run (verification document, section 13.2) releases rst_core_n before
rst_cfg_n falls, and passes with it.

The tile's RTL and layout are release 2.0's, and its GDS is the same file.
The top was laid out again from the RTL with release 2.0's flow, pins and
settings.

.. table:: Release 2.1 against release 2.0, sign-off and own measurements

   ========================================  ==================  ==================
   Figure                                    2.0 (R33)           2.1 (R34)
   ========================================  ==================  ==================
   Top setup SS / hold FF (sign-off)         +7.78 / +3.12 ps    +60.88 / +3.81 ps
   Flat setup SS / hold FF                   +17.20 / +2.79 ps   +21.59 / +3.83 ps
   Top synthesized / placed cells            16,766 / 23,733     16,774 / 22,542
   Hold buffers, top                         1,832               747
   SLVT, top                                 2.06%               1.53%
   Full-load power, cells (TT, estimate)     96.77 mW            96.65 mW
   ========================================  ==================  ==================
