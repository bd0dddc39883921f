.. ---------------------------------------------------------------------------
.. r14_lags6_rtl.rst: RTL at six lags, FIFO depth and synthesis
.. ---------------------------------------------------------------------------

=====================
R14 RTL at six lags
=====================

The tile goes from LAGS = 4 to LAGS = 6, the only value built from now on. The sizing rule takes the
accepted value whose tile lies nearest the statement of work's estimate of 23,000 cells, and run R1 gives
13,718 cells at LAGS = 6 against 10,118 at LAGS = 4. The behaviour is that of the Komarno-RCP interface
specification, sections 5.3, 6.1, 8 and 13, written before the RTL. The RTL is in commits 0ae463f (tile)
and c07764b (top), with ``LAGS ?= 6`` in the Makefile.

1 Changes and reasons
=====================

The table below lists each change with its reason. R11 to R13 here are review findings on the six-lag
plan, not runs.

.. table:: RTL changes for LAGS = 6

   ======================  ==========================================================  ==============================
   File                    Change                                                      Reason
   ======================  ==========================================================  ==============================
   rtl/rcp_correlator.sv   Window of three words, shifted on every word cycle,         Six lags need nine samples
                           priming reads included. The nine samples are taken at lane  from word b at lane 0 or 2
                           0 or 2 of the oldest word ahead of the operand registers.
   rtl/rcp_tile.sv         Input fd_offset and its edge register; fd_enable kept at    Offset select, kept out of the
                           the edge, because it now shifts the window. LAGS = 6.       products and the loop
   rtl/rcp_feeder.sv       Each pass reads words b and b+1 to prime the window, then   Every pass primes its own
                           word b+2+t in cycle t. The next pass's b, o, v and rule 1   window, so no extra read at a
                           step are kept in registers, without a division.             boundary or for CH_EN
   rtl/rcp_feeder.sv       The read of word L becomes a cycle with no SRAM read and    Finding R13, read beyond input
                           zero lanes at the tile.                                     period P+3
   rtl/rcp_feeder.sv,      One pass_freeing pulse for each priming read that is a      Rule 2 frees one or two words
   rtl/rcp_ingest.sv       word's last read; the ingest margin counts words.           a pass
   rtl/rcp_collector.sv    v travels with the pass record and in a queue of passes in  Finding R11, bins at or beyond
                           flight. Bins at or beyond v are dropped before the FIFOs,   L dropped
                           and each channel gives v/2 beats.
   rtl/rcp_collector.sv    Credits of v/2 beats, checked against the next pass's       Exact room for a short last
                           beats that the feeder sends; a pass also waits for a free   pass; no record lost
                           record.
   rtl/rcp_bin_fifo.sv     Depth is a parameter, nine beats.                           Full rate, section 2
   rtl/komarno_rcp.sv      fd_offset to each tile, pass and next beats to the          Wiring
                           collector.
   ======================  ==========================================================  ==============================

Finding R12 (outline) concerns the layout. The tile gains one pin, and the outlines of the block
specification, section 6.6, are marked to be derived again at LAGS = 6.

The tile's first priming read comes two cycles after the issue decision, as the first read did at
LAGS = 4, so the sampling of CH_EN three cycles before the first read and the tap swap two cycles before
it stand as specified. A pass that a stop catches between decision and first read is still cancelled.

2 FIFO depth
============

Throw-away benches outside the repository ran eight channels with the input sustained and out_ready held
at 1, at every code length from 16 to 128 in steps of 4, and read the period between out_last beats once
it had settled. The full-rate period is max(Q x (3L/4 + 2), 4L) cycles. The table below gives the result
for each depth tried.

.. table:: Bin FIFO depth against full rate, eight channels

   ======  =====================================================================
   Beats   Result
   ======  =====================================================================
   6       78 cycles against 64 at L = 16; periods not steady from L = 28
   8       Full rate at L = 16 and from 52 on; 90 against 80 at L = 20, 182
           against 156 at L = 32, 308 against 304 at L = 48
   9       Full rate at every length
   10, 11  Full rate at every length
   12, 14  Full rate at every length
   ======  =====================================================================

Nine beats is the smallest depth that reaches full rate, so D = 9. At L = 20 and 28 the period is 80 and
115 cycles, the larger of ring and output time, because the FIFOs let the ring run ahead of a short last
pass; a sum of max(3L/4 + 2, E x v/2) over the passes would give 89 and 119. The same benches counted at
most three passes in flight between start and last bin (the queue holds four) and at most three waiting
pass records of eight, found no ring read and write on one address in one cycle, and saw in_ready rise in
the second cycle after every freeing read, as section 5.3 of the interface specification states.

3 Synthesis
===========

``make synth-rcp_tile synth-komarno_rcp`` ran with 4 threads. The top read the LAGS = 4 tile views of run
R12 with a copy of fd_last's timing added for fd_offset, because no routed LAGS = 6 tile exists yet. The
figures below are those of the results files, against the LAGS = 4 netlists in the project's build
folder.

.. table:: Synthesis at LAGS = 4 and 6

   ===========  ======  ======  =========  =========  =========  ==========  ===========================
   Level        LAGS    Cells   Registers  Area um2   Worst ps   Estimate    Worst path
   ===========  ======  ======  =========  =========  =========  ==========  ===========================
   rcp_tile     4       10,118  1,748      1,517.3    -63.7      +2.3        rotator partial product
   rcp_tile     6       13,519  2,368      2,047.6    -63.5      +0.1        copy_shift to scaler
   komarno_rcp  4       14,239  7,137      19,878.1   -33.4      -2.5        oscillator sine
   komarno_rcp  6       15,918  7,753      20,175.2   -40.5      -2.8        start to ingest words_left
   ===========  ======  ======  =========  =========  =========  ==========  ===========================

The worst slack is that of ideal clocks with wires by fan-out and no repair, and the estimate column is the
synthesis tool's estimate of the layout. The scaler and rotator paths are unchanged logic. The product
stage reads -45.8 ps against -35.3 ps, because at six lags the middle samples feed four lags each. The
top's worst path runs from the start pulse, whose fan-out the feeder's next-pass registers enlarge, into
the ingest and is a buffering matter. No path that the change adds is below -20 ps: the feeder's rule 1
margin reads +34.3 ps and the credits +56.4 ps, and the window select is a 2:1 multiplexer between edge
and operand registers.

4 What was run
==============

- Sign-off command, lock, design and bench on commit 6301fde (testbench of commit e56a0c8): PASS,
  16 of 16 bench items, ``cycles_per_period`` 2,156, 64 at L = 16 and 96 at L = 24.
- The twelve runs of the same testbench in the simulator, outside the sign-off command: PASS.
- Sign-off command, lock and design, on the tile alone with its new port: PASS.
- The four-state run of the project's measurements: PASS.
- With the testbench of commit 4d6042a, Verilator failed the resets run at 130,975 ns, while the simulator
  passed it. The register master drops cfg_req on a register reset and changes cfg_write, cfg_addr and
  cfg_wdata with non-blocking writes at the edge at which the block accepts the request, and in Verilator
  the held request registers, which sit behind a clock gate, took the new values: a write of CTRL with
  RUN = 1 instead of a read of PHASE_STEP. The RTL was not changed for it, and the testbench of commit
  e56a0c8 passes.

Not run: layout of either level, the equivalence check, coverage and mutants, gate-level simulation and
the power and gating measurements. The record guard of the collector was not reached by any run. The
top's synthesis rests on LAGS = 4 tile views, so its tile-boundary timing is an estimate.
