=============
Chip sign-off
=============

The chip's first whole runs of ``signoff/chip.toml``, at every check, in both modes and at the three corners. Each run read the routed chip and its GDS with seal ring and fill, and the lane's last whole run for its views and report.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - IR drop
     - DRC markers
     - Failed or open
   * - ``chip_first_whole``
     - frozen RTL on the first outline (2,645 um die), shift inputs held 5 ns
     - FAIL, 23 passed
     - +0.175
     - +0.044
     - 0.80%
     - 50
     - equiv, rtl (configuration), crossings (one entry), sdc, drc, record; mutants, levels open
   * - ``chip_util52``
     - frozen RTL on the 52% outline (2,668 um die)
     - FAIL, 27 passed
     - +0.089
     - +0.048
     - 0.83%
     - 56
     - drc, record; mutants, levels open

Setup is the slow corner's and hold the worst of all corners, both modes included.

First whole run
===============

The configuration held the lanes' ``scan_in`` under ``[[inserted]] ports``, which names ports only, so equiv and rtl stopped before they ran:

.. code-block:: text

   error run: [[inserted]] ports: u_core.g_lane*.u_lane/scan_in matches no port of the final netlist

A lane ignores ``scan_in`` while ``scan_en`` is 0, so the pins are now held at 0 with ``scan_en`` and ``test_mode`` in the comparison. A run of equiv and crossings alone then passed (6 of 6 and 12 of 12). The crossing check had found one crossing that was not listed, the core reset into the SPI slave's first-edge flag (``clock_seen_q``), which is now listed with its reason. The sdc check held the shift mode's 5 ns minimum input delay against the scan ports' budget of 16 ns in and 0 ns of hold:

.. code-block:: text

   fail input_delay/shift: cnv_chan[0], cnv_chan[1], cnv_clk and 18 more: [5, 16] ns against the pin
   edge at slow_1p08V_125C (min at most 0, max at least 16)

The minimum went back to 0 ns, and the shift ECO mends the hold at the converter pads instead (155 endpoints on the 52% outline, 194 on the last build, all met after the ECO in the router's timing). ``rst_n`` stays held at 1 in shift mode, because the tester keeps it high while the chains shift, so the removal checks from the pad are not timed there.

Slack, electrical, clocks, constrained, exceptions, corners, parasitics, placement, grid, antenna, routing, power, ir, gatesim, coverage and lvs passed. The chip's LVS passed on its first run (26 of 26 items), with the lanes taken as clean from their own run.

52% outline
===========

On the outline of the frozen RTL every check of timing, equivalence, crossings and layout passed but drc:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  crossings    12 of 12 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          26 of 26 items passed
   FAIL  drc          3 of 11 items passed, 3307 s

The drc items were the density rules and four Metal4 notches:

.. code-block:: text

   fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
   fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'
   fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
   fail rule/M2Fil.h: 14 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio ...
   fail rule/M4.b: 4 of '5.17. M4.b: Min. Metal4 space or notch: 0.21 um.' at (686.08, 1129.61) ...

Sign-off checks the chip around each lane against the lane's abstract, whose shapes it reads as metal. The four notches lie where a chip wire meets a lane pin on the detector channel's side, beside an obstruction of the lane's own wire that had been cut back from the pin by the spacing. The same abstract left slivers of Metal2 to Metal4 under the minimum width and area inside the lanes (257 ``M2.d`` markers in the extra rules), which sign-off does not count inside a black box. The abstract now blocks Metal1 to Metal4 over the whole lane, cut back from every pin by the layer's spacing, which leaves fingers of at least 0.82 um between pins. The chip then routes over the lanes on Metal5 only: global routing left 2,003 tracks over the held-back capacity, against 345 before, with 23 edges short of tracks, and detailed routing still closed with no marker.

The density items are the fill's, which leaves out Activ and GatPoly, and which falls under 25% of Metal2 to Metal5 in some 800 um windows (see the fill record). The levels check stays open while the lane's own run is open (its control mutants), and the record check needs a run with ``--record``.

Not run
=======

The flow's own timing still reads ``irq`` 1.6 ns short of its one-period bound, because its extraction counts the bond pads' plates as wire (see the chip routing record); sign-off meets it. The antenna rules at the lanes' inputs are left to the kit's deck as sign-off runs it; the stricter copy of the deck was not run.
