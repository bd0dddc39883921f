.. ---------------------------------------------------------------------------
.. verification.rst: testbench, reference model and runs
.. ---------------------------------------------------------------------------

=====================================
Komarno-RCP verification
=====================================

1 Testbench
===========

The top-level testbench ``komarno_rcp_tb`` (tb/komarno_rcp_tb.sv) instantiates
``komarno_rcp`` as ``dut`` and works only at its ports. It was written from the
Komarno-RCP interface specification and uses a SystemVerilog reference model
(tb/rcp_model.sv, package ``rcp_model_pkg``) as its scoreboard. clk_core runs
at the period given by ``+period_ns`` (0.943 ns by default) and clk_cfg at
10 ns with an offset, so the two clocks drift against each other. Stimulus is
drawn in the bench from ``$urandom``, seeded by ``+seed=N`` where given. The
bench reads and writes no files, uses no DPI, sets no parameters and reaches
nothing inside the design. The sign-off command's design check enforces this
and refuses a checker bound into a design module as well. The checks that
must see inside the design are therefore kept in tb/komarno_rcp_checks.sv and
run as a bench of their own (section 3.2).

Every input is driven 20 % of its clock's period after the rising edge, where
the output delay of a neighbouring block's flip-flop would place it. This
drive slot lies 0.189 ns after a clk_core edge at the default period and 2 ns
after a clk_cfg edge. The rule holds for the ingest stream, out_ready, the
pass-through bus, the register port and both resets, and the monitors sample
every port at the rising edge. An input that changed at the edge itself would
race the design in simulation, because a flip-flop behind a clock gate is
clocked a delta after the edge and can take the new value where silicon keeps
the old one (section 10.2).

A run is chosen with ``+test=NAME``, or with several names separated by
commas, which then follow each other in one simulation, each from a power-up
of its own. The sign-off command allows twelve runs, so the fourteen tests
share twelve entries (fifteen in release 1.3, section 11). A run ends with ``BENCH PASS`` as its last line when no
check failed, and with ``BENCH FAIL`` otherwise. Every failed check also
raises ``$error``. A watchdog ends each test with ``BENCH FAIL`` when its
simulated time passes the test's own limit, and every wait in the bench has a
bound of its own.

The sequencing tasks are methods of a class declared inside the bench
module. Verilator expands module tasks at every call, which made one C++
function of about 200,000 lines and a build of 25 minutes. As class methods
they are compiled once each, and the build takes about 25 s.

2 Reference model
=================

The model works on transactions, not cycles. It is given every accepted
ingest beat, every register write at its acknowledge, and the resets. From
these it keeps the register file, both tap banks, the eight sample rings word
by word, the chip and period counters with the framing rules of section 5.2,
and the queue of expected output beats.

An output period has Q = ceil(L/6) passes, and pass q has v = min(6, L - 6q)
valid bins. A pass is computed when rule 1 allows it, at the beat that
completes word floor((6q + v + 3L - 2)/4) of the period's index space. Rule 2
guarantees that the words the pass reads do not change after that beat, so the
model reads the ring as the block will. Only the v valid bins are computed,
and they read no sample beyond word L-1, so the zero lanes of the last pass
never enter the model. The pass's sums, the shift with round half to even, the
saturation, the quarter-wave table, the phase PHASE_INIT + P x PHASE_STEP and
the rotator follow sections 6.2 and 7 exactly. Each pass gives v/2 beats a
channel, and each beat carries its period, pass and channel, whether it ends
its pass, and its out_last.

The model also gives the pass geometry to the bench: the rule 1 word of each
pass, the pass that frees each word under rule 2, the chips that ingest may
write once a given number of passes have started, and the passes that credits
of a given depth allow. A stalled ingest thus shows at the ports how many
passes the block has started. The full-rate period is the longer of
Q x (3L/4 + 2) cycles and E x L/2 beats (interface specification, section
6.1).

CH_EN, a pending swap and the phase are taken when the model starts a
period's first pass. The block takes them when it issues that pass, which can
be later. The bench therefore changes CH_EN and requests swaps only while the
input is held back so that the period's first pass cannot be issued. It then
waits until every issued pass has left and releases the input. Where a run
needs a change with the previous period's last pass still in flight, the
input is held one word short of that pass instead. Under traffic, CH_EN is
written as soon as a beat of the previous period has left, which shows that
the block has issued that period's first pass.

A sample that no beat of the current run has written is marked unknown. The
runs are laid out so that no expected bin reads one, and a run that did
would fail.

3 Checks
========

3.1 Checks in every run
-----------------------

The checks below are active in every run from the end of the first reset.

.. table:: Checks applied in every run

   ======================  ====================================================================
   Interface               Check
   ======================  ====================================================================
   Output stream           Every beat equals the model's next beat in data and out_last. An
                           out_last on a pass's last beat is accepted in place of 0 only after
                           RUN = 0 was written, and must then be the last beat of the run. A
                           pass's last beat may not leave before the next pass could start.
                           out_valid, out_last and out_data hold while out_ready is 0. No beat
                           comes after a run has ended or during a core reset.
   Ingest stream           in_ready is 0 while no run is in progress, after RUN = 0 has been
                           acknowledged, and from the third clk_core edge after rst_core_n
                           falls. No beat is accepted without a run.
   Register port           cfg_ack rises only for a request and falls only after cfg_req has
                           fallen. cfg_rdata is stable while cfg_ack is high and 0 for a
                           write. cfg_ack and cfg_rdata are 0 from the third clk_cfg edge after
                           rst_cfg_n falls. Read values equal the model's, with the bits the
                           model cannot know (BUSY during a drain, an unwritten tap word)
                           masked.
   Pass-through bus        Random beats with random data, new data also while valid is 0.
                           pt_out_valid equals pt_in_valid of two cycles before, pt_out_data
                           the data of the last valid beat, through every reset.
   Control outputs         No unknown value after the first reset.
   End of a run            BUSY clears within a bound after RUN = 0, and the last beat of the
                           run carried out_last.
   ======================  ====================================================================

3.2 Bound checks
----------------

tb/komarno_rcp_checks.sv binds the five checks below into the design. The
sign-off configuration of each level runs them as an extra bench, which is
the main bench's file list with this file added, in the runs ``rings`` and
``backpressure``. The sign-off command runs an extra bench in its coverage
and mutant checks only. Its bench check and its gate-level runs build the
main bench alone, so they are unchanged by the bound checks, and at a
release the mutants are counted by the main bench alone. ``make
ci-start-state`` runs the bound checks in ``resets``, ``rings`` and
``backpressure`` from several start states (section 8.3).

.. table:: Bound checks

   ===================  ==================================  ===============================================
   Check                Bound to                            Fails when
   ===================  ==================================  ===============================================
   in_ready after a     ring SRAM macros                    in_ready rises after a wait at an edge at which
   rule 2 wait          (fakeregfile_128x64), testbench     no ring write is made, or the word written
                                                            there was not read at the second edge before
                                                            (interface specification, section 5.3)
   bin_data hold        ports of rcp_tile                   bin_data changes at an edge after which
                                                            bin_valid is 0, other than to 0 at the edge
                                                            after rst_n is sampled 0 (interface
                                                            specification, section 13.2)
   Bin latency          ports of rcp_tile                   bin_valid is not 1 in exactly the 10th to 15th
                                                            cycle after each fd_last of a pass (block
                                                            specification, section 2)
   Root gate closed     ports of rcp_tile, clock gate cell  the enable of u_root_gate is 1 in an idle cycle,
   when idle            of u_root_gate, and in a flattened  with rst_n 1 in the cycle before and fd_enable 0
                        top the feeder's gate for the tile  in the cycle and the 15 before it (block
                                                            specification, section 9)
   Operand gate         clock gate cells of                 the operand registers' gate is open at an edge
                        u_operand_gate and u_history_gate   at which the window's gate is closed (block
                                                            specification, section 9)
   ===================  ==================================  ===============================================

Each bind names a module that keeps its name and ports where the mutant check
flattens a level into one module: the tile's ports, the ring SRAM macros, the
testbench, and the clock gate cell, whose instance names such as
``u_root_gate.u_icg`` remain in a flattened level. The gate checks find their
tile by those names. Where the top is flattened, the tiles have no ports, and
the root gate check takes a cycle as idle when the feeder's gate for that
tile (``u_feeder.g_tile[N].u_control_gate``) has been closed for 16 cycles.
Its enable covers the tile's fd_enable and the core reset, so such a cycle is
idle by the rule above. A wait starts where in_ready falls while the
bench knows a run to be in progress, and ends at the next edge that samples
in_ready high. A wait that ends with no ring SRAM read at all at the second
edge before, which only a period with no channel enabled can give, is counted
apart and not judged. The checks at the tile's ports start two edges after
the first edge that samples rst_n low, and the operand gate check 16 edges
after the bench's first reset has acted. With ``+checks_report`` the checks
print their counts when the simulation ends.

4 Runs
======

The runs are listed below. Each is one entry of the bench's plusargs, and the
sign-off command appends ``+period_ns``. The entries ``+test=idle,partial``
and ``+test=framing,passthrough`` hold two tests each. Most runs use L = 16 or
another short code to keep the time short; the workload, idle and partial
runs use L = 128 as the power figures need.

.. list-table:: Runs
   :header-rows: 1
   :widths: 14 60 26

   * - Run
     - Content
     - Figures
   * - ``workload``
     - Eight channels, L = 128, SHIFT 5, PHASE_STEP 0x2E6F, six input
       periods offered at once with out_ready high, three output periods
       back to back. in_ready must stay high while the four ring slots
       fill. The figure is taken between consecutive out_last beats after
       the first, and every interval must agree.
     - ``cycles_per_period`` (must be 2156), ``workload_start_ns``,
       ``workload_end_ns``
   * - ``idle``
     - RUN set, all channels, L = 128. Four input periods, then no input.
       After the last beat the block idles for 3000 cycles with in_ready
       high.
     - ``idle_start_ns``, ``idle_end_ns``
   * - ``partial``
     - Channels 0 and 5, L = 128, five input periods with out_ready high.
     - ``partial_cycles_per_period`` (must be 2156), ``partial_start_ns``,
       ``partial_end_ns``
   * - ``backpressure``
     - L = 16: random in_valid gaps and out_ready bursts; then out_ready
       held low until in_ready falls, released for exactly 24, 1, 23, 25,
       16, 48, 2 and 24 beats (24 beats are a full pass of eight channels,
       16 the last pass at L = 16). Then the full-rate period at L = 16, 20
       and 24.
     - ``cycles_per_period_l16``, ``_l20``, ``_l24`` (must be 64, 80 and 96)
   * - ``shortcodes``
     - L = 16, 20, 28, 36, 52, 16 and 76 with different CH_EN, SHIFT and
       phases, six input periods each, a stop and a new start between them,
       light output back-pressure.
     -
   * - ``arith``
     - Impulse filters (bins equal samples), taps all -128, all +127 and
       mixed, samples at the extremes, saturation both ways in the
       correlator and in the rotator, ties at SHIFT 9 and 10, SHIFT 0,
       rotator ties at bit 11 (phase 0x2000), rotator results of 32767.72
       in I and in Q at phase 0x0100, which must round up into saturation,
       random taps at every SHIFT,
       PHASE_STEP 0 and 0x4000 (the four axis phases), and a walk through
       all 256 quadrant and table positions.
     -
   * - ``registers``
     - Reset values, unmapped addresses, reserved bits, CODE_LEN and SHIFT
       write rules, TAP_ADDR increment and wrap, every word of both tap
       banks, FRAME_ERR sticky and write-1-to-clear, RUN = 1 during a run,
       and writes during a run that read back at once while the run keeps
       its values.
     - ``cfg_request_to_ack_ns``, ``cfg_request_to_idle_ns``
   * - ``taps``
     - Bank loaded during a run, swap at a boundary with the last pass of
       the previous period in flight, two swap requests while pending,
       TAP_DATA write and read held by a pending swap, a held TAP_DATA
       write cut by rst_cfg_n, a swap while a stopped run drains, a swap
       while stopped.
     -
   * - ``framing``
     - in_last early (chip 9, chip 0, chip 5, chip 3, chip 12) and late
       (none on chip 15), FRAME_ERR after each, stale samples and
       realignment in the bins, clean periods after.
     -
   * - ``resets``
     - Inputs toggling before any reset, then both resets at their minimum
       lengths. Each reset alone and both together in mid-traffic at their
       minimum lengths. A register write raised in the first clk_cfg drive
       slot from the last release, and an ingest beat offered from the release
       of rst_core_n. A request raised during a core reset. A sweep that
       asserts the resets 0 to 79 clk_core cycles after cfg_req rises, each in
       the next drive slot of its own clock, so that rst_cfg_n falls in every
       clk_cfg cycle of the transfer, for a write and a read of PHASE_STEP
       and, with a core reset, a TAP_DATA write. Every register is set away
       from its reset value before each transfer (BANK 1 among them), and
       all nine are read back after each reset and compared with the
       interface specification's outcome: reset values after a core reset,
       old values after a reset of the register port alone, and for the
       transfer's own register the old, written or reset value that section
       3.2 of the interface specification allows. A read that meets a core
       reset must return the value captured before the reset when it is
       acknowledged within the 63 cycles of hold-off after the release, and
       the reset value when acknowledged later. A core reset at its minimum
       length asserted 0 to 55 cycles after the beat that releases a lone pass
       (L = 16, pass 0 of output period 1), which covers the pass, its bins
       and its beats. Each of these resets is followed by a new run whose
       output period 0 is checked in full (the last by the run after the
       sweep).
     -
   * - ``control``
     - RUN cleared at pass 10 of a period with the source at one chip per
       24 cycles (L = 128), with CH_EN written mid-period before it. RUN
       cleared inside the last pass of a period (L = 128, v = 2) with the
       next period's first pass already released by the input: only the 512
       beats of period 0 may leave. RUN cleared while waiting for input with
       no pass in flight. RUN set again while a stopped run drains, with
       the new run at L = 20, and the same cancelled by RUN = 0. A lone pass
       at L = 16 with the input held at its rule 1 word, at the start and
       again after the output went idle. All but its held last beat must
       leave within 3L + 200 cycles of the beat that releases it, a bound of
       the bench because the specification gives no latency. RUN is then
       cleared, and the held beat must leave with out_last before BUSY
       clears. CH_EN changed at nine period boundaries at L = 20 (channels
       removed and added, all off, all on), and at seven boundaries at
       L = 28 under traffic: the input stops one chip short of the next
       period's first pass, and CH_EN is written as soon as a beat of the
       previous period has left, with out_ready random.
     - ``stop_to_idle_ns``
   * - ``passthrough``
     - Pass-through traffic dense, sparse and random, through two core
       resets.
     -
   * - ``lastpass``
     - A partial last pass at each residue, bin by bin: L = 16 and 28
       (v = 4), L = 20 (v = 2) and L = 24 (v = 6 in every pass), two output
       periods each, with their beat counts. Then out_ready low with one
       channel: what a channel holds is measured at L = 24 (full passes
       until ingest stalls, then single beats until the next pass starts),
       and at L = 16 and 20 exactly the beats are released that leave the
       next last pass its v/2 beats of room. That pass must start and the
       next must not, judged from where ingest stalls under rule 2, and
       every later bin must match (R11).
     - ``channel_beats_held`` (at least 10)
   * - ``rings``
     - Rule 1 at L = 20: one chip every six cycles, in_ready must never
       fall. A zero-lane sweep at L = 16 with one channel: the last word of
       each period is held until passes 0 and 1 are done, and word 0 of the
       next period follows 0 to 27 cycles after the last pass starts, so
       that ingest writes that word in every cycle of the pass (R13). Rule 2
       at L = 20 with input at full rate, first with the passes and then
       with the output (out_ready low for up to 60 cycles) as the limit:
       in_ready must fall, and 13 output periods must leave. Last, the pass
       records: out_ready low, one channel a period and a new one at each of
       three boundaries, so that ingest must stall after 8 or 9 passes
       although credits would allow 12.
     -

5 Findings of the design review
===============================

Each finding of the Komarno-RCP design review that the bench can reach has a
run that fails when the fault is present, as listed below.

.. table:: Design review findings and runs

   ========  ======================================================================  ==========================
   Finding   How the run would fail                                                  Run
   ========  ======================================================================  ==========================
   R1        The last pass's bins of every period differ from the model, because     ``workload`` (and every
             each period has its own phase and the periods run back to back.         run with PHASE_STEP not 0)
   R2        An added channel's first bins differ, or a removed channel's last pass  ``control``
             never leaves and the wait for the output times out.
   R3        BUSY is still set at the bound after RUN = 0.                           ``control``
   R4        A control output is unknown after reset.                                four-state run, ``resets``
   R5        Bins at phase index 0 differ (2047 or 0 in place of 2048).              ``arith``
   R6        A release of exactly one pass of room loses or duplicates bins, or the  ``backpressure``,
             full-rate figures miss 2156, 64, 80 and 96.                             ``workload``
   R11       A last pass started with exactly its v/2 beats of room puts its         ``lastpass`` (and every
             dropped bins into the FIFO, so later beats shift and differ. Credits    run for the shift)
             of a full pass keep that pass back, and ingest stalls too early.
   R13       The ring access assertion fails when the zero-lane cycle reads word 0   ``rings``, with the
             of period P+4 while ingest writes it, in the sweep over every cycle of  assertion of section 8
             the last pass.
   S1        The last beat of a stopped run has out_last = 0, or left early.         ``control``
   S2        Pass-through beats are lost or change during a core reset.              every run, ``passthrough``
   S3        A register read torn or a write changed in part; a value other than     ``resets``
             the old, the written or the reset value.
   S4        The draining run's bins differ, or the new run's first period differs.  ``control``
   ========  ======================================================================  ==========================

R7 to R10 concern routing, timing and utilization and are checked in the
layout flow and at sign-off, not by the testbench.

Release 1.3's cases R14 to R17 concern the metal-only fix and are covered by
the patched testbench (section 11) on the RTL copy and on the fixed netlist,
and by sign-off's equivalence and RTL checks of komarno_rcp_eco.

6 Requests that meet
====================

The cases of section 12 of the interface specification are covered as
follows.

.. table:: Section 12 cases

   =====================================  ===============================================================
   Case                                   Coverage
   =====================================  ===============================================================
   Ring read and ingest write             Bit-exact bins with the ring at both limits (``workload``,
                                          ``backpressure``, ``control``, ``rings``, ``lastpass``)
   Last pass reaching word L              Ingest writes that word in every cycle of the last pass,
                                          bins bit-exact (``rings``); the read itself is seen only by
                                          the assertion of section 8
   Tap read and register tap access       Bank loaded during a run while the other bank is read (``taps``)
   TAP_DATA access and pending swap       Write and read held, then on the new inactive bank (``taps``)
   SWAP in the cycle of a first pass      Not covered, see section 10
   SWAP while SWAP_PEND is set            One swap (``taps``)
   FRAME_ERR clear and a new error        Not covered, see section 10
   RUN set while BUSY is set              START_PEND, then a clean start (``control``)
   RUN cleared while START_PEND is set    Cancelled (``control``)
   CODE_LEN, SHIFT or PHASE_* in a run    Read back at once, run unchanged (``registers``)
   CH_EN written during a run             Next period, also mid-period and under traffic (``control``)
   Register request during rst_core_n     Held and carried out, not within 63 cycles (``resets``)
   Register request acknowledged just     Carried out once, a read with its captured value, at each of
   before rst_core_n                      54 offsets (core reset bench, section 13.1)
   Register request during rst_cfg_n      Old or new value, next request correct (``resets``, ``taps``)
   Ingest beat during rst_core_n          in_ready stays 0 (``resets``)
   Pass-through beat during rst_core_n    Passed on unchanged (every run with a reset)
   =====================================  ===============================================================

7 Four-state run
================

tb/komarno_rcp_xcheck_tb.sv is a short bench for the four-state simulator,
whose command line is kept with the tool notes in tools/. It starts with every register unknown and the data
inputs unknown, applies both resets at exactly their minimum lengths, and from
the fourth clock edge after each reset falls checks that in_ready, out_valid,
out_last, pt_out_valid and cfg_ack are never unknown, that cfg_rdata is known
with cfg_ack, and that out_data is known in every valid beat. It then loads 12
tap words, swaps them in and runs five input periods at L = 16, which must
give two output periods. It ends with ``BENCH PASS`` or ``BENCH FAIL``. Its
inputs follow the drive rule of section 1, and it does not depend on LAGS.
It takes the clk_core period from ``+period_ns``, which ``make
measure-xcheck`` sets to design.json's 0.833 ns, derives the clock's high
time and the inputs' drive offset from it, and fails without it.

8 Results
=========

8.1 Runs
--------

The runs below were made by the sign-off command's bench check (Verilator
5.046, +period_ns=0.943) of both levels on commit 227fffc, whose RTL is that
of commit 5270422, as the first step of the seed 7 draws of section 9. The
time is the simulator's CPU time for each run while other jobs loaded the
machine (load average 11 to 15 on 15 cores), in the top's run and in the
tile's. The sum stays within the 40 s that design.json gives the bench, but
``resets`` now takes most of it, because its sweep reads back every register
after each of its 640 resets (section 4).

.. table:: Results on the RTL at six lags

   =========================  ======  ===========  ===========  ===============================================
   Run                        Result  Top (s)      Tile (s)     Figures
   =========================  ======  ===========  ===========  ===============================================
   ``workload``               pass    0.41         0.43         cycles_per_period 2156
   ``idle,partial``           pass    0.77         0.71         idle window 2.83 us (3000 cycles),
                                                                partial_cycles_per_period 2156
   ``backpressure``           pass    0.25         0.46         cycles_per_period_l16 64, _l20 80, _l24 96
   ``shortcodes``             pass    0.25         0.51
   ``arith``                  pass    0.64         1.09
   ``registers``              pass    1.08         1.41         cfg_request_to_ack_ns 48,
                                                                cfg_request_to_idle_ns 68
   ``taps``                   pass    0.19         0.29
   ``framing,passthrough``    pass    0.09         0.14
   ``resets``                 pass    12.87        20.24
   ``control``                pass    0.34         0.76         stop_to_idle_ns 160
   ``lastpass``               pass    0.32         0.27         channel_beats_held 11
   ``rings``                  pass    0.22         0.39
   Total                              17.4         26.7
   =========================  ======  ===========  ===========  ===============================================

The bench before this revision (commit c7aa0c7) took 15.7 s under a similar
load, 9.55 s of it in ``resets``. The same 12 runs passed at ``+seed=1`` to
``+seed=8`` and at periods of 0.5, 0.943 and 2.0 ns with that bench, 288 runs
in all (section 10.2). ``make bench-sweep`` repeats them with this bench (each
run from zeros, without the bound checks, as the sign-off command's bench check
builds it): on the RTL and bench of commit 227fffc all 288 runs passed, in
236 s with two runs side by side (run R22).

The register figures are taken from the rise of cfg_req in its drive slot,
2 ns after the clk_cfg edge, so they are 2 ns shorter than the 50 and 70 ns
of the bench before commit c79f9aa. The four-state run passes on the same
RTL.

8.2 Checks seen to fail
-----------------------

The checks added in this revision were seen to fail on copies of the RTL,
unchanged since commit 5270422, each made by one change and built in a
scratch folder with the bench and bound checks as they stood when the check
was added (commits 444e9c1 to 227fffc). The changes, the check that failed
and its first message are listed below. The mutant numbers are those of the
draws in section 9.

.. table:: Checks of this revision seen to fail

   ===============================================  =====================  ==============================================
   Change to the RTL                                Check                  Runs that failed, first message
   ===============================================  =====================  ==============================================
   A core reset that meets a register request       Read-back after each   ``resets``: "core reset 7 cycles into a read:
   leaves PHASE_INIT unchanged                      reset                  register 04 reads 00009d1e, expected
                                                                           00000000". The bench before commit 444e9c1
                                                                           passes.
   complete in every state for a request other      Read that meets a      ``resets``: "core reset 16 cycles into a read:
   than TAP_DATA (top mutant 26)                    core reset             read acknowledged 24.6 ns after the release
                                                                           gave 00000000, expected the value captured
                                                                           before the reset, 000000c3"
   Bit 6 inverted in the saturation test of every   ``arith``              "got bin0 (-32768, -115) ..., expected bin0
   rounding (top mutant 9 is one instance)                                 (32767, -115)" in the new rotator case
   u_bin_gate always open (tile mutant 94)          bin_data hold          ``rings`` from all ones at 3,215 ns,
                                                                           ``resets`` from zeros at 5,759 ns. ``rings``
                                                                           from zeros passes, because the rotator then
                                                                           holds zeros.
   Rotator busy at 1 (tile mutant 103)              Root gate              ``rings`` and ``backpressure`` at 78.3 ns
   Correlator busy with product_valid at 1 (tile    Root gate              ``rings`` and ``backpressure`` at 78.3 ns
   mutant 106)
   As tile mutant 103, with the checks at the       Root gate, idle        ``rings`` at 103.7 ns
   tile's ports taken out                           cycles from the
                                                    feeder's gate
   Operand gate always open (top mutant 99)         Operand gate           ``rings`` at 3,232 ns
   operand_valid reset to 1 in every tile (top      Root gate              ``rings`` at 78.3 ns, just after the first
   mutant 110 in one tile)                                                 reset
   Root gate clocked on the falling edge (tile      Bin latency, root      ``rings``: bins one cycle early in every
   mutant 5)                                        gate                   tile
   in_ready one cycle late after a wait, with       in_ready after a       ``rings`` at 7,176 ns: "ring word 1 written,
   the skid buffer's registered occupancy below     wait                   which was last read at 7172.930 ns, not at
   2 as a second condition                                                 the second edge before (7173.873 ns)";
                                                                           ``backpressure`` at 8,802 ns
   None; the checker's idle window cut from 16      Root gate              ``rings`` at 3,267 ns, ``workload`` at
   cycles to 15                                                            15,077 ns, so the window is exact
   ===============================================  =====================  ==============================================

``make ci-start-state START_TESTS="resets rings"`` was run on the copy with
tile mutant 94 and failed, ``resets`` from every start and ``rings`` from
every random start. Only ``rings`` from zeros passed there.

The checks of the six-lag runs were seen to fail on copies of the RTL of
commit 3f1d30f, each made by one change and built in a scratch folder, with
the bench as it was before the drive rule of section 1. The changes and the
runs that failed are listed below.

.. table:: Checks seen to fail at six lags

   ============================================================  ==============================================
   Change to the RTL                                             Runs that failed
   ============================================================  ==============================================
   Credit of three beats for every pass, the last pass too       ``lastpass`` (the exact-credit case at
                                                                 L = 16 stalls at chip 94, not 96 to 98)
   Bins at or beyond v written to the bin FIFO (R11)             all 12
   CH_EN taken at every pass                                     ``control``
   Ingest's rule 2 margin one word larger                        all 12
   No wait for a free pass record                                ``rings`` (12 passes start, not 8 or 9)
   ============================================================  ==============================================

The ring access assertion (R13) is part of the RTL. It is placed in the top
module (rtl/komarno_rcp.sv) outside synthesis, where the ring ports of all
eight SRAMs and the core reset are at hand, and it fails when a ring SRAM is
read and written at the same word in one cycle. It checks from the first core
reset on, because the enables are undefined before it, and not while scan_en
is 1. It was first placed in each ring SRAM wrapper (commit 7c7b50a), where it
fired before any reset in every gate-level run of the tile from an all-ones
start, and commit 5270422 moved it to the top. It is therefore active in every
RTL run of the bench and in the gate-level runs of the tile, whose top is RTL,
but not in those of the top, whose netlist leaves it out.

The assertion was seen to fail on a copy of the RTL of commit 5270422 in which
the feeder reads word L from the ring in the zero-lane cycle of a last pass.
The tiles still get zero lanes, so no bin changes. ``rings`` then stops at
5,156 ns with the message below, the collision that the earlier probe found at
5,145 ns before the drive rule of section 1. On the RTL as committed all 12
runs pass with the assertion active.

.. code-block:: text

   [5156000] %Error: komarno_rcp.sv:590: Assertion failed in komarno_rcp_tb.dut.unnamedblk1:
   ring word 96 of channel 2 read and written in one cycle

The changes below were made on the four-lag RTL and were not repeated at six
lags.

.. table:: Checks seen to fail at four lags

   ============================================================  ==============================================
   Change to the RTL                                             Runs that failed
   ============================================================  ==============================================
   Rotator uses the phase of the first cycle, not the copy (R1)  10 of 12, ``workload`` among them
   Round half up in place of half to even                        11 of 12
   Cosine 2047 at index 0 (R5)                                   8 of 12, ``arith`` among them
   No priming read for an added channel (R2)                     11 of 12
   Held last beat not released by a stop (S1)                    ``control``
   Pass-through with one stage                                   all 12
   START_PEND never set                                          ``control``
   No credit check before a pass (R6)                            7 of 12, ``backpressure`` among them
   FRAME_ERR not set for a missing in_last                       ``framing``
   CH_EN taken at every pass                                     ``control``
   Swap at any time, not at a first pass                         ``taps``
   TAP_DATA access not held by a pending swap                    ``taps``
   Last beat of a pass not held back                             ``taps``, ``control``
   No register hold-off after a core reset                       ``resets``
   in_ready reset one cycle late (four-state run)                four-state run
   Tile 0's reset input tied high (mutant 18)                    ``resets``
   Merge loads a pass record only at a pass start or a beat      ``control``
   (mutant 97)
   ============================================================  ==============================================

8.3 Start states
----------------

``make ci-start-state`` (mk/ci.mk), which ``make ci-function`` runs first,
simulates ``resets``, ``rings`` and ``backpressure`` with the bound checks of
section 3.2, with the design's registers and memories at zero and at the
random values of seeds 1 to 6, 21 runs in all. The testbench itself stays
four-state, and the simulator's command line is kept in tools/. The logs go
to BUILD/start_state/, so ``make ci-start-state BUILD=DIR`` keeps them out of
build/. A run passes when the simulator exits 0 and the bench printed ``BENCH
PASS``. With ``+checks_report`` the bound checks then print their counts,
which the target repeats for each run.

The run on commit 42dfb29 below passed in all 21 runs. The in_ready counts
are the same from every start, because the bench's stimulus does not depend
on the design's start state. The other counts differ slightly between starts,
by a few hundred cycles and by up to three timed passes, and the table gives
those from zeros.

.. table:: Runs from zero and random start states, commit 42dfb29

   ==================  ========  ======  ===========  ===========  ===========  ============
   Run                 Starts    Result  in_ready     Idle cycles  bin_data     Passes with
                                         waits        judged       held cycles  timed bins
   ==================  ========  ======  ===========  ===========  ===========  ============
   ``resets``          zero, 1   pass    39           8,639,680    8,673,800    2,088 to
                       to 6                                                     2,091
   ``rings``           zero, 1   pass    65           114,100      127,300      658
                       to 6
   ``backpressure``    zero, 1   pass    90           124,248      140,520      944
                       to 6
   ==================  ========  ======  ===========  ===========  ===========  ============

``resets`` was also run in Verilator with the extra bench of section 3.2,
from the random values of ``+verilator+rand+reset+2`` at
``+verilator+seed+1`` to ``+verilator+seed+4``, which also draw the bench's
own stimulus afresh. All four passed, with 41, 38, 40 and 39 in_ready waits.

The random starts found no fault of the design. They do show a fault that a
start from zeros hides: with tile mutant 94 in a copy of the RTL, ``rings``
passes from zeros, because the rotator's registers then hold zeros when
bin_data is reset, and fails from every random start (section 8.2).

8.4 in_ready after a rule 2 wait
--------------------------------

A wait ends as the interface specification (section 5.3) now gives it. The
skid buffer's head beat may leave when ingest's write margin is not negative,
and the feeder raises the margin by one in the cycle of each priming read
that frees a word (pass_freeing). The margin is registered, so the head
leaves in the cycle after that read, in_ready is registered again from it,
and the beat is written to the ring one cycle later. Counted from the edge
at which the SRAM takes the read of the beat's own word, in_ready is
therefore first sampled high at the second edge, in every wait, and the beat
is written at that edge. The bound check of section 3.2 holds every wait to
this, and found no other case in any run.

.. table:: Rule 2 waits judged by the in_ready check

   ==================  ================================  ==============================
   Run                 Waits, all at the second edge     Simulator
   ==================  ================================  ==============================
   ``rings``           65                                Verilator and the simulator
   ``backpressure``    91                                Verilator (90 in the
                                                         simulator, whose random
                                                         stream differs)
   ``arith``           865                               Verilator
   ``lastpass``        97                                Verilator
   ``shortcodes``      76                                Verilator
   other seven runs    194 together                      Verilator
   ==================  ================================  ==============================

The earlier figure of the second or third cycle (17 and 30 of 47 waits of
``rings``) came from a probe outside the project, which is not kept, so its
count cannot be repeated. Two other ways of counting give a later cycle. An
odd pass frees two words, the second in the cycle after the first, and in 20
of the 65 waits of ``rings`` the held beat needs the first of them. Counted
from the last freeing read before the rise, at the edge that launches it,
those 20 waits end at the second edge and the other 45 at the third, near
the probe's split, which may be how it counted. And a beat that needs several
words, as the first beat of an input period after an early in_last, waits
for the last of them. In ``framing`` two such waits end 28 and 42 edges after
their first freeing read, and two edges after the read of the beat's own
word.

9 Mutants and coverage
======================

9.1 Default draw
----------------

The sign-off command's mutant check changes one bit of an operator,
condition, constant or register of the RTL, or removes a reset, and counts the
mutant as caught when a run of the bench or of the extra bench of section 3.2
fails or hangs. It draws 30 mutants over all modules and 20 more in control
logic, and replaces a drawn mutant that it proves to change no output, or
sets aside one that changes only an SRAM's idle pins. At a release it counts
the main bench alone. The top's figures below come from the check run with
lock, design, bench, coverage and mutants on commit c7aa0c7, with the bench
of commit c79f9aa and the RTL of commit 5270422. The earlier runs on commits
5b16b33 and e56a0c8 also caught 30 of 30 and 20 of 20.

.. table:: Mutant and coverage figures of the top, default draw

   ========  ==================================================  ======
   Check     Result                                              Bar
   ========  ==================================================  ======
   all       30 of 30 caught (100 %), one more replaced as       85 %
             proved equivalent
   control   20 of 20 caught (100 %), one more replaced as       70 %
             proved equivalent
   lines     800 of 800 (100 %)                                  90 %
   branches  298 of 299 (99.7 %)                                 90 %
   ========  ==================================================  ======

The two mutants proved equivalent are 5 (``write_pointer == LAST_ENTRY``
stuck at 0 in the bin FIFO of channel 0) and 92 (``occupancy == 2'd1`` stuck
at 1 in the enable of ingest's first skid entry). The branch not reached is
the test_mode arm of the reset synchronizer's bypass, because test_mode is
held at 0. The runs added at four lags for the survivors of that draw (the
lone-pass reset sweep in ``resets`` and the lone pass in ``control``) are
kept. The same draw, run by ``make ci`` on commit 42dfb29 with the bench and
bound checks of this revision and rcp_reset_sync kept as written (section
9.2), gave the same figures: 30 of 30 and 20 of 20 caught by the main bench
alone, the same two mutants proved equivalent, and the same coverage.

The tile's sign-off draws its mutants in the tile's RTL and judges them with
the same benches, which reach the tiles only through the top's ports and the
bound checks. Its run with lock, design, bench and mutants on commit 42dfb29
gave the figures below, as did the first run with the bound checks on commit
cd5adf4. In the run on commit c30eeb4, before the bound checks, mutants 94,
103 and 106 survived beside 96.

.. table:: Mutant figures of the tile, default draw

   ========  ==================================================  ======
   Check     Result                                              Bar
   ========  ==================================================  ======
   all       30 of 30 caught (100 %), three more replaced as     85 %
             proved equivalent
   control   19 of 20 caught (95 %), one more set aside (98).    70 %
             94, 103 and 106 are caught by the bound checks
             only, so the main bench alone catches 16 (80 %)
   ========  ==================================================  ======

9.2 Draw at seed 7
------------------

A further draw was made at each level with ``--seed 7``, the top first and
the tile after it, with lock, design, bench and mutants. The first draw of
the top could not start: with no mutant on, ``resets`` failed on the RTL as
the check flattens it ("cfg_ack and cfg_rdata must be 0 in rst_cfg_n" at
369,758 ns). In the flattened top the check's select logic lies on the reset
net of rcp_reset_sync's second stage, and Verilator then took that stage's
asynchronous reset only at the next clk_cfg edge, one edge later than in the
RTL. A write that meets a reset of the register port then found the port
still out of reset when the core's acknowledge arrived. With that net taken
straight from rst_cfg_n in a copy of the mutated netlist the run passes, so
the RTL is not at fault. The top's configuration therefore keeps
rcp_reset_sync as written in the mutant check (commit de4e4f5), and no
mutant is drawn inside it. The reset sweep of commit 444e9c1 met this
window, where the sweep before it did not.

The figures of both levels are listed below, for the first complete draw and
for the same draw again after the tests that the survivors called for.

.. table:: Mutant figures at seed 7

   =====  ==================  =================================  =================================
   Level  Draw                First draw                         Again on commit 227fffc
   =====  ==================  =================================  =================================
   top    all                 27 of 30, survivors 9, 12, 26      30 of 30 (29 by the main bench)
   top    control             16 of 20, survivors 98, 99, 109,   18 of 20 (16 by the main bench),
                                110                              survivors 98, 110
   tile   all                 29 of 30, survivor 5               30 of 30 (29 by the main bench)
   tile   control             19 of 20, survivor 110             19 of 20 (15 by the main bench),
                                                                 survivor 110
   =====  ==================  =================================  =================================

The first draws ran the bench of commit 02e144c. Mutants proved equivalent or
set aside by the check's rule are not counted: at the top 108 was proved
equivalent and 19, 100 and 105 were set aside, in the tile 9 and 29 were
proved equivalent and 98 and 107 set aside. The survivors of the first draws
and what answered them are listed below.

.. table:: Survivors of the first draws at seed 7

   ==========  ===========================================  ===============================================
   Mutant      Change                                       Answer
   ==========  ===========================================  ===============================================
   top 9       Bit 6 inverted in the saturation test of     ``arith`` drives bins that the rotator turns
               tile 0's rotator rounding (Q)                into 32767.72, in I and in Q (commit 6c67c46)
   top 12      Tile 1's rotator busy at 1 in the root       Root gate check with idle cycles from the
               gate's enable                                feeder's gate, for the flattened top (cf73da1)
   top 26      complete in every state for a request        A read that meets a core reset must return the
               other than TAP_DATA                          captured value or the reset value by the time
                                                            of its acknowledge (6c67c46)
   top 99      Tile 2's operand gate always open            Operand gate check (cf73da1)
   top 109     Tile 7's edge_valid at 1                     Root gate and operand gate checks (cf73da1)
   tile 5      Root gate clocked on the falling edge        Bin latency check (cf73da1)
   top 98,     see the table below                          Listed
   top 110,
   tile 110
   ==========  ===========================================  ===============================================

9.3 Surviving mutants
---------------------

The mutants below survive in the draws that drew them, with the bench and
bound checks of commit 227fffc, and no check can show them. Each is listed
with what it changes.

.. table:: Surviving mutants

   ===============  ========================================  ==============================================
   Mutant           Change                                    Effect
   ===============  ========================================  ==============================================
   tile 96,         rtl/rcp_tile.sv:110, reset stuck at 0 in  The pass's phase and shift registers, which
   default draw     the enable of u_pass_gate                 have no reset value, are not loaded during
                                                              reset. Every pass loads them in its cycle 0,
                                                              before any of its bins uses them.
   tile 110,        rtl/rcp_tile.sv:128, edge_valid stuck at  The copy of phase and shift is also taken for
   seed 7           1 in the enable of u_copy_gate            fd_last without fd_valid, which the feeder
                                                              never drives (interface specification, section
                                                              13.2).
   top 98, seed 7   rtl/rcp_feeder.sv:342, !pre_valid stuck   A swap while stopped can take effect one
                    at 1 in taps_idle                         clk_core cycle earlier, where a stop has
                                                              cancelled a pass that was decided but had made
                                                              no read. The interface specification allows
                                                              the swap in that cycle (section 10.4), and the
                                                              register port cannot see one cycle.
   top 110, seed 7  rtl/rcp_correlator.sv:223, operand_valid  Tile 3 takes a stray valid flag from each reset,
                    reset to 1 in tile 3                      which runs through three stages with no
                                                              fd_last and leaves no bin. The root gate stays
                                                              open for those cycles, within the 16 after the
                                                              reset that the flattened top cannot judge, since
                                                              the feeder's gate is open in reset. In a copy of
                                                              the RTL with the change in every tile, the check
                                                              at the tiles' ports catches it in ``rings``.
   ===============  ========================================  ==============================================

The design was not changed for any mutant.

10 Not covered and misses
=========================

10.1 Not covered
----------------

The following are not checked by the testbench:

- A SWAP request in the exact cycle in which a period's first pass starts, and
  a FRAME_ERR clear in the cycle of a new frame error. Neither cycle can be
  hit from the ports with certainty; the outcomes of the neighbouring cycles
  are covered.
- The ring access assertion (R13) in the gate-level runs of the top. The
  assertion is part of the top's RTL outside synthesis (section 8.2), so the
  top's netlist does not contain it, and there only the bins show a fault of
  rule 1 or 2. A read of word L in place of the zero lanes is not seen there.
- The bound checks of section 3.2 in the sign-off command's bench check and
  in its gate-level runs, which build the main bench alone. They run in its
  coverage and mutant checks, and from several start states in ``make
  ci-start-state``. At a release the mutant check counts the main bench
  alone, so the mutants that only the bound checks catch count as survivors
  there (section 9).
- A rule 2 wait in a period with no channel enabled. Its freeing read reads
  no SRAM, so the in_ready check counts such a wait apart and does not judge
  it. None of the runs has one.
- What one channel holds with out_ready low is 11 beats, the nine of its FIFO
  and two more after it, where the block specification names only the output
  register after the FIFO. The exact-credit cases therefore use the measured
  figure and one channel. With eight channels only the stall levels of the
  rule 2 runs and the bins are checked.
- scan_en and test_mode, which are held at 0. The scan chains are checked by
  the scan shift simulation.
- A random power-up state in runs other than ``resets``, ``rings`` and
  ``backpressure``. The sign-off command's bench check starts from zeros, its
  mutant check from all ones and zeros, and its gate-level runs from random
  states and all ones (section 8.3).
- Mutants inside rcp_reset_sync in the top's mutant check, which keeps that
  module as written (section 9).
- In the four-state run, a clock gate whose enable is unknown during reset.
  A transition from 0 to unknown counts as a rising edge, so the flip-flops
  behind such a gate are reset in simulation. Only gates with an enable that
  is a known 0 during reset can show the fault there.

10.2 Misses
-----------

No run fails. The miss of the previous revision, ``resets`` at ``+seed=2``
and at ``+period_ns=0.5`` in the sweep of rst_cfg_n over a register transfer,
was a drive race of the testbench and not a fault of the register port.

The port takes cfg_write, cfg_addr and cfg_wdata in flip-flops behind a clock
gate, at the clk_cfg edge at which it accepts cfg_req (interface
specification, section 4.1). The master changed cfg_req and the fields with
non-blocking assignments at that same edge. Once rst_cfg_n had fallen, the
master dropped cfg_req at the next edge and drove random fields, while the
port, whose flip-flops were not yet in reset, accepted the request at that
edge. In simulation the gated flip-flops are clocked a delta after the edge,
so they took the new fields and the port carried out a write that no master
had made. At seed 2 it wrote 0x3210 to PHASE_STEP, the low half of the random
data that the master drives once cfg_req is low. In silicon the flip-flops
keep the old values through their hold time, and the request is carried out as
raised. The gate-level run of the tile failed in the same way at seed 2 ("cfg
reset 7 cycles into a write: CH_EN read in the first cycle after reset gave
00000066, expected 0000003c"), because the clock tree of a netlist without
delays adds further deltas.

Since commit c79f9aa every input is driven in the slot of section 1, so that
no input changes at an edge. No check was removed or widened. The reset sweep
now places each reset in a drive slot of its own clock, so rst_cfg_n still
falls in every clk_cfg cycle of a transfer, but no longer at arbitrary points
inside one, which the port cannot tell apart. The RTL was not changed for
this. The old bench still fails on the RTL of commit 5270422 and the new bench
passes on it, so the bench's drive race alone caused the miss. The runs
before and after the change are compared below.

.. table:: Runs before and after the drive rule

   ===============================================  ===============================  ==================================
   Runs                                             Bench before commit c79f9aa      Bench of commit c79f9aa
   ===============================================  ===============================  ==================================
   12 runs at ``+seed=1`` to ``8`` and at 0.5,      286 of 288, ``resets`` fails at  288 of 288
   0.943 and 2.0 ns, RTL of commit 5270422          seed 2 (0.943 ns) and at seed 1
                                                    (0.5 ns)
   Sign-off bench, coverage and mutants, commit     not run                          pass: 12 of 12 runs, section 9
   c7aa0c7
   Sign-off gate-level runs of the tile,            ``resets`` fails from seed 2     24 of 24 (12 runs on each netlist,
   synthesized and final netlists                   (earlier run of the tile)        three random starts and all ones)
   Sign-off gate-level runs of the top,             not run                          24 of 24 (as for the tile)
   synthesized and final netlists
   ===============================================  ===============================  ==================================

The gate-level runs read the netlists in build/ as they stood on commit
c30eeb4 and were not rebuilt for this. Of the checks of section 8.2 that
were seen to fail on changed RTL, only the ring access assertion was seen to
fail again with the new bench. The mutants of section 9 were judged with it.

11 Release 1.3 testbench
========================

Release 1.3 adds STATUS.CFG_ERR (interface specification, section 4.2).
In release 1.3, rtl/ and tb/ stayed as released 1.2, and a patch changed
copies of the bench and the reference model in the fix's build folder; from
release 2.0 the bench and model of this section are tb/ itself. The model
keeps CFG_ERR: an ignored write of CODE_LEN or SHIFT sets it, a write of
STATUS with bit 5 or a core reset clears it, and STATUS reads return it in
bit 5, so ``registers``, which writes illegal values, now expects bit 5. The
new test ``cfg_err`` runs after ``registers`` in one entry, since the
sign-off command allows twelve runs. It takes about 74 us of simulated time.

.. list-table:: Checks of ``cfg_err``
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Stimulus and expected result
   * - Illegal CODE_LEN
     - 17, 18, 19, 126 (not a multiple of 4), 12, 4, 15 (below 16), 132,
       200, 129, 252 (above 128), 0, 0x100 (field 0), 255, 0xFFFFFF11 and
       0xFFFFFFFF, each from a clear flag and a legal old value: the flag
       is set and the old value is kept
   * - Illegal SHIFT
     - 11 to 15, 0xFFFFFFFB and 0xAC, as above
   * - Legal ends
     - CODE_LEN 16 and 128, SHIFT 0 and 10, also with reserved bits set,
       with the flag clear and set: the register loads and the flag keeps
       its value
   * - Other accesses
     - Writes of CTRL (RUN 0), STATUS 0xDD, PHASE_INIT, PHASE_STEP, CH_EN,
       TAP_ADDR, TAP_DATA and unmapped 0x82, 0x13, 0x21 and 0xFF, whose low
       byte would be illegal for CODE_LEN and SHIFT, and reads of CODE_LEN,
       SHIFT and 0x82 with such data: the flag stays clear
   * - Each flag cleared alone
     - With FRAME_ERR set by an early in_last: STATUS = 0x20 clears CFG_ERR
       alone, 0x02 clears FRAME_ERR alone, 0xFFFFFFDF leaves CFG_ERR set,
       0x22 clears both
   * - Set after a clear
     - CODE_LEN 131 at once after the clear sets the flag again, and a
       second illegal write keeps it set
   * - Reads with the flag set
     - Registers 0x00 to 0x08 and unmapped 0x09 and 0x21: bit 5 is set in
       STATUS alone
   * - Core reset alone
     - 8 clk_core cycles, during a run and at each of 80 offsets into a
       STATUS read: the flag is clear after the reset, and a read
       acknowledged within the hold-off returns the value from before it
   * - Cfg reset alone
     - 4 clk_cfg cycles, during a run and at the same 80 offsets: the flag
       is kept, and the run ends with it still set
   * - First access after each reset
     - A STATUS read or an illegal SHIFT write raised in the first clk_cfg
       cycle after the release: after a core reset it is acknowledged only
       after the 63-cycle hold-off, and the write then sets the flag

The test fails on release 1.2's RTL (234 errors, the first "CODE_LEN write
of 00000011: CFG_ERR reads 0, expected 1") and on ten mutants of the patched
RTL made for it and kept out of the repository: the flag on a gate that opens
for frame errors alone, a bit 5 write that also clears FRAME_ERR, a set on a
legal write, no reset, a cfg reset that clears it, the flag in bit 5 of every
read, an address decoded on four bits, a clear by any STATUS write, SHIFT 11
taken as legal, and reads that set it on the free-running clock. An eleventh,
reads that set it on the settings clock, cannot change behaviour, since that
gate opens for writes alone. All thirteen tests pass on the patched RTL at
seeds 1 to 4 and periods of 0.5, 0.943 and 2.0 ns (156 runs), and ``resets``,
``rings``, ``backpressure`` and ``cfg_err`` pass with the bound checks from a
zero start and two random ones.

The ports show only that the flag reads 1 at the first access after the
write's acknowledge, so a set that came a few cycles late would pass. A reset
that cuts an illegal write is not tested, because the interface leaves its
outcome open, and a set cannot meet a clear at the register port.


12 Release 2.0
==============

Release 2.0 runs clk_core at 833 ps. The locked testbench is release 1.3's
patched bench and model, and every run of it passes on the release 2.0 RTL,
whose two changes are listed in the block specification, section 13.4.
Neither changes behaviour at the ports in any cycle.

12.1 CFG_ERR at the clk_core edge
---------------------------------

tb/rcp_cfg_err_checks.sv checks STATUS.CFG_ERR at the clk_core edge
(interface specification, sections 3.2 and 4.2). It is bound into
rcp_registers, whose flag it reads by name, and into the top, whose reset
pins it records. The edge at which the core carries out a write is found from
the legal CODE_LEN and SHIFT writes that change their register, as a fixed
number of edges before the edge that raises the core's acknowledge, and must
be the same for every such write. The check then requires the following.

- An ignored CODE_LEN or SHIFT write sets the flag at that edge.
- A STATUS write with bit 5 set clears it at that edge. The interface
  specification gives no cycle for the clear, and the check takes the same
  edge as for a load.
- The flag is 0 from the third clk_core edge after rst_core_n falls to the
  fourth after it rises.
- A rst_cfg_n pulse that finds the flag set leaves it set.
- No other change of the flag occurs, and a run in which no set, clear, core
  reset or register port reset was judged fails.

``make ci-cfg-err`` runs ``registers,cfg_err`` with the check from zero and
from three random start states. Each run judges 111 sets and 29 clears at the
write edge (learnt from 70 legal loads), 81 core resets and 81 register port
resets. ``make ci-cfg-err-test`` passes only if the check fails on four copies
of the register block made by sed: the flag set one edge late, cleared one
edge late, kept through a core reset, and cleared by the register port reset.
The main bench passes the first two copies and fails the last two.

The check reads the flag by its RTL name, so it runs on the RTL only. It
cannot see a shift of the whole write, load and flag together, and the rule
for a write that rst_cfg_n cuts is counted but was never met in these runs.
The check judges when the simulation ends, where an error can leave a
simulator's exit status at 0, so both targets also search the log for its
messages.

12.2 Collector output registers
-------------------------------

The collector's output registers now take a hold select in place of
out_ready on their clock gate's enable. ``make proof-collector`` proves the
new rcp_collector equal at every port and in every cycle after reset to the
collector of commit bce9aff (release 1.3's), with scan enable held low. It
runs two unbounded sequential proofs, old RTL against the new netlist and new
RTL against the same netlist, in about 30 seconds. It rejects a copy with the
hold select dropped (first difference at out_data[14]) and one whose hold
ignores out_valid. With scan enable high the two versions differ, since the
new one holds during a stall, which does not matter while the chains shift.
The target reads the old file from the repository's history, so it fails in
a shallow clone.

12.3 Mutants and coverage
-------------------------

Sign-off's coverage and mutant checks of the release 2.0 RTL, in the release
run of the clean build (run R33), are listed below.

.. table:: Coverage and mutants of release 2.0

   ===========  =================  =====================  ======================
   Level        Lines / branches   Mutants, all           Mutants, control
   ===========  =================  =====================  ======================
   rcp_tile     100% / 100%        30 of 30 (100%)        16 of 20 (80%)
   komarno_rcp  100% / 99.7%       30 of 30 (100%)        20 of 20 (100%)
   ===========  =================  =====================  ======================

A release run counts the main bench alone (section 3.2). The tile's four
control survivors there, 94 and 96 in the enables of the bin and pass clock
gates during reset and 103 and 106 in the busy flag, are those of release
1.3's release run. The bound checks catch 94, 103 and 106, and 96 survives
every bench (section 9.3), so ``make signoff`` counts 19 of 20 (95%). The
change to pair sums moved none of them. None of the
top's draw fell in the collector's hold select, so the proof of section 12.2
is its check.

13 Release 2.1
==============

Release 2.1 keeps the core's acknowledge through a core reset while the
register port's request is high (interface specification, section 3.2), so a
request that the core acknowledged before its reset is carried out once.
Every run of the locked testbench passes on its RTL.

13.1 Register requests cut by a core reset
------------------------------------------

tb/komarno_rcp_core_reset_tb.sv meets two requests with rst_core_n low for
its minimum of 8 clk_core cycles, at every offset of 1 to 54 clk_core edges
after the clk_cfg edge that samples cfg_req. Without a reset cfg_ack is
sampled high at the 48th edge. Each trial starts from a core reset, a tap
load and swap, and a STATUS read. The requests and what each trial requires
are listed below.

.. table:: Requests of the core reset bench

   ===================  ======================================================================
   Request              Required at every offset
   ===================  ======================================================================
   CTRL write, RUN = 1  One cfg_ack. A run starts before the reset or after it, never both,
                        and a run acknowledged within the hold-off is not started after it.
                        in_ready is 0 through the reset and the hold-off. CTRL reads back
                        as the request's one execution leaves it.
   CODE_LEN read        One cfg_ack, no run. With CODE_LEN at 0x40 before the reset, the read
                        returns 0x40 where the write at the same offset was carried out
                        before the reset, and 0x80 where it was carried out after it.
   ===================  ======================================================================

``make ci-core-reset`` runs the bench at design.json's 833 ps from zero and
from two random start states. In each run 53 offsets of each request are
carried out before the reset and one (offset 1) after it. At offsets 2 to 4
the reset stops the run before in_ready rises, so the bench takes the write
as carried out before the reset from its early acknowledge and a CTRL read
of 0. ``make ci-core-reset-test`` runs the bench on a copy of the register
block made by sed, whose core reset clears the acknowledge again and whose
accept no longer waits for it, and passes only if the bench fails there with
its own messages. It fails at offsets 5 to 9, as release 2.0's RTL does: a
run starts before the reset and again after it, cfg_ack comes 120 to 132
cycles after the request, and the read returns 0x80.

The bench sees only the ports. A read leaves no trace there, so the read
sweep is judged against the write sweep at the same offset, which assumes
that the core takes a read and a write in the same cycles. Where a reset
stops a run before in_ready rises, a write carried out before the reset is
told from a lost one only by the time of its acknowledge. The offsets are
set for 833 ps: at 0.5 ns the normal acknowledge comes after the hold-off,
and the mended RTL fails offsets 2 to 4 with a message that the ports cannot
tell the two cases apart. A clk_cfg edge that falls on a clk_core edge is
skipped, to avoid a race in the simulator.

13.2 Four-state run at 833 ps
-----------------------------

The four-state bench of section 7 takes its clk_core period from
``+period_ns`` and runs at 833 ps in ``make measure-xcheck``, which passes on
the release 2.1 RTL. Without a period it prints ``BENCH FAIL`` but exits 0,
so the four-state script requires ``BENCH PASS`` as the bench's last line as
well as an exit status of 0.

13.3 Mutants and coverage
-------------------------

Sign-off's coverage and mutant checks of the release 2.1 RTL, in the release
run of the clean build (run R34), are listed below.

.. table:: Coverage and mutants of release 2.1

   ===========  =================  =====================  ======================
   Level        Lines / branches   Mutants, all           Mutants, control
   ===========  =================  =====================  ======================
   rcp_tile     100% / 100%        30 of 30 (100%)        16 of 20 (80%)
   komarno_rcp  100% / 99.7%       30 of 30 (100%)        20 of 20 (100%)
   ===========  =================  =====================  ======================

The tile's RTL is release 2.0's, and its survivors are those of section
12.3. None of the top's draw fell in the acknowledge logic that release 2.1
changed, so the core reset bench and its spoiled copy (section 13.1) are the
only checks of it. The spoiled copy undoes the kept acknowledge and the
accept's wait for it, and leaves the clear in IDLE. A copy that drops only
that clear, run once by hand in run R34 and not kept as a target, fails the
bench: after the first kept acknowledge no request is acknowledged again
("no cfg_ack for a read of address 00 within 200 clk_cfg cycles").
