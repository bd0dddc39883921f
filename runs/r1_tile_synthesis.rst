.. ---------------------------------------------------------------------------
.. r1_tile_synthesis.rst: first synthesis of the tile at three LAGS values
.. ---------------------------------------------------------------------------

==============================
R1 First synthesis of the tile
==============================

The tile RTL was synthesized at the slow corner against ``rcp_tile.func.sdc`` with registers kept one to
one, true polarity and the three Vt flavours, once for each LAGS value below. The command was
``make synth-rcp_tile LAGS=N`` (the runs at 2 and 6 wrote to a scratch folder). The counts are the
netlist's, before the scan swap, taps and repair.

.. table:: Tile synthesis by LAGS

   ====  ======  =========  ========  =======  =====  =====  =====  ==============
   LAGS  Cells   Registers  Area um2  Gates    SLVT   LVT    RVT    Estimated WNS
   ====  ======  =========  ========  =======  =====  =====  =====  ==============
   2     6,900   1,210      1,024     13       11.1%  21.0%  67.9%  met, 0 ps
   4     10,118  1,748      1,517     13       15.1%  20.4%  64.5%  met, 2 ps
   6     13,718  2,414      2,083     13       15.7%  18.3%  66.0%  met, 4 ps
   ====  ======  =========  ========  =======  =====  =====  =====  ==============

The gates column counts clock gates. The estimated WNS is the synthesis tool's estimate of the layout.

The tile comes out at 10,118 cells at the planned LAGS = 4, about 44% of the 23,000 that the
statement of work estimates, and even LAGS = 6 gives only 13,718. Only LAGS = 4 meets the throughput goal
(L/LAGS passes of 3L/4 cycles give 3,072 cycles at L = 128), and no logic may be added to reach a size, so
the flow goes on at LAGS = 4 and the gap is reported rather than closed.

The outline follows from the LAGS = 4 netlist. Its 1,748 flip-flops add 0.073 um2 each in the scan swap,
giving 1,645 um2; with 16% for the clock tree, hold buffers and repair that is 1,908 um2, and at 58% the
core needs 3,290 um2. With the spine of 37.8 um and the channels of the plan, a tile of 70.09 x 46.98 um
(1,298 sites by 174 rows) gives the top an outline of 328.97 x 131.76 um, 2.50:1.

The latest paths of the estimate run from ``u_correlator.taps`` into ``u_correlator.product_real``
(``rtl/rcp_correlator.sv``) and from ``u_scaler.out_real`` into ``u_rotator.real_low_sine``
(``rtl/rcp_bin_scaler.sv``, ``rtl/rcp_rotator.sv``).
