.. ---------------------------------------------------------------------------
.. r6_floorplan_check.rst: the floorplan check fails on a spoiled floorplan
.. ---------------------------------------------------------------------------

=================================
R6 Floorplan check self-test
=================================

``make check-floorplan-test`` copies the globally placed tile, moves ``bin_valid`` to the north edge and
turns one scan flip-flop back into a DFFHQNx1 (``scripts/spoil_floorplan.tcl``), then runs
``scripts/check_floorplan.tcl`` on the copy. The check failed on both faults, as it must::

   MISS  pin-sides        173 ports, 1 off plan {bin_valid on top M5, planned bottom M5}
   MISS  scan-swap        1747 scan flip-flops, 1 plain ones left, 0 with the scan enable elsewhere

On the unspoiled databases it passes at both levels. Its first run on the top also found a real miss of
the pin plan: ``test_mode`` had no edge and was placed on the west edge. The plan's south edge now holds it.
