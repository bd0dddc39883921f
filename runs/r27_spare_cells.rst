.. ---------------------------------------------------------------------------
.. r27_spare_cells.rst: spare cell islands in the base layers
.. ---------------------------------------------------------------------------

==========================================
R27 Spare cell islands in the base layers
==========================================

Release 1.1 has no spare cells, so a functional fix after release would need a new placement of a whole
level. This run puts islands of spare cells into the base layers of the tile and the top and takes both
levels through sign-off. The grids were tried, and the tile and a first top signed off, with the router's
own extraction; the flow's extraction of run R25 then came in, the tile's layout stayed the same, and the
top was placed again from its new timing views. That second top, whose figures are given here, is the
layout of release 1.2 (run R28). The RTL (commit 5270422), the testbench,
the constraints, the port budgets, the uncertainty, the derates and the hold margins are those of release
1.1. The design of the islands is in the block specification, section 6.7. Every top figure that touches
an SRAM rests on the SRAMs' typical-only views and is an estimate.

1 Islands
=========

``flow/spares.tcl`` runs in the global placement stage, after the level's regions are made and before
any logic cell is placed. It cuts the core into a grid and puts one island of 16 cells into each grid cell
whose free row space has room for it, as near the cell's centre as it can stand. The first grid of the top,
11 columns by 6 rows, left the spine's cells up to 31.10 um from a spare flip-flop, against the limit of
30 um: the spine has one grid row 12 um above and one 12 um below its middle, and where a grid point falls
on an ingest SRAM its island moves beside it, 40 um from the next one. A grid of 13 by 6 still read 30.19 um
after legal placement, at the spine's east end. The grid of 13 by 8 puts the spine's two grid rows 9 um
from its middle and was kept. The tile's grid of 7 by 4 met its limit of 15 um at the first try.

The spares were measured on the routed databases by ``scripts/measure/spares.tcl`` (``make
measure-spares``), whose figures are listed below.

.. table:: Spare islands of run R27, routed

   ============================  ==============  ==============
   Figure                        rcp_tile        komarno_rcp
   ============================  ==============  ==============
   Grid                          7 x 4           13 x 8
   Islands                       28              56
   Spare cells                   448             896
   Spare flip-flops              56              112
   Spare area                    55.11 um2       110.22 um2
   Standard-cell area            2,392.0 um2     4,371.4 um2
   Share (band 1% to 3%)         2.30%           2.52%
   Largest distance (limit)      12.15 um (15)   27.11 um (30)
   Farthest cell                 \-              358.64, 71.69 um
   Spares moved or resized       0               0
   Inputs off their tie cells    0               0
   ============================  ==============  ==============

Each island holds two SDFHx1, two INVx1, one INVx2, two NAND2x1, two NOR2x1, one AOI21x1, one OAI21x1,
one XOR2x2, two AO22x1, one TIEHIx1 and one TIELOx1, all RVT. The top's farthest cell stands at the spine's
east end beside the last ingest SRAM. On a copy of the routed tile with the island at the core's south-west
corner removed, the script reported a miss, as it must (``make selftest-spares``)::

    MISS rcp_tile_spare_reach         20.14 um from the farthest cell of 14698 to a spare flip-flop, limit 15.0 um
    MISS rcp_tile_spare_places        16 of 448 spares moved, resized, turned, added or removed since placement

The spares are locked and marked dont-touch, the flip-flops once the clock tree is built. The same tile
with the flip-flops marked before the tree built the same tree, 150 buffers and the same slack at both
corners, so the tree builder was not stopped by them here; the mark still follows the tree. The detailed
placer's padding check failed twice on the first islands, once with the cells abutted and once one site
apart, until the cells stood two sites apart, the padding of both neighbours.

2 What the sign-off command said of them
========================================

Nothing of the spares failed, on the first top (every check that had run when that run was stopped for
the new extraction) or on the second (all checks). The structure check passed with the tie cells and the open outputs, the
equivalence and RTL checks passed with the spare flip-flops beside the design's registers, the clocks and
constrained checks passed with their clock pins tied low, and LVS traced every spare pin to its net. The
record check of the tile failed once, on the cell area (2,392 against the recorded 2,339.6 um2), which the
spares moved, and the tile's run with ``--record`` then passed.

The project's own checks needed four changes. The scan chains, the gated-flop share and the SLVT share
count the logic's flip-flops and cells and now leave the spares out, and the placed cells of each level's
own logic are counted without them. The measurements' check of parasitic coverage counted every
unannotated driver against a bound of one in a hundred cells, and the spares' open outputs have no wire to
extract (806 at the top alone, 3,982 flat), so it now counts the drivers whose net has loads, of which
there are none. The floorplan check failed the tile's projected utilization at 61.3% after legal placement
and at 61.0% after global placement: it added the whole growth allowance of 8%, which was sized from the
scan-mapped netlist in run R7, to a placed area that already holds the scan flip-flops, the port buffers
and the electrical repair. From global placement to routing the tile's cell area grew by 3.0% in run R23
and 2.9% in this run, and from legal placement by 2.4% and 2.2% (top 10.3%, 9.7%, 7.4% and 6.9%), so the
check now projects a placed level by 4% (tile) and 12% (top) and adds the spares, which take no repair,
after it. The tile then projects 58.8% (global placement) and 59.1% (legal placement), and routes at
58.41%, all in the window of 54% to 60%.

3 Figures
=========

The figures below are sign-off's and the own measurements' on the layouts of this run, against release
1.1 (run R24).

.. table:: Release 1.1 against run R27

   =================================  =====================  =====================
   Figure                             Release 1.1 (R24)      R27
   =================================  =====================  =====================
   Tile setup at SS, hold at FF       +33.14 / +8.48 ps      +34.58 / +7.42 ps
   Top setup at SS, hold at FF        +23.96 / +3.21 ps      +8.81 / +3.38 ps
   Tile placed cells (own logic)      14,745                 14,698
   Top placed cells (own logic)       22,695                 22,751
   Tile hold buffers                  134                    133
   Top hold buffers                   1,024                  1,047
   Tile utilization, routed           57.13%                 58.41% (spares in)
   Broadcast reach                    184.7 um               183.7 um
   =================================  =====================  =====================

The top's worst setup path runs from the input port ``out_ready`` to the collector's main clock gate, as
in release 1.1. The top was placed again because the tile's timing views, written from the new
extraction, changed, so the top's cells stand differently from run R24 as well as around the islands.

4 Not checked
=============

The DRC windows of this layout are drawn in run R26. Power was measured in the release run.
