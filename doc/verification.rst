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
bench reads and writes no files, uses no DPI and sets no parameters.

A run is chosen with ``+test=NAME``. It ends with ``BENCH PASS`` as its last
line when no check failed, and with ``BENCH FAIL`` otherwise. Every failed
check also raises ``$error``. A watchdog ends each run with ``BENCH FAIL``
when its simulated time passes the run's own limit, and every wait in the
bench has a bound of its own.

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

A pass is computed when rule 1 allows it, at the beat that completes word q
of input period P+3. Rule 2 guarantees that the words the pass reads do not
change after that beat, so the model reads the ring as the block will. The
pass's sums, the shift with round half to even, the saturation, the
quarter-wave table, the phase PHASE_INIT + P x PHASE_STEP and the rotator
follow sections 6.2 and 7 exactly. Each beat carries its period, pass and
channel, whether it ends its pass, and its out_last.

CH_EN, a pending swap and the phase are taken when the model starts a
period's first pass. The block takes them when it issues that pass, which can
be later. The bench therefore changes CH_EN and requests swaps only while the
input is held back so that the period's first pass cannot be issued. It then
waits until every issued pass has left and releases the input. Where a run
needs a change with the previous period's last pass still in flight, the
input is held one word short of that pass instead.

A sample that no beat of the current run has written is marked unknown. The
runs are laid out so that no expected bin reads one, and a run that did
would fail.

3 Checks in every run
=====================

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

4 Runs
======

The runs are listed below. Each is one entry of the bench's plusargs, and the
sign-off command appends ``+period_ns``. Runs at L = 16 keep the time short;
the workload, idle and partial runs use L = 128 as the power figures need.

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
     - ``cycles_per_period`` (must be 3072), ``workload_start_ns``,
       ``workload_end_ns``
   * - ``idle``
     - RUN set, all channels, L = 128. Four input periods, then no input.
       After the last beat the block idles for 3000 cycles with in_ready
       high.
     - ``idle_start_ns``, ``idle_end_ns``
   * - ``partial``
     - Channels 0 and 5, L = 128, five input periods with out_ready high.
     - ``partial_cycles_per_period`` (must be 3072), ``partial_start_ns``,
       ``partial_end_ns``
   * - ``backpressure``
     - L = 16: random in_valid gaps and out_ready bursts; then out_ready
       held low until in_ready falls, released for exactly 16, 1, 15, 17,
       16, 32, 2 and 16 beats (16 beats are one pass of room for eight
       channels). Then throughput at L = 16 and at L = 24.
     - ``cycles_per_period_l16``, ``cycles_per_period_l24`` (must be 108)
   * - ``shortcodes``
     - L = 16, 20, 28, 36, 52, 16 and 76 with different CH_EN, SHIFT and
       phases, six input periods each, a stop and a new start between them,
       light output back-pressure.
     -
   * - ``arith``
     - Impulse filters (bins equal samples), taps all -128, all +127 and
       mixed, samples at the extremes, saturation both ways in the
       correlator and in the rotator, ties at SHIFT 9 and 10, SHIFT 0,
       rotator ties at bit 11 (phase 0x2000), random taps at every SHIFT,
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
       minimum lengths. A register write raised at the release of the last
       reset, and an ingest beat offered from the release of rst_core_n. A
       request raised during a core reset. A sweep that asserts the resets
       0 to 79 clk_core cycles after cfg_req rises, for a write and a read
       of PHASE_STEP and, with a core reset, a TAP_DATA write. A core reset
       at its minimum length asserted 0 to 47 cycles after the beat that
       releases a lone pass (L = 16, pass 0 of output period 1), which
       covers the pass, its bins and its beats. Each of these resets is
       followed by a new run whose output period 0 is checked in full (the
       last by the run after the sweep).
     -
   * - ``control``
     - RUN cleared at pass 10 of a period with the source at one chip per
       24 cycles (L = 128), with CH_EN written mid-period before it. RUN
       cleared while waiting for input with no pass in flight. RUN set
       again while a stopped run drains, and the same cancelled by RUN = 0.
       A lone pass at L = 16 with the input held one word into input
       period 3, and again one word into period 4 after the output went
       idle. All but its held last beat must leave within 3L + 200 cycles
       of the beat that releases it, a bound of the bench because the
       specification gives no latency. RUN is then cleared, and the held
       beat must leave with out_last before BUSY clears. CH_EN changed at
       nine period boundaries (channels removed and added, all channels
       off, all on).
     - ``stop_to_idle_ns``
   * - ``passthrough``
     - Pass-through traffic dense, sparse and random, through two core
       resets.
     -

Each run is one plusargs entry of the bench in the design description,
written ``+test=NAME``.

5 Findings of the design review
===============================

Each finding of the Komarno-RCP design review that the bench can reach has a
run that fails when the fault is present, as listed below.

.. table:: Design review findings and runs

   ========  ======================================================================  ==========================
   Finding   How the run would fail                                                  Run
   ========  ======================================================================  ==========================
   R1        Bins 124 to 127 of every period differ from the model, because each     ``workload`` (and every
             period has its own phase and the periods run back to back.              run with PHASE_STEP not 0)
   R2        An added channel's first bins differ, or a removed channel's last pass  ``control``
             never leaves and the wait for the output times out.
   R3        BUSY is still set at the bound after RUN = 0.                           ``control``
   R4        A control output is unknown after reset.                                four-state run, ``resets``
   R5        Bins at phase index 0 differ (2047 or 0 in place of 2048).              ``arith``
   R6        A release of exactly one pass of room loses or duplicates bins, or the  ``backpressure``,
             throughput figures miss 3072 and 108.                                   ``workload``
   S1        The last beat of a stopped run has out_last = 0, or left early.         ``control``
   S2        Pass-through beats are lost or change during a core reset.              every run, ``passthrough``
   S3        A register read torn or a write changed in part; a value other than     ``resets``
             the old, the written or the reset value.
   S4        The draining run's bins differ, or the new run's first period differs.  ``control``
   ========  ======================================================================  ==========================

R7 to R10 concern routing, timing and utilization and are checked in the
layout flow and at sign-off, not by the testbench.

6 Requests that meet
====================

The cases of section 12 of the interface specification are covered as
follows.

.. table:: Section 12 cases

   =====================================  ===============================================================
   Case                                   Coverage
   =====================================  ===============================================================
   Ring read and ingest write             Bit-exact bins with the ring at both limits (``workload``,
                                          ``backpressure``, ``control``)
   Tap read and register tap access       Bank loaded during a run while the other bank is read (``taps``)
   TAP_DATA access and pending swap       Write and read held, then on the new inactive bank (``taps``)
   SWAP in the cycle of a first pass      Not covered, see section 10
   SWAP while SWAP_PEND is set            One swap (``taps``)
   FRAME_ERR clear and a new error        Not covered, see section 10
   RUN set while BUSY is set              START_PEND, then a clean start (``control``)
   RUN cleared while START_PEND is set    Cancelled (``control``)
   CODE_LEN, SHIFT or PHASE_* in a run    Read back at once, run unchanged (``registers``)
   CH_EN written during a run             Next period, also written mid-period (``control``)
   Register request during rst_core_n     Held and carried out, not within 63 cycles (``resets``)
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
give two output periods. It ends with ``BENCH PASS`` or ``BENCH FAIL``.

8 Results
=========

The runs were made on the RTL with Verilator 5.046 at +period_ns=0.943. They
also pass with seeds 2 to 8 and at periods of 0.5 and 2.0 ns. After the
additions of section 9 only ``resets`` and ``control`` were repeated with
these seeds and periods, because the other runs did not change. The time is
the wall-clock time of each run, one after the other, on the build machine
while other jobs loaded it (load average about 30 on 15 cores). Under the same
load the bench before the additions took 10.1 s in total, against 7.1 s on an
idle machine. The ``resets`` run now simulates 427 us instead of 332 us. The
build takes about 25 s on four threads.

.. table:: Results on the RTL

   ================  ======  ========  ======================================================
   Run               Result  Time (s)  Figures
   ================  ======  ========  ======================================================
   ``workload``      pass    0.44      cycles_per_period 3072
   ``idle``          pass    0.26      idle window 2.83 us (3000 cycles)
   ``partial``       pass    0.22      partial_cycles_per_period 3072
   ``backpressure``  pass    0.25      cycles_per_period_l16 64, cycles_per_period_l24 108
   ``shortcodes``    pass    0.41
   ``arith``         pass    0.83
   ``registers``     pass    1.32      cfg_request_to_ack_ns 50, cfg_request_to_idle_ns 70
   ``taps``          pass    0.31
   ``framing``       pass    0.08
   ``resets``        pass    6.61
   ``control``       pass    0.26      stop_to_idle_ns 80
   ``passthrough``   pass    0.04
   Total                     11.0
   ================  ======  ========  ======================================================

The four-state run passes in the simulator in about 0.1 s.

The checks were seen to fail on modified copies of the RTL, each made by one
change and built in a scratch folder. The changes and the runs that failed are
listed below.

.. table:: Checks seen to fail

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

Two changes were not caught. Without the guard that delays a new request while
the synchronized acknowledge is high after rst_cfg_n, the first request
starts one clk_cfg edge earlier. At the minimum cfg reset length, that
acknowledge has already fallen when the request could complete, so the
outcome at the ports does not change. The feeder's stage_pass register with a
reset value of 1 (mutant 109) changes no port at all, as section 9.2 shows.

9 Mutants
=========

9.1 Results
-----------

The sign-off command's mutant check changes one bit of an operator,
condition, constant or register of the RTL, or removes a reset, and counts the
mutant as caught when a run of the bench fails or hangs. It draws 30 mutants
over all modules and 20 more in control logic, and replaces a drawn mutant
that it proves to change no output. The check was run with lock, design,
bench, coverage and mutants before and after the additions to the ``resets``
and ``control`` runs. The draw depends on the text of each expression, so the
mutant numbers are the same in both.

.. table:: Mutant check

   =======  ====================================  ====================================
   Draw     Before                                After
   =======  ====================================  ====================================
   all      29 of 30 caught (96.7 %)              30 of 30 caught (100 %)
   control  18 of 20 caught (90 %), one more      19 of 20 caught (95 %), one more
            replaced as proved equivalent         replaced as proved equivalent
   =======  ====================================  ====================================

The three mutants that survived before are listed below with the run that
now catches each.

.. table:: Former survivors

   ======  ====================================  ===========  =============================================
   Mutant  Change                                Run          How the run fails
   ======  ====================================  ===========  =============================================
   18      tile_rst_n[0] stuck at 1, so tile 0   ``resets``   A core reset 14 to 17 cycles after the beat
           is never reset                                     that releases the lone pass leaves one to
                                                              four of tile 0's bins in channel 0's bin
                                                              FIFO. The channel 0 beats of the next run's
                                                              output period 0 then differ from the model.
   97      The term (pending && !current_valid)  ``control``  A pass record pushed while the merge is idle
           of the enable of the collector's                   is loaded only when another pass starts. The
           control clock gate stuck at 0                      lone pass's beats are still missing after
                                                              3L + 200 cycles, and after RUN = 0 its held
                                                              beat never leaves and BUSY stays set.
   109     Reset value of the feeder's           none         Equivalent, see section 9.2. It remains a
           stage_pass stuck at 1                              survivor in the report, because the sign-off
                                                              command could not prove it within its time
                                                              limit.
   ======  ====================================  ===========  =============================================

9.2 Equivalent mutant
---------------------

Mutant 109 gives the feeder's stage_pass register a reset value of 1 instead
of 0. stage_pass and sample_load are assigned in the same always block on the
same gated clock, so every edge of that clock either resets both or loads
both. sample_load can therefore be nonzero only after an edge without reset,
and that edge also loaded stage_pass from pass_valid. The only reader
of stage_pass is each tile's broadcast valid register, which takes
sample_load[c] & stage_pass. While stage_pass holds its reset value,
sample_load is 0 and the register takes 0 whatever that value is. The mutant
thus changes no other register and no port in any cycle, with scan_en high
as well, because the test enable opens the gate for both registers together.
Before the first reset the two designs are identical. The mutant is recorded
as equivalent, and no test can catch it.

10 Not covered
==============

The following are not checked by the testbench:

- A SWAP request in the exact cycle in which a period's first pass starts, and
  a FRAME_ERR clear in the cycle of a new frame error. Neither cycle can be
  hit from the ports with certainty; the outcomes of the neighbouring cycles
  are covered.
- The exact cycle in which in_ready rises after a pass frees a word. in_ready
  is checked to stay high while the ring has room and to fall under a long
  output stall.
- The throughput at L = 16, which the specification does not bound. It is
  printed as a figure.
- scan_en and test_mode, which are held at 0. The scan chains are checked by
  the scan shift simulation.
- A random power-up state in the RTL runs. Verilator starts from zeros; the
  gate-level runs of the sign-off command start from random states and all
  ones. The ``resets`` run toggles the inputs before the first reset.
- In the four-state run, a clock gate whose enable is unknown during reset.
  A transition from 0 to unknown counts as a rising edge, so the flip-flops
  behind such a gate are reset in simulation. Only gates with an enable that
  is a known 0 during reset can show the fault there.
