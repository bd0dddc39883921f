.. ---------------------------------------------------------------------------
.. r19_release_tests.rst: testbench additions and mutant draws for release 1.0
.. ---------------------------------------------------------------------------

========================
R19 Release tests
========================

The testbench gained three things for release 1.0, with the RTL frozen at commit 5270422. The sweep of
resets over a register transfer now reads back all nine registers after each reset. Checks bound into the
design hold the tile's root clock gate, its bin output and its bin latency to the block specification, and
in_ready after a rule 2 wait to the interface specification. These run as an extra bench of the sign-off
command and, with the design from zero and from random start states, in ``make ci-start-state``. A
further mutant draw at seed 7 was then made at both levels. The details are in the verification document,
sections 3.2, 8 and 9.

1 Bound checks
==============

The sign-off command's design check refuses a bench that reaches inside the design
("fail bench/inside: 1 places where the bench reaches inside the design: tb/komarno_rcp_tb.sv:2756 bind
rcp_rotator"), so the checks stand in tb/komarno_rcp_checks.sv, and each level's configuration runs them
as an extra bench in ``rings`` and ``backpressure``. The command runs an extra bench in its coverage and
mutant checks only, and not at a release. The mutant check flattens a level into one module, so each bind
names something that survives that: the tile's ports, the ring SRAM macros, the testbench and the clock
gate cells, found by instance name.

in_ready after a wait was found to follow one exact rule, which replaced the probed "second or third
cycle" of the interface specification (section 5.3). The SRAM takes the read that frees the held beat's
word at edge n, in_ready is 1 from edge n+1, and the beat is written at edge n+2. Every wait of every run
ends so, 65 in ``rings`` and 91 in ``backpressure``.

2 Mutants at seed 7
===================

The top's first draw stopped before any mutant: with no mutant on, ``resets`` failed on the flattened RTL.

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 122 s
           error run: with no mutant on, run test=resets of komarno_rcp_tb does not pass on the RTL as
           Yosys reads it: %Error: komarno_rcp_tb.sv:192: Assertion failed in komarno_rcp_tb.fail:
           cfg_ack and cfg_rdata must be 0 in rst_cfg_n

In the flattened top the check's select logic lies on the reset net of the synchronizer's second stage,
and that stage took its asynchronous reset one clk_cfg edge late. The new sweep put a reset of the
register port on the edge at which the core's acknowledge arrived. With the net taken straight from
rst_cfg_n in a copy of the mutated netlist the run passes, so rcp_reset_sync is kept as written in the
top's mutant check. The draws then ran, and their survivors got the tests and checks below before the
same draws ran again.

.. table:: Mutant draws at seed 7

   =====  =======  ==============================  ==============================  ==================================
   Level  Draw     First draw                      Again on commit 227fffc         What was added
   =====  =======  ==============================  ==============================  ==================================
   top    all      27 of 30 (9, 12, 26)            30 of 30                        rotator rounding into saturation
                                                                                   in ``arith``, read across a core
                                                                                   reset in ``resets``, root gate
                                                                                   idle from the feeder's gate
   top    control  16 of 20 (98, 99, 109, 110)     18 of 20 (98, 110)              operand gate check
   tile   all      29 of 30 (5)                    30 of 30                        bin latency check
   tile   control  19 of 20 (110)                  19 of 20 (110)                  none, listed
   =====  =======  ==============================  ==============================  ==================================

Top 98, top 110 and tile 110 stay listed with their reasons in the verification document (section 9.3).
At a release, which counts the main bench alone, the control draws reach 80 % at the top and 75 % in the
tile against the bar of 70 %.

3 Other runs
============

The bench check of both levels passes, 12 of 12 runs, in 17.4 to 21.9 s at the top and 26.7 to 28.6 s in
the tile, by the simulator's CPU time under the load of other jobs, against the 40 s of design.json.
``resets`` takes 12.9 to 22.0 s of that. The gate-level runs of
both levels, on the R18 netlists in build/, pass with the new bench (``--only gatesim`` on commit
227fffc, 24 of 24 at each level), so there the longer reset sweep does not meet the late reset seen in
the flattened top. ``make ci`` on commit 42dfb29 passes, with the top's default draw at 30 of 30 and 20
of 20 by the main bench alone, in 8 min 46 s, and ``make ci-start-state`` passes in all 21 runs.

.. table:: Bench and mutants before and after

   ===================================  =============================  ==========================
   Item                                 Before (commits c7aa0c7,       After (commit 42dfb29)
                                        c30eeb4)
   ===================================  =============================  ==========================
   Bench, top, 12 runs                  15.7 s                         21.9 s
   Tile control mutants, default draw   16 of 20                       19 of 20 (16 by the main
                                                                       bench)
   Top mutants, default draw            30 of 30, 20 of 20             30 of 30, 20 of 20
   Runs from random start states        none                           21 in the simulator, 4 in
                                                                       Verilator
   ===================================  =============================  ==========================

4 Not run
=========

The 288 runs at eight seeds and three periods were not repeated with the new bench, and no whole sign-off
or release run was made. A wait in a period with no channel enabled is counted but not judged by the
in_ready check, and no run has one. The bound checks do not run in the sign-off command's bench check or
gate-level runs.
