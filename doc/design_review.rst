.. ---------------------------------------------------------------------------
.. design_review.rst: findings of the plan's review and their fixes
.. ---------------------------------------------------------------------------

=============================
Komarno-RCP design review
=============================

1 Result
========

The plan of Komarno-RCP was reviewed against the statement of work by
reviewers with no part in it. Concrete cases were worked through the plan step
by step, and only faults that a failing case could show were reported. The
plan was then fixed. A second review of the fixed plan worked four more cases
(S1 to S4), and the plan holds for all of them. A third review covered the
as-built outlines, the bump sites and the clock structure that replaced the
scripted trunk (block specification, sections 6.6, 7 and 8) and reported six
cases (T1 to T6). T1 and T2 do not hold for the routed layout, and the
others led to corrected figures. The sections cited are those
of the Komarno-RCP interface specification and the Komarno-RCP block
specification. Run names in the last column are those of the top-level
testbench.

The change of the sizing parameter from LAGS = 4 to LAGS = 6 was reviewed
in the same way, against the six-lag sections of the interface specification
(5.3, 6.1, 8 and 13) and the floorplan of the block specification (section
6). It reported three cases (R11 to R13), and all three are fixed.

The plan of release 1.3's metal-only fix (block specification, section 12)
was reviewed once against the interface specification, the released top
netlist and its scan chains, before the fix's configuration was fixed. It
reported six cases (F1 to F6). The functions of the tapped nets and the
spare mapping were checked over every input combination and hold. Rows R14
to R17 are the cases that the plan itself guards against, with the tests
that cover them.

The plan of release 2.0, the same block with clk_core at 833 ps, was
reviewed once against the statement's targets at the new period and release
1.3's figures (block specification, section 13). It reported three cases
(R18 to R20), each fixed in the plan before the flow settings were written.

The findings are listed below with their fix and the run or check that
covers them.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 44 9 30 12

   * - Id
     - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Passes back to back. The last pass of a period unloads after the next
       period's first pass has latched its phase into the tile's only phase
       register, so the last four bins of every period are rotated by the
       wrong phase.
     - high
     - The phase is latched on a pass's first cycle and copied to a second
       register as the pass's last cycle leaves the tile's edge register. The
       rotator uses the copy.
     - ``workload``
   * - R2
     - CH_EN changes at a period boundary. An added channel's tile was gated
       off and never kept the period's first word, so its first bins use a
       stale word. A removed channel's root gate closes with its last pass
       inside, and out_last never comes.
     - high
     - The enable mask travels with each pass, a tile's root gate stays open
       while any valid of its pipeline is set, and an added channel gets one
       priming read.
     - ``control``, ``partial``
   * - R3
     - RUN cleared while the input is the limit (one chip every 24 cycles at
       L = 128). Ingest stops, the next pass waits for a word that never
       comes, and BUSY never clears.
     - high
     - RUN falling stops new passes at once. Passes already started drain,
       their last beat carries out_last, and BUSY clears.
     - ``control``
   * - R4
     - Four-state start. Registers behind a gate whose enable resets to 0 or
       is unknown get no edge during reset and stay unknown.
     - high
     - The synchronized reset is ORed into every clock gate's enable, and the
       gate's latency counts in the minimum reset length.
     - ``resets``, four-state simulation
   * - R5
     - PHASE_STEP = 0. The cosine needs 2048 at index 0, which a 64-entry
       quarter-wave table lacks, so every bin is scaled wrongly or zeroed.
     - medium
     - Index 0 of the cosine gives 2048 as a special case, and the interface
       specification tabulates every entry.
     - ``arith``
   * - R6
     - Short codes. At L = 16 a pass of 12 cycles yields 16 beats, more than
       one beat a cycle carries. The room check also ignored passes in
       flight, so bins could arrive with no room.
     - medium
     - Passes start every max(3L/4, E x LAGS/2) cycles, and each channel's
       credit for a pass is reserved when the pass starts.
     - ``shortcodes``, ``backpressure``
   * - R7
     - The bus along the spine. M7 is vertical, so M6 is the only free
       horizontal layer, and the wires at a spine cut outnumber its usable
       tracks. Global route overflows.
     - high
     - The bus runs on M6 over the north tile row with repeaters in the
       channels. The broadcast's shared fields cross each cut once. The block
       specification, section 6.4, counts every cut.
     - Top global route, congestion by cut
   * - R8
     - Shift mode. clk_cfg at 5 ns with the register port's 5 ns budget
       leaves a required time of -0.15 ns on cfg_ack.
     - medium
     - In shift the functional ports get half the shift period as their
       delay, with the reason in the constraints.
     - Sign-off timing, shift mode
   * - R9
     - Tile outline. Sized at 58% from the first synthesis, the tile passes
       58% once the scan swap adds 0.073 um2 a flip-flop and the tree and
       repair buffers come on top.
     - medium
     - The outline is derived from the scan-mapped area with a written
       allowance of 16% (block specification, section 6.1).
     - Utilization of the routed tile, floorplan check
   * - R10
     - Output budget. The trunk and tile insertion delay, about 290 ps, was
       counted against the time that the 510 ps budget leaves.
     - not a fault
     - Port budgets count from the mean arrival at the port registers, so
       latency does not enter them. The integration notes give that mean
       latency at each corner.
     - Sign-off port budgets and clocks
   * - R11
     - Partial last pass. Where L is not a multiple of six, the last pass of
       a period has v = 2 or 4 valid bins, but the tile always delivers six.
       The bins at or beyond v reach the collector and enter the bin FIFO,
       so every later beat of the channel is shifted, and a credit of a full
       pass keeps back a last pass that has its own v/2 beats of room.
     - high
     - v travels with the pass record to the collector, and bins at or beyond
       v are dropped before the FIFOs. Each channel's credit for a pass is
       its v/2 beats (interface specification, section 8).
     - ``lastpass``, and every run's bins against the model
   * - R12
     - Tile outline from a stale figure. The plan's outline, sized from the
       statement's 23,000 cells at 0.080 um2 (1,833 um2), is smaller than the
       six-lag netlist's 2,047.6 um2. The routed six-lag cells of run R16
       (2,378.4 um2) would fill 61% of it and 78% of the LAGS = 4 outline.
     - medium
     - The outline was first derived from the routed LAGS = 4 tile scaled by
       the synthesized area, then from the six-lag netlist with the scan
       swap and the 8% allowance (block specification, section 6.1).
     - Own utilization measurement of the routed tile, 57.49% at 198 rows
       (R16), and 57.9% at 196 rows (R17, count of the routed DEF);
       floorplan check
   * - R13
     - Read of word L. When v + o = 4, the last pass of a period reads word
       L in its last cycle, which is word 0 of input period P+4 and shares
       its address with period P, while ingest may write that word. A read
       and a write then meet on one word in one cycle.
     - low
     - No word beyond the last word of period P+3 is read. The feeder drives
       zero lanes in its place, which reach only lags at or beyond v
       (interface specification, section 6.1).
     - Assertion in the top's RTL that no ring SRAM word is read and written
       in one cycle, active in every RTL run from the first core reset; the
       sweep of ``rings``
   * - S1
     - RUN cleared between two passes of a period, after the earlier pass's
       last beat has left. No beat follows, so the stream ends without
       out_last.
     - high
     - The last beat of every pass that is not the last of its period is held
       until the next pass starts or the run stops (interface specification,
       section 10.2).
     - ``control``
   * - S2
     - rst_core_n during pass-through traffic. Stages with a reset drop the
       neighbours' beats in flight.
     - high
     - The pass-through stages have no reset (interface specification,
       section 11).
     - ``passthrough``, ``resets``
   * - S3
     - Core reset asserted in the middle of a register request. Its
       asynchronous edge reaches the flip-flops of one request in different
       cycles and splits it.
     - medium
     - Two plain stages after each synchronizer make both reset edges
       synchronous. The held request and the held read data have no reset
       (interface specification, section 3.2).
     - ``resets``, ``registers``
   * - S4
     - RUN set again before BUSY clears. The new start clears the ring and
       counters under the draining pass and corrupts its bins.
     - high
     - The start waits until BUSY clears, shown by START_PEND (interface
       specification, section 10.1).
     - ``control``
   * - T1
     - South test pins. The margins are gone and the south tiles fill the
       columns, so the 32 tile chain pins on M5 would sit on the tiles' M5
       straps with no top rows for their buffers.
     - not a fault
     - The pins stand on M7, which the tiles leave free above M5, and their
       buffers stand in the spine. Section 6.5 named M5 and now names M7.
     - R12 routing, DRC and LVS at sign-off
   * - T2
     - Tiles off the M5 tracks. Columns 0 and 3 start 12 nm off the M5
       track grid, and no choice of band widths aligns every column.
     - not a fault
     - The macro placer moves each tile onto the tracks (tile 0 to
       x = 8.112 um, tile 3 to 243.360 um). Section 6.6 now says so.
     - R12 detailed route, no violations
   * - T3
     - Stale pin spans. The bus span of section 6.5 ran 9.7 um beyond the
       128.52 um outline, and the register port's span lay over tile 2.
     - medium
     - The spans are restated from the routed pins of run R12.
     - Floorplan check, pin sides
   * - T4
     - Middle channel. The derivation needs 16.36 um and 16.2 um is built.
     - low
     - The tap SRAM keeps its 1.08 um halo from column 2 and leaves a 6.75 um
       strip on its west side (section 6.6).
     - R12 routing and timing at sign-off
   * - T5
     - Spine rows. 140 rows leave 2.04 um above the ring SRAMs, under the
       eight rows of section 6.2.
     - low
     - Eight rows stay below and 7.5 above, which hold the SRAMs' clock
       buffers. Section 6.6 gives the figures.
     - R12 detailed route, no violations
   * - T6
     - Track figures. The north row's share was given on raw tracks, and
       the spine's usable count in section 11 was the plan's 445.
     - low
     - Both are restated on usable tracks: the bus takes 48% of the north
       row, and cut C needs 343 of 442.
     - Top global route
   * - F1
     - Frozen layers after the fact. The plan listed as frozen whatever
       layers the frozen check found unchanged, so a wire that reached M6
       or M7 would drop that layer from the list and pass unseen.
     - high
     - The frozen layers are fixed before the fix's run (V0, V7, M8, V8, M9,
       V9 and Pad). Trial routes showed two branches on M6 and M7, and
       section 12.4 says so.
     - Frozen check of komarno_rcp_eco
   * - F2
     - Rerouted nets. Removing the whole wire of every tapped net reroutes
       large nets (the scan enable, 22 pins, and the clock leaf, whose
       twelve sinks would get new wires) and may exceed the bound of 46.
     - medium
     - Only nets that lose a pin, and the new nets, are routed again. Nets
       that only gain pins keep their wires and get a branch.
     - nets_rerouted goal, clock_tree frozen item, hold at FF
   * - F3
     - Testbench patch missing. With the RTL patch alone, ``registers``
       writes illegal CODE_LEN and SHIFT values and then reads STATUS, which
       returns bit 5 set against a model that has no CFG_ERR.
     - medium
     - eco/tb.patch gives the model CFG_ERR and adds ``cfg_err``.
     - Patched bench on the RTL copy and the fixed netlist
   * - F4
     - Scan documents. Chain 17 becomes 2,552 long and its scan_out is no
       longer inverted, while the scan tables give release 1.2's chain.
     - low
     - The block specification and the integration notes give release
       1.3's chain, and the chain order change is listed with the fix.
     - Scan shift of every chain on the fixed netlist
   * - F5
     - Hold spares. The island keeps one inverter pair (inv2, inv3), so a
       second hold miss would have no spare left in the island.
     - low
     - The islands above and below (spare_x06y04, spare_x06y06) are the
       fallback (section 12.5).
     - Sign-off hold at FF in func and shift
   * - F6
     - Net names. The legality terms were named as inverted although they
       are 1 when the register is kept.
     - not a fault
     - Renamed code_len_kept and shift_kept.
     - None needed
   * - R14
     - The flag's flip-flop gets no edge for its own set or clear. On
       FRAME_ERR's leaf, or any leaf whose gate opens only for a frame error,
       a STATUS write or reset, an ignored CODE_LEN write drives D to 1 with
       the gate closed, and a write of 0x20 never clears the flag.
     - high
     - The flip-flop is on the settings clock's leaf, whose gate is open in
       every write-strobe cycle and in reset, and reset is the last term
       before D (block specification, section 12.3).
     - ``cfg_err`` on the RTL copy and the fixed netlist: ignored CODE_LEN
       and SHIFT writes, each flag cleared alone; the mutant with the flag on
       a frame-error gate fails it
   * - R15
     - The spare joins a clk_cfg chain. A clk_core flip-flop between two
       clk_cfg flip-flops breaks one clock domain per chain and puts the
       cross-tree skew on shift-mode hold.
     - medium
     - The link is tap_addr[1] to tap_addr[2] of top chain 17 (clk_core),
       both on the flip-flop's own leaf behind the settings gate. Hold on
       both new links is timed in shift at FF.
     - Scan shift of every chain on the fixed netlist with the new length,
       the chain's clock in its report; sign-off slack in shift at FF
   * - R16
     - The frozen check compares the fix with a rebuild. A rebuild that
       places one cell or filler differently becomes the start, and the fix
       passes against base masks that differ from release 1.2's.
     - medium
     - make compares the start DEF's SHA-256 with release 1.2's digest
       (eco/start.sha256) and stops where they differ.
     - ``make fix-start-test``: a copy with one cell moved by one database
       unit stops the check
   * - R17
     - Equivalence cannot pair the flag's register. The reference names the
       RTL's register and the fixed netlist keeps the spare's name, so one
       unmatched register on each side fails STATUS bit 5.
     - medium
     - The flip-flop stores the flag in true polarity and keeps its name; a
       renamed spare would count as a cell removed and added.
     - Sign-off equivalence and RTL checks of komarno_rcp_eco; cells added
       and removed 0
   * - R18
     - A second adder-tree stage does not fit the fixed tile outline. The
       tile held 2,403 um2 of 4,115 um2 in release 1.3 (58.4%), and cutting
       twelve trees at two 17-bit partial sums takes at least 408 flip-flops,
       about 149 um2, or 62.0% before gates, hold buffers or upsizing.
     - high
     - No stage added. An area budget of the tile against its headroom
       (block specification, section 13.2). At 833 ps the tile met timing
       but not its outline (61.61%, run R31), and the product stage now
       registers two sums of product pairs in place of four products,
       360 flip-flops fewer (section 13.4).
     - Own utilization of the routed tile: 56.55% (band 56% to 60%); tile
       hold buffers 138 (cap 250); sign-off setup at SS +31.95 ps (run R32)
   * - R19
     - Clocking the collector's main gate later moves the output port
       registers. The gate clocks out_valid, out_last and out_data, which
       would arrive about 146 ps after the mean, 104 ps outside the 41.7 ps
       limit, and the output paths would lose 146 ps of their 298 ps share.
     - medium
     - out_ready is taken off the gate's enable and drives only the output
       registers' hold select, with 256 ps for that path. The FIFO pop and
       the credits never used it. No gate is clocked later.
     - Sign-off slack at SS on out_ready (+31.5 ps on out_ready to the output registers' hold select); own port-register
       skew at SS 14.1 ps (limit 41.7 ps); the locked back-pressure runs pass;
       the collector's ports proved equal to release 1.3's
       (``make proof-collector``)
   * - R20
     - The SRAM power was scaled for the IR drop run but not in the power
       ratios, so one SRAM would count 4 mW in a ratio and 4.53 mW in the
       IR run.
     - low
     - 4.53 mW and 2.27 mW (943/833, rounded up) in both the IR run and the
       ratios (``SRAM_FULL_RATE_MW`` in ``mk/measure.mk``).
     - Power reports of the three workloads at TT (``runs/power_*.txt``);
       sign-off IR drop 1.47% at the top (limit 2%) and 0.39% in the tile (limit 1%)
