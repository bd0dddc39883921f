.. ---------------------------------------------------------------------------
.. r3_top_placement.rst: top placement with the pass-through stage regions
.. ---------------------------------------------------------------------------

==========================================
R3 Top placement and the pass-through bus
==========================================

The top (13,979 cells from synthesis, 6,992 registers) was placed with 8 threads around the eight tiles
(placed tile's model), eight ingest SRAMs and two tap SRAMs in the plan's positions.

Without a constraint the placer put the two pass-through stages where the wires pull them: the first
stage from 0 to 80 um and the second spread from 45 to 244 um of a 329 um die, with its median at 83 um.
The paths from the second stage to ``pt_out_*`` on the east edge then crossed most of the die, and global
placement ended at -22.37 ps (TNS -33.22 ps). An earlier netlist of the top (12,221 cells) showed the
same spread at -151.55 ps. The fix follows the plan: ``flow/komarno_rcp/regions.tcl`` finds the
flip-flops next to ``pt_in_*`` and ``pt_out_*`` by their connections and holds the first stage in the
west end and the second in the east end, beside the north tile row, and the pin plan puts ``pt_in_*``
and ``pt_out_*`` on the west and east edges beside that row.

.. table:: Top before and after the stage regions

   ===================  =================  ==================  ========  =======
   Run                  First stage x um   Second stage x um   WNS ps    TNS ps
   ===================  =================  ==================  ========  =======
   no regions, gpl      0 to 80            45 to 244           -22.37    -33.22
   regions, gpl         0 to 6             321 to 328          +39.90    0.00
   regions, dpl         0 to 6             321 to 328          +54.20    0.00
   ===================  =================  ==================  ========  =======

The bus between the stages now crosses the die in one cycle through BUFx2 repeaters that repair placed
along the way, with about 80 ps to spare. The repeaters are not yet in the plain channels and the bus is
not yet routed on M6, which the routing stage must do. The worst paths after detailed placement start in
``u_collector.current_channel`` and the FIFO read pointers and end in ``u_collector.skid_valid`` and
``u_collector.out_data`` (``rtl/rcp_collector.sv``, +54 ps), which synthesis had estimated at up to 17
logic levels.

The floorplan check passes: 18 macros in their planned orientations, tiles facing the spine, plain
channels of 8.10 um, 2,968 rows all with a tap, 835 ports on their planned edges, no cell in a macro
halo, supply wires no higher than M9, and 6,988 scan flip-flops. SLVT is 1.1% of the top's 20,957
placed cells.
