.. ---------------------------------------------------------------------------
.. r2_tile_placement.rst: tile through detailed placement at full size
.. ---------------------------------------------------------------------------

=======================================
R2 Tile placement at 70.09 x 46.98 um
=======================================

``make dpl-rcp_tile`` ran the LAGS = 4 tile through floorplan, power grid, pins on the south edge, scan
swap, timing-driven global placement, repair and detailed placement with 4 threads, in under 20 s.

.. table:: Tile after each placement stage

   ==================  ========  =======  =======  ======  ======  =========  ====
   Stage               WNS ps    TNS ps   Hold ps  Cells   Taps    Util.      SLVT
   ==================  ========  =======  =======  ======  ======  =========  ====
   global placement    +2.15     0.00     \-       10,648  524     51.1%      10.6%
   detailed placement  +1.55     0.00     -7.04    10,648  524     51.1%      10.6%
   ==================  ========  =======  =======  ======  ======  =========  ====

All 1,748 flip-flops were swapped to SDFH, none is left plain, and every scan enable is on ``scan_en``.
The floorplan check projects 59.3% at routing, inside its window of 54 to 60%.

The worst setup paths all end in the correlator's products, for example::

   Startpoint: u_correlator.taps[25]$_DFF_P_
   Endpoint: u_correlator.product_real[0][3][14]$_DFF_P_
              1.55   slack (MET)

They have almost no margin for the clock tree's skew, which is not yet built, so the 8x8 products in
``rtl/rcp_correlator.sv`` are the tile's first candidate for a change. The accumulator loop does not
appear among the 20 worst paths. Hold is shown before the tree and before any hold repair.
