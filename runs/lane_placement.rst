===============
Lane placement
===============

The lane was first floorplanned at the specification's size, 264.48 x 264.60 um (551 sites by 70 rows). Synthesis gave 37,678 um2; with the scan swap and one tie cell for each of the 352 registers without a reset, placement ended at 48,874 um2, 70% of the core, before any clock tree. The lane routes on three layers only (Metal2 to Metal4), and the TopMetal1 supply straps drop a via stack to the rails every 26.4 um, so the die was grown to 283.68 x 283.50 um (591 sites by 75 rows).

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - Cells (um2)
     - Utilization
     - WNS (ns)
     - Hold (ns)
   * - ``lane_260``
     - 264.48 x 264.60
     - 48,874
     - 0.70
     - +1.567
     - +0.027
   * - ``lane_284``
     - 283.68 x 283.50
     - 47,496
     - 0.59
     - +2.335
     - +0.030

Timing is with ideal clocks at the slow corner, and the worst path runs from the template stage through the 20-bit add to ``res_out``, about 20 logic levels. In shift mode the lane has +21.7 ns of setup and +0.030 ns of hold.

The pdn stage first left Metal1 pins at the rail ends on the die edge beside the TopMetal1 pins, which the floorplan check reported (``supply pin VSS in Metal1, settings TopMetal1``, 142 times); the stage now removes them.

The floorplan check was run on the lane's power-grid database, which has scan flops but no chains yet, and failed as it should:

.. code-block:: text

   FAIL: scan flop tpl_stage2\[5\]$_DFF_PN0_ has no scan input
   scan chains: 1, lengths 0
   FAIL: chains reach 0 of 537 scan flops
   Error: check_floorplan.tcl, 314 681 floorplan and scan checks failed

Early sign-off (``signoff run signoff/lane.toml --early build/lane/3_place.def``) passes lock, constrained and exceptions, and fails sdc until ``signoff/lane.toml`` gives the lane's port budgets (``flow/README.rst``, Constraints); with them in a scratch copy it passed all four. Routing, the clock tree and the lane's IR drop were not run.
