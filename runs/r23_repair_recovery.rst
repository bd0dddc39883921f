.. ---------------------------------------------------------------------------
.. r23_repair_recovery.rst: hold and repair buffers recovered at their causes
.. ---------------------------------------------------------------------------

==============================================
R23 Hold and repair buffers at their causes
==============================================

Release 1.0 signs off with 5,569 hold buffers and 34,775 placed cells in the routed top and 642 hold
buffers and 15,210 placed cells in each routed tile. This run read where those cells stand and why, changed
the flow at each cause that the paths confirmed, and took both levels through sign-off. The RTL, the
testbench, the constraints, the port budgets, the uncertainty, the derates and the hold margins of both
levels (6 ps in the tile, 3 ps at the top) are those of release 1.0. Every figure of the top that touches
an SRAM rests on the SRAMs' typical-only views and is an estimate.

The counts come from ``scripts/measure/repair_cells.tcl`` (``make repair-stages``, ``make measure``),
which counts the cells that repair added by the names that repair gives them and follows each hold buffer
to the first pins that are not a hold buffer's. Placed cells are the level's own standard cells without
taps, fill and macros, as in the run table.

1 Where the cells stood in release 1.0
======================================

Counted on the databases of the release 1.0 build (commit 577d095, layout of run R18), by stage:

.. table:: Release 1.0, cells by stage

   ===========  ============  ======  =============  ===========  ======  =========  ==========
   Level        Stage         Placed  Hold buffers   Hold at SI   Hold D  load_slew  max_length
   ===========  ============  ======  =============  ===========  ======  =========  ==========
   rcp_tile     clock tree    15,021  453            120          308     0          0
   rcp_tile     global route  15,210  642            309          308     0          0
   rcp_tile     routed        15,210  642            309          308     0          0
   komarno_rcp  clock tree    29,539  2,530          831          1,558   42         9
   komarno_rcp  global route  34,583  5,461          2,701        2,409   1,958      327
   komarno_rcp  routed        34,775  5,569          2,802        2,414   2,041      328
   ===========  ============  ======  =============  ===========  ======  =========  ==========

By group of the first cell fed, in the routed databases: at the top, scan inputs of u_collector 2,178,
u_feeder 410, u_ingest 131; data inputs of u_passthrough 904 (``pt_in_data``), u_collector 756 (the tiles'
bin outputs), u_ingest 578 (``in_data``), u_tap_store 123, u_cfg_port 52. In the tile, scan inputs of
u_correlator 269 and u_rotator 19; data inputs edge_sample 155, edge_tap 85, pass_sin, pass_cos and
pass_shift 54. Every hold buffer was a BUFx2 or a BUFx4.

2 Causes read from the paths
============================

Each cause below was read from the stage logs and from hold paths at the fast corner, on the release
databases and on databases of the trials in section 3, before the flow was changed.

**The router's own padding (found, not among the listed causes).** The logs of the global route stage
show that most of the jump between clock tree and global route comes from the router itself. The tile's
stage found no hold violation and still inserted 189 hold buffers::

    [INFO RSZ-0033] No hold violations found.
    [INFO RSZ-9495] 708 endpoints meet hold too narrowly for coupling and variation. They are padded for
    up to 0.6 % of the area (3 % under skew on purpose); ...

At the top, the same stage found 188 violating endpoints and inserted 2,909 hold buffers. Timed on the
same database after repair_design and setup repair, with both corners loaded, only 37 (SS) and 77 (FF)
endpoints were under the 3 ps margin: the rest of the 2,909 was padding of ends that met it. The padding
keeps slack "for coupling and variation", which no limit asks for; sign-off's hold check, the hold
margins and the routed repair round stand without it. The router's option ``-hold_missed_only`` ends it
(``tools/estimates.tcl``).

**Crosstalk cures of repair_design (found, not among the listed causes).** At the top's global route,
repair_design inserted 2,393 buffers in 2,231 nets::

    [INFO RSZ-0037] Found 1492 long wires.
    [INFO RSZ-9972] Found 2644 net(s) into or over blocks that need sharper edges.

Only one net broke a slew limit. The cures sharpen edges into and over hardened blocks against crosstalk,
and cost setup: the setup repair that followed started at -209.9 ps and resized 2,005 cells (1,265 by Vt)
to win it back, and the hold repair after that met the shorter paths. Sign-off times without crosstalk,
and repair keeps slew, capacitance and fanout at their limits without the cures, so the router is told to
leave them out (``set_signoff_parts -noise_cures 0``). This is where load_slew and max_length (2,369 cells)
and a third of the top's rebuffers came from.

**Scan links between gated branches (confirmed).** The stitch ordered each chain by location alone. A
link from a flop behind one clock gate to a flop behind another shares only the tree's root, so the early
and late derates of both branches fall on a path of one clock-to-output and a wire, and CRPR credits only
the root. On the placed top after the tree, 118 collector scan inputs and 44 feeder scan inputs missed the
3 ps margin at FF before repair (worst -12.1 ps), each on such a link. Keeping the flops of each gate
together along the chain (``flow/scan_stitch.tcl``) took the hold buffers at scan inputs from 506 to 3
at the top's global route, and from 59 to 2 in the tile (trials T3 and T4 below).

**Hold buffers barred (confirmed).** The dont_use list takes every ``*xp*`` cell, because cells below x1
drive crowd the pins on M1 and M2. The kit's hold buffers HB1xp67 to HB4xp67 fall under it, so hold repair
strung BUFx2 and BUFx4, about two to four a port input. An HB has one input and one output like a BUFx2,
and HB4xp67 gives 35 to 38 ps at FF (first row of its Liberty table) against 14 to 17 ps of a BUFx2, in the
area of a BUFx4. The flow now offers the four HB cells to hold repair alone (``repair_hold`` in
``flow/common.tcl``). Offered to every repair in trial T5, they were taken as port buffers too (an HB1xp67
of 50 ps at SS behind ``out_ready``), and setup at global route fell to -27.0 ps, so they were taken back
from the other repairs. Detailed route and sign-off DRC of both levels ran clean with them (section 5).

**The collector's data inputs (read, left as it is).** Read on the routed top of this run at FF: the top's
tree reaches u_tile3's clock pin at 77.8 ps, the tile's fast model gives 192.0 ps from its clock to
``bin_data[5]``, and the data reaches the collector's register at 274.5 ps. That register is clocked
behind two gates (the FIFO's write gate and the entry's gate) at 234.5 ps, so the path holds with +40.1 ps.
The tree thus allows for the tile's insertion delay, and the fast model carries fast delays (the views are
written one corner a session). Of release 1.0's 756 hold buffers at collector data inputs, 14 remained
after the padding was ended (trial T1); the routed top of this run has 197, on entries whose gate
branches are clocked later.

**The feeder near the west plain channel (confirmed).** ``scripts/measure/broadcast_reach.tcl`` follows
every tile broadcast register back to the registers that launch it. On the release layout it reads the
block specification's R17 figures: taps 188.2 um, phase 242.2, shift 184.1, stage flags and enables
268.8, from feeder registers at x = 56 to 122 um. The feeder's own registers and gates, and the tap
store's output word, are now fenced during global placement in the middle half of the spine's height in the
middle channel (``flow/komarno_rcp/regions.tcl``).

**Port inputs (read, stays).** The remaining hold buffers sit mostly on the data inputs of port
registers. The minimum input delay of 0 counts from the early arrival of the reference register at the
mean, while the port register is checked at its late arrival. In the placed tile after the tree, the port
registers' late arrival at FF came 24 to 29 ps after the reference's early one (128.3 ps), and the path
needs the 8 ps uncertainty and a hold time of about 4 ps on top, against an input buffer of about 12 ps.
Clocking the port registers earlier would take part of that away, but one level of the tile's tree moves
them by about 15 ps at FF and, by the ratio of the tile's latencies at SS and FF in release 1.0's sign-off
(240 and 134 ps), by about 27 ps at SS, against sign-off's port register limit of 47.2 ps either side of
the mean; the gain would be one HB1xp67 at most on most inputs. The budgets, uncertainty and derates stay
as they are. These
buffers are therefore the cost of the budgets, now paid in HB cells.

3 Trials
========

Each trial changed one thing on top of the one before and ran the clock tree and global route stages of
both levels, from the release 1.0 databases (T1 to T3, from detailed placement; T4 to T6, from the scan
swap, since the stitch and the fence act at and after global placement). The top read the release 1.0
tile's views. The trials ran from an uncommitted working copy and are not rebuilt by any target; the
changes that they kept are those of commits a6abddd and 3fd209a.

.. table:: Trials, hold buffers and placed cells after the clock tree and after global route

   =====  ============================================  =========  =========  ==============  ==============  ==========
   Trial  Change                                        Tile hold  Top hold   Tile placed     Top placed      Top setup
                                                        CTS / GRT  CTS / GRT  CTS / GRT       CTS / GRT       GRT, SS
   =====  ============================================  =========  =========  ==============  ==============  ==========
   1.0    release 1.0                                   453 / 642  2530/5461  15,021/15,210   29,539/34,583   +16.33
   T1     hold repair without padding                   388 / 395  2035/2247  14,956/14,957   29,044/31,343   +2.58
   T2     HB cells offered to all repairs               183 / 191  1213/1496  14,727/14,783   28,455/31,050   -2.37
   T3     no crosstalk cures                            183 / 191  1143/1348  14,727/14,783   24,738/24,911   +33.59
   T4     gate blocks in the scan stitch, feeder fence  134 / 135  465 / 525  14,698/14,699   22,077/22,178   +28.60
   T5     fence in the spine's middle half, tap word    \-         \- / 734   \-              \- / 22,379     -27.02
   T6     HB cells offered to hold repair alone         134 / 134  593 / 737  14,715/14,745   22,056/22,262   +20.84
   =====  ============================================  =========  =========  ==============  ==============  ==========

The hold buffers of each trial's global route stage by pin kind and group of the first cell fed are
listed below (a buffer that feeds several groups counts in each by an equal share, so the rows are
rounded).

.. table:: Top hold buffers after global route, by group of the first cell fed

   =====  =====  =====  =====  =================  ============  ===========  ===========  ========
   Trial  Scan   Data   Other  pt_in_data         in_data       Collector    Feeder scan  cfg port
          (SI)   (D)           (u_passthrough D)  (u_ingest D)  SI / D       (SI)         (D)
   =====  =====  =====  =====  =================  ============  ===========  ===========  ========
   1.0    2,701  2,409  351    904                578           2,087 / 751  404          52
   T1     554    1,558  135    886                584           394 / 14     123          56
   T2     546    869    81     458                298           383 / 48     133          41
   T3     506    817    25     389                332           335 / 21     136          29
   T4     3      507    16     402                21            1 / 49       1            35
   T5     20     691    24     428                152           7 / 23       11           44
   T6     21     699    17     386                146           11 / 134     6            33
   =====  =====  =====  =====  =================  ============  ===========  ===========  ========

In the tile the same stage had, for release 1.0, T1, T2 and T3, T4 and T6: at scan inputs 309, 62, 59, 2
and 2 (u_correlator 269, 48, 48, 0 and 0), and at data inputs 308, 308, 132, 132 and 132.

T4's first fence spanned the whole spine height, and the tap store's output word stood beside the north tap
SRAM, 200.3 um from tile 7's tap registers. T5 narrowed the fence to the middle half of the spine and put
the output word in it: taps 167.4 um, phase 184.9 um. T5's setup miss came from HB cells taken as port
buffers (section 2); T6 keeps them for hold repair alone and met setup again.

4 The run
=========

``make`` on commit 3daea65 (the flow of a6abddd and 3fd209a) rebuilt both levels to GDS with the pinned
thread counts (4 for the tile, 8 for the top). The top was synthesized again, since the tile's views are
its inputs: 16,650 cells against 16,633. ``make signoff`` then rebuilt every stage once more in the same
folder (the stage hashes hold the build folder's path, given once absolute and once through the ``build``
link), and the counts came out the same at every stage.

.. table:: Run R23, cells by stage

   ===========  ============  ======  ============  ===========  ======  =========  ==========  ========
   Level        Stage         Placed  Hold buffers  Hold at SI   Hold D  load_slew  max_length  rebuffer
   ===========  ============  ======  ============  ===========  ======  =========  ==========  ========
   rcp_tile     detail place  14,337  0             0            0       0          0           730
   rcp_tile     clock tree    14,715  134           2            132     0          0           787
   rcp_tile     global route  14,745  134           2            132     0          0           818
   rcp_tile     routed        14,745  134           2            132     0          0           818
   komarno_rcp  detail place  20,637  0             0            0       404        0           2,814
   komarno_rcp  clock tree    22,374  756           4            723     281        0           3,003
   komarno_rcp  global route  22,692  1,024         23           964     338        0           2,994
   komarno_rcp  routed        22,695  1,024         23           964     341        0           2,994
   ===========  ============  ======  ============  ===========  ======  =========  ==========  ========

The top's remaining hold buffers by group of the first cell fed: data inputs of u_passthrough 493
(``pt_in_data``), u_ingest 241 (``in_data``), u_collector 197, u_cfg_port 33; scan inputs 23 in all;
37 at other pins, among them port buffers (13). The tile's: edge_sample 64, edge_tap 32, pass_sin 13,
pass_cos 13, pass_shift 4, one each at five other port registers, and two scan inputs. Hold buffers by
cell: tile HB1xp67 to HB4xp67 only; top 1,019 HB cells and 5 BUFx2.

The flow's own figures after the routed repair round: tile setup +27.19 ps (SS), hold +8.68 ps (FF), no
repair round needed; top setup +28.06 ps, hold +3.92 ps, one round for 17 slew misses on extracted wires.
Global route overflowed nowhere at either level, and the detailed router ended with no violation.

Broadcast reach on the routed top (``make measure-reach``): taps 167.2 um, phase 184.7 um, shift 164.6
um, stage flags and enables 179.3 um, from feeder registers at x = 175.0 to 185.5 um.

5 Sign-off
==========

``make signoff`` on this build ran sign-off at both levels, then the own measurements and the floorplan
check, in 28 min 47 s (the layout stages included). Every check of both levels passed but ``record``,
which holds the main figures within 2% of ``runs/signoff.csv``: the tile's wire length (75,563 um against
72,778) and the top's cell area (4,277.8 against 5,468.8 um2), power (87.84 against 90.21 mW) and wire
length (424,840 against 405,848 um) had moved with the change, and the top's ``levels`` check failed with
the tile's report. ``signoff run --record`` then ran at both levels on the same build (8 min 57 s and
14 min 9 s), passed, and wrote the new figures to ``runs/signoff.csv``::

   SIGNOFF PASS rcp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS komarno_rcp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. table:: Sign-off figures, release 1.0 (run R20) and run R23

   =============================  ==================  ==================
   Figure                         Release 1.0         R23
   =============================  ==================  ==================
   Tile setup, SS / hold, FF      +23.07 / +8.35 ps   +33.14 / +8.48 ps
   Top setup, SS / hold, FF       +29.19 / +7.95 ps   +23.96 / +3.21 ps
   Tile cell area                 2,372.5 um2         2,339.6 um2
   Top cell area                  5,468.8 um2         4,277.8 um2
   Top power, sign-off's basis    90.21 mW            87.84 mW (estimate)
   Top port register skew, SS     15.3 ps             16.9 ps
   Clock slew at TT, tile / top   39.1 / 30.5 ps      38.0 / 33.8 ps
   IR drop, top VDD / VSS         1.26 / 1.15 %       1.24 / 1.19 %
   Mutants, tile control          19 of 20            19 of 20
   DRC, default draw              0 judged            0 judged
   =============================  ==================  ==================

The top keeps less hold slack than in release 1.0, since nothing is padded beyond its 3 ps margin now; its
worst hold path at FF keeps +3.21 ps at sign-off, and flat timing of the top with its routed tiles gives
+3.35 ps (FF) and +27.19 ps of setup (SS).

The own measurements passed: hold buffers and placed cells of both levels within the release 1.1 limits,
broadcast reach 184.7 um, full-load standard-cell power 86.87 mW against 88.69 mW in release 1.0 (-1.82 mW),
idle 2.14% and two channels 27.18% of it (28.06% of the total, estimate), port register skew within
16.0 ps at SS, scan shift through all 20 chains, utilization 57.13%, SLVT 13.67% (tile) and 6.84% (top), and
the four-state run. Both self-tests of the new measurements failed on their spoiled inputs, as they must:
the top's database counted against the tile's limits (1,024 hold buffers, 22,695 cells) and the
oscillator's registers moved to the west edge (302.9 um).
