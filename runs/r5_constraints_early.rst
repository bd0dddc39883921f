.. ---------------------------------------------------------------------------
.. r5_constraints_early.rst: early sign-off check of the constraints
.. ---------------------------------------------------------------------------

=====================================
R5 Early sign-off of the constraints
=====================================

``signoff run --early`` was run on the detailed-placement DEF of each level, in both modes.

With the committed sign-off configurations the ``sdc`` check fails on items that the configurations
do not yet give: a driver and a load for the ports, budgets for the shift mode, and budgets for
``rst_n`` and the scan ports in the functional mode. The lock, taps, ``constrained`` (no unconstrained
endpoint, one bound on each crossing) and ``exceptions`` (each with a comment, none blanket) passed.

With scratch configurations that add those entries (``driver = "BUFx4_ASAP7_75t_R"``, ``load_ff`` of
2 fF for the tile and 4 fF for the top, 2.5 ns for every port in shift, and half the period for
``rst_n`` and the scan ports in the functional mode) both levels ended in SIGNOFF PARTIAL with every
early check passed.

.. table:: Early checks with the added port entries

   ===========  ====  ===========  ==========  ===  ===============
   Level        Lock  Constrained  Exceptions  SDC  Timed endpoints
   ===========  ====  ===========  ==========  ===  ===============
   rcp_tile     pass  19 of 19     3 of 3      20   7,084
   komarno_rcp  pass  19 of 19     3 of 3      23   29,290
   ===========  ====  ===========  ==========  ===  ===============

The top's crossings between ``clk_core`` and ``clk_cfg`` and its two resets are bounded at 0.943 ns,
which covers 328 endpoints.
