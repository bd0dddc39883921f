.. ---------------------------------------------------------------------------
.. r34_release_2_1.rst: release 2.1, core reset mend and clean builds
.. ---------------------------------------------------------------------------

==================================================
R34 Release 2.1, core reset mend and clean builds
==================================================

Release 2.1 is commit 8a3a87d: release 2.0 with the core half of the register handshake mended, the top
laid out again and both levels signed off. This run made the change, built the layout, recorded the
top's sign-off figures, and built the release commit from fresh clones. Every top figure that touches an
SRAM rests on the SRAMs' typical-only views and is an estimate.

1 Cause and mend
================

A core reset cleared the core's acknowledge level whatever the register port had seen. The port lowers
its request only on the synchronized acknowledge, so an acknowledge that the reset cut before the next
clk_cfg edge was never seen there. The request stayed high, and once the 63-cycle hold-off ended the core
took it again: a CTRL write of RUN = 1 met by rst_core_n after the 5th to 9th clk_core edge after the
clk_cfg edge that sampled cfg_req started a second run, with one cfg_ack.

The core reset now keeps the acknowledge level while the synchronized request is high, IDLE lowers it
once the request falls, and no request is taken while it is high (commit a04ce56). The core reset bench
(commit 4ddd3cb, verification document, section 13.1) meets a CTRL write and a CODE_LEN read with a
minimum core reset at each of 54 offsets:

.. table:: Core reset bench before and after the mend

   ==========================  ==========================  ==========================
   Figure                      Release 2.0 RTL (4240a6c)   Release 2.1 RTL
   ==========================  ==========================  ==========================
   Write offsets failing       5 (offsets 5 to 9)          0
   Read offsets failing        5 (offsets 5 to 9)          0
   Write carried out before /  45 / 4 (5 twice)            53 / 1
   after the reset
   cfg_ack after E0, failing   120 to 132 clk_core cycles  \-
   offsets
   ==========================  ==========================  ==========================

.. code-block:: text

   core reset: the bench failed on the spoiled copy, as it must
       write 54 offsets, 45 before the reset (0 without a run seen), 4 after, 5 failed at 5 6 7 8 9; ...
       write offset 5: a run started before the reset and again after it, from one write

On the mended RTL the locked bench (16 of 16), the start-state runs of ``make ci-start-state`` (resets,
rings and backpressure from zero and six seeds), ``make ci-cfg-err`` and ``make measure-xcheck`` at
833 ps passed before the layout was built. The four-state bench was taken from the specification in the
same run (commit 4240a6c); it had run clk_core at 943 ps whatever period it was given.

2 Layout
========

The tile's inputs did not change, and the flow gave the same tile GDS as release 2.0
(3d0c8778...). The top was laid out again with release 2.0's flow, pins and settings, at 8 threads,
in 4 min 10 s for both levels from synthesis:

.. table:: The top of release 2.0 and release 2.1

   ==========================================  ==================  ==================
   Figure                                      2.0 (R32/R33)       2.1 (R34)
   ==========================================  ==================  ==================
   Cells after synthesis                       16,766              16,774
   Setup repair on global routes, endpoints    not recorded        33
   Hold buffers after the clock tree stage     not recorded        686
   Hold buffers at the end                     1,832               747
   Placed cells (own)                          23,733              22,542
   Setup SS / hold FF, flow's final report     +17.39 / \-         +32.04 / +3.83 ps
   Setup SS / hold FF, sign-off                +7.78 / +3.12 ps    +60.88 / +3.81 ps
   ==========================================  ==================  ==================

On this layout the global route's estimates found few misses: its setup repair found 33 endpoints and
put in 61 hold buffers, against release 2.0's 1,022 in four rounds. The change itself adds a few
gates around one flip-flop; the rest of the difference comes from the new placement, which no setting
moved. The worst setup path at SS is in the Doppler oscillator
(``step[0]`` to ``phase[15]``, +60.88 ps), the worst hold path at FF is the scan link from the request
synchronizer into ``acknowledge_level`` (+3.81 ps).

3 Sign-off
==========

The top's first whole sign-off (before the tile's sign-off had run in the build) failed only the levels
check, and took the tile's power from its Liberty view alone (60.42 mW). After the tile's whole sign-off
(SIGNOFF PASS, record compared, 29 of 29 figures as release 2.0's), the top's run with ``--record`` gave
SIGNOFF PASS, 29 passed (commit 8a3a87d records it):

.. code-block:: text

   SIGNOFF PASS rcp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS komarno_rcp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   slack setup/func/SS | 0.060878 ns (at least 0), u_feeder.u_oscillator.step[0]$_DFFE_PP_/QN to u_feeder.u_oscillator.phase[15]$_DFF_P_/D
   slack hold/func/FF | 0.003813 ns (at least 0), u_registers.u_request_sync.stage1$_DFF_P_/QN to u_registers.acknowledge_level$_DFFE_PP_/SI
   clocks port_skew/func/SS/clk_core | 0.011131 ns (at most 0.04165), ... mean 0.3723; 0 of 848 port registers over
   ir drop/VDD | 1.3807 % (at most 2), 9.66 mV at u_ingest_ram7.u_ram (347.35, 72.048)
   ir drop/VSS | 1.2904 % (at most 2), 9.03 mV at input3354 (6.669, 70.2)

4 Clean builds
==============

A fresh clone of commit 8a3a87d beside the locked files, with an empty build folder and an empty HOME and
only PATH and PYTHON_EXE set, ran ``make signoff`` to status 0 in 50 min 52 s, with DRC draws of the
development build running beside it:

.. code-block:: text

   SIGNOFF PASS rcp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS komarno_rcp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   check_floorplan: rcp_tile meets the floorplan and scan targets
   check_floorplan: komarno_rcp meets the floorplan and scan targets

The lock and record checks passed at both levels. ``signoff run --release`` on the same build, each level
with its own output folder, gave SIGNOFF PASS at both levels in 36 min 36 s: the tile's mutants 30 of 30
and control 16 of 20 (80%, survivors 94, 96, 103 and 106 as in release 2.0), the top's 30 of 30 and 20 of
20; lines and branches 100% and 100% in the tile, 100% and 99.7% at the top. Excerpts are in
``runs/signoff_rcp_tile.txt`` and ``runs/signoff_komarno_rcp.txt``.

A second fresh clone of the same commit ran ``make gds`` in 10 min 24 s. Both clones and the development
build gave the same files byte for byte:

.. table:: Digests of release 2.1

   ================  ================================================================
   File              SHA-256
   ================  ================================================================
   Tile GDS          3d0c87785303c7a553488a7bb13f49cbe078db1a141ad3f434b499fa3fd899cd
   Top GDS           67c527802586a8316555aa1ed50c8146aa3c4814c3a83f53601f8daed9f78373
   Top final DEF     ff364deda0def48ed158e7584211a5d89de22236d44b09e2acaf5b37c6a6bc4c
   ================  ================================================================

The tile GDS is release 2.0's. The top's signal pins in the final DEF stand within 1 nm of the pin table
(``scripts/pin_table.py`` run on the DEF against ``flow/komarno_rcp/pins_release.tcl``: 161 of 833 pins
differ by 1 nm in one coordinate, every layer the same).

5 Hand-off
==========

``make handoff`` passed, and so did ``make handoff-models`` (tile models within 0.58 / 0.39 / 0.29 ps of
the routed tile at SS / TT / FF, 1.35 / 1.12 / 1.00 ps with the port drivers) and ``make
handoff-check-test`` (every fault of the spoiled copy missed). ``make handoff-check`` failed: it passed
every file, view, GDS, model and tile item, and the top in mode shift, but missed the top's setup in mode
func at all three corners by more than its 5.0 ps tolerance:

.. code-block:: text

   komarno_rcp  func   slow      26.31     60.88  -34.57     16.72     16.71   +0.01
   komarno_rcp  func   typical    119.44    125.48   -6.04      9.20      9.20   +0.00
   komarno_rcp  func   fast     153.95    159.58   -5.63      3.83      3.81   +0.02

Each worst path is an output port (scan_out[4] at SS, out_valid at TT and FF), whose budget counts from a
reference register's clock pin. The read-back's timer takes that pin's early arrival with reconvergence
credit (344.6 ps at SS), sign-off's timer its late arrival (400.0 ps), both on the same register. Sign-off
gives scan_out[4] +74.06 ps, the read-back +26.31 ps. An OpenROAD session that ran the same read-back
script on the same files gave +60.88 ps at SS with a difference of 0.00. The worst path that ends at a
register read back at +60.89 ps at SS. Release 2.0's read-back passed only because a register path at
+6.62 ps was its worst path. The check's tolerance and timer were left as they are, so the miss stands
(integration notes, section 8.9).

6 Power
=======

``runs/power_full.txt``, ``runs/power_partial.txt`` and ``runs/power_idle.txt`` come from the release
build's measurement: 96.65 mW of cells and 117.41 mW in all at full load (estimate), 26.40 and 33.10 mW
with two channels, 2.38 mW idle. Each SRAM counts 4.53 or 2.27 mW at full rate, scaled by its access rate.

7 DRC
=====

Sign-off's default draws (36 of the tile's 48 windows, 108 of the top's 540) ran in the whole sign-off runs
and passed. The further draws of ``mk/drc.mk`` ran on the development build, whose GDS equals the release's:
the tile's seeds 2 and 6 and the top's 18 seeds of run R26, at 11 to 26 minutes a draw on two to four
cores, then four more top seeds (401, 403, 404, 408) chosen from probes of this layout. A probe started a
draw, read its 108 clipped windows once they were written (about four minutes), and was stopped; of eight
probed seeds each would have added 1 to 7 undrawn windows, and the four best were drawn. Every draw passed
with no judged marker. Seeds 335 and 383 ran in a second make beside the first, and the first make's own
attempt at them was refused by the sign-off command ("another run is using ...") and wrote its line into
their logs; their report.json files record PASS.

Ten tile seeds (2 to 11) were probed the same way, and none draws the tile's window (0, 5), so the tile
stays at 47 of 48 windows; its GDS and therefore its draws are release 2.0's. ``make drc-map`` gives:

.. code-block:: text

   == rcp_tile
   die 77.76 x 52.92 um: 8 x 6 = 48 windows, 47 covered, 1 not covered
   not covered: 0,5
   == komarno_rcp
   die 359.64 x 143.64 um: 36 x 15 = 540 windows, 420 covered, 120 not covered
     14 xxx..xx.xx.xxx.x.xxxxxxxx.xxx.xx.xxx
     13 xx..x.xxxxxxxxx..xxx.xxx..xx.xxxxxxx
     12 x.xxxx..xx.x.xxxxxxxx.x.xxxxxxxxxx.x
     11 x.xx.xx..x.xx.xxxxx..x.xxxxx.xx...xx
     10 x.xxx...xx.x.x.xxxxxxxxx.xxxxxx.x.xx
      9 xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
      8 xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
      7 xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
      6 xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
      5 xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
      4 xxxxx..xxx..xxxxxxxxxxxx..xxx.xxx.xx
      3 x.xxx...xx..x.xxxxxxx.....xx.xxxx.x.
      2 xxx.x...x...x...xxx..xx...xx.xx..x.x
      1 xxxxxx.x..x......xx.xx.xxx.x..xx.x.x
      0 x.x...x.xxx.xxxxxxxxx...x.xxxx.x.x.x

The 120 undrawn windows all lie in the rows of the tiles (0 to 4 and 10 to 14), most of them over a tile,
whose layout the tile's draws cover inside, and some in the channels between tiles. The full list is in
``build/signoff/drc/komarno_rcp.windows.csv`` after ``make drc-map``.

8 Own measurements
==================

``make measure`` on the development build (the same files as the release's) passed every measurement in
3 min 52 s: utilization 56.55% (tile), SLVT 27.26% / 1.53%, gated flops 99.72%, hold buffers 138 / 747,
placed cells 14,705 / 22,542, broadcast reach 184.5 um, spares 2.38% / 2.52% with reach 12.23 / 26.89 um,
power 96.65 mW of cells and 117.41 mW in all at full load (estimate), idle 2.46%, two channels 27.31%
(28.19% with the SRAMs, estimate), port skew at SS 10.0 ps around 380.6 ps (clk_core) and 3.7 ps around
106.2 ps (clk_cfg), flat setup +21.59 ps at SS and hold +3.83 ps at FF, every scan chain shifts, and
the four-state run passes at 833 ps.

9 CI
====

``.ci/run`` on a clean clone of commit 7c669c7 (the release commit with the documents of this run), with
only PATH and an empty HOME set, passed in 10 min 18 s. Its core reset targets gave the lines of section
1, and its four-state check passed at 833 ps. Later commits change documents only.
