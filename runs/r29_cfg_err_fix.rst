.. ---------------------------------------------------------------------------
.. r29_cfg_err_fix.rst: STATUS.CFG_ERR as a metal-only fix of the routed top
.. ---------------------------------------------------------------------------

=================================================
R29 STATUS.CFG_ERR as a metal-only fix of the top
=================================================

Release 1.3 adds STATUS bit 5, CFG_ERR (interface specification, section 4.2), to release 1.2's routed top
in metal alone. This run made the fix on the development build of release 1.2 (run R27, whose final top DEF
has release 1.2's digest) and took it through sign-off in its own configuration, ``komarno_rcp_eco``. The
plan is in the block specification, section 12, and its review in the design review, F1 to F6. rtl/ and
tb/ are unchanged: the RTL change (eco/rtl.patch) and the testbench change (eco/tb.patch) are applied by
make to copies in the fix's build folder. Every top figure that touches an SRAM rests on the SRAMs'
typical-only views and is an estimate.

1 Edit
======

``make fix`` checks the SHA-256 of release 1.2's final top DEF against eco/start.sha256 and stops where
they differ (``make fix-start-test`` moves one cell of a copy by one database unit, and the check stops
there). ``scripts/eco/find_nets.py`` then reads that DEF and the cell library's functions, simulates the
nets near the register block over 4,096 values of the registers that they depend on, and binds each
needed function to the net that carries it, the driver nearest the island winning where several do. It
found the nets of the plan's table (block specification, section 12.1), the island spare_x06y05 (7.6 um
from the mean place of the tapped drivers), the settings gate's leaf clknet_leaf_1__08580_ (12 sinks, 3.9
um from the island on average) and the scan link tap_addr[1] to tap_addr[2]. On a copy of the start whose
command_write register drives nothing it stops with ``find_nets: no net carries write_strobe``.

``flow/metal_fix.tcl`` reads release 1.2's final top, and ``flow/komarno_rcp/cfg_err.tcl`` joins the pins
of nine spares to new and tapped nets with odb calls, lifting their dont-touch marks for the edit only.
No cell is added, removed, moved or resized. 23 nets changed pins: the nine new nets, the scan link, the
read multiplexer's old bit and the island's two tie nets lost their wires and were routed again, and ten
nets that only gained pins kept their wires and got a branch. The incremental route ended with no
violation, and the check after fill found none. The stage took 1 min 35 s at 8 threads.

Two earlier trials of the edit were routed before the fix's configuration was fixed. With every changed
net's wire removed, 24 nets were rerouted, and wires reached M6 and M7. With the changed nets' global route
held to M2 to M5 as well, 36 nets were rerouted and M6 and M7 still changed, because the detailed router
does not keep to the guides' layers there. The fix therefore keeps the wires of nets that only gain pins
and routes on the flow's layers.

2 Frozen check
==============

Sign-off's frozen check compared the fixed top with release 1.2's final DEF. Every kept item passed, and
the figures are within the goals.

.. table:: Frozen figures of komarno_rcp_eco, run R29

   ===============  ======  =====================================================
   Figure           Value   Goal
   ===============  ======  =====================================================
   cells_moved      0       0
   cells_resized    0       0
   cells_added      0       0
   cells_removed    0       0
   nets_rerouted    23      46 or less (twice the 23 nets whose pins changed)
   ===============  ======  =====================================================

The check's lines, from the whole run of ``signoff run signoff/komarno_rcp_eco.toml --record`` on the
development build (38 min 13 s, ``SIGNOFF PASS``)::

    PASS  frozen       15 of 15 items passed, 159 s
            note: clock_tree: frozen.except allows 1 changes
      ports pins pin_order outline placement base_layers clock_tree    0 changes each
      layer/V0 V7 M8 V8 M9 V9 Pad                                      0 changes each
      listed: 0 frozen.except names that match no change

The one clock-tree change that the configuration allows is spare_x06y05_dff1's clock pin, which left the
island's tie-low net for clknet_leaf_1__08580_. The changed layers are M1 to M7 and V1 to V6, which the
configuration does not hold.

3 Timing and own checks
=======================

Sign-off's worst slacks of the fixed top are those of release 1.2: +8.81 ps of setup at SS (out_ready to
the collector's main clock gate, as before) and +3.38 ps of hold at FF. ``make fix-paths`` times the paths
through the fix's nine new nets and at its two rewired scan inputs with the fixed top's SPEF.

.. table:: Paths of the fix, ps (make fix-paths)

   ======  ======  ======  =====  =======================  ========================
   Mode    Corner  Setup   Hold   Hold at the spare's SI   Hold at tap_addr[2]'s SI
   ======  ======  ======  =====  =======================  ========================
   func    SS      172.2   75.9   80.5                     75.9
   func    FF      528.9   28.6   31.0                     28.6
   shift   SS      4107.5  75.9   80.5                     75.9
   shift   FF      4464.2  28.6   31.0                     28.6
   ======  ======  ======  =====  =======================  ========================

No path needed a hold repair, so the island's inverters are unused. The project's measurements on the
fixed top with the patched testbench (``make measure-fix``) passed. The figures that release 1.3 reads
again are below, against release 1.2 (run R28).

.. table:: Release 1.2 against the fixed top

   ==================================  ==================  ==================
   Figure                              Release 1.2 (R28)   Fixed top (R29)
   ==================================  ==================  ==================
   Top setup SS / hold FF, sign-off    +8.81 / +3.38 ps    +8.81 / +3.38 ps
   Flat setup SS / hold FF             +13.87 / +2.78 ps   +13.87 / +2.78 ps
   Hold buffers, top / tile            1,047 / 133         1,047 / 133
   Placed cells, top / tile (own)      22,751 / 14,698     22,751 / 14,698
   Broadcast reach (phase)             183.7 um            183.7 um
   Top spares, unused                  896 cells, 112 FF   887 cells, 111 FF
   Top spare share / reach             2.52% / 27.11 um    2.49% / 27.11 um
   Gated flip-flops                    99.75%              99.75% (26,615 of 26,682)
   SLVT share, top / tile              3.3% / 15.9%        3.3% / 15.9%
   Full-load cell power, TT            86.34 mW            86.34 mW
   Idle / two channels, cells          2.14% / 27.15%      2.14% / 27.15%
   Port register skew, clk_core SS     13.8 ps             13.8 ps
   Chain 17                            2,551, inverted     2,552, true
   ==================================  ==================  ==================

Scan shift returned every chain's pattern on the fixed netlist, chain 17 with its new length, and its
report gives each chain's clock (chain 17 clk_core).

4 Function
==========

The patched testbench passed every run on the patched RTL copy (bench), with line coverage 100% and branch
coverage 99.7%, and on the synthesized and fixed netlists from four starts each (gatesim). Sign-off's
equivalence check proved the fixed netlist equal to the synthesis of the patched RTL, and its RTL check the
fixed netlist equal to the patched RTL, with spare_x06y05_dff1 paired to u_registers.cfg_err under its own
name, so no spare was renamed. Sign-off's mutants caught 30 of 30 (all) and 20 of 20 (control) on the patched
RTL with one equivalent mutant in each set, none of them in the flag's logic.

5 DRC windows
=============

Sign-off's default draw of the fixed top (108 of its 540 windows) and two further draws (``--seed 2`` and
``--seed 5``) passed with no judged marker. ``scripts/eco/changed_windows.py`` compares the wiring of every
net in the start and fixed DEFs and lists the windows that hold a changed wire or via; ``make fix-drc-map``
places the drawn windows of the three draws on the die's grid and finds each of them drawn::

    23 nets with changed wiring, 4 windows of 36 x 15
    column  row     x0_um     y0_um  draws on the final layout    nets
        17    9   169.830    86.184  default seed2 seed5          _10822_ _10836_ net2547
        17   10   169.830    95.760  seed2 seed5                  _00066_ _00162_ _10111_ _10646_ _10654_ _10656_ and 17 more
        17   11   169.830   105.336  default seed5                _10684_ cfg_err_read_5
        17   12   169.830   114.912  seed2                        _10684_ cfg_err_read_5
    4 of 4 changed windows drawn

With every window of the table marked undrawn the check reports ``0 of 4 changed windows drawn`` and fails
(``make fix-selftest``). The other windows of the fixed top hold release 1.2's layout, whose draws are those
of run R26.

6 What failed or was not checked
================================

- The plan expected M6 and above to stay unchanged. The router put two branches on M6 and M7 (wdata_5_n's
  from the write-data register down to the island, and read_5's up to held_rdata[5]), so M1 to M7 and V1
  to V6 change. V0, V7, M8, V8, M9, V9 and Pad are unchanged.
- The testbench sees only that the flag reads 1 at the first access after the ignored write's
  acknowledge; a set a few cycles late would pass it (verification document, section 11).
- No sign-off mutant landed in the flag's logic; the testbench's own mutants of the patched RTL were made
  in a scratch copy and are listed in the verification document, section 11.
