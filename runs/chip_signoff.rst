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

Own fill
========

Run ``chip_own_fill`` rebuilt the chip of ``chip_lane_blocked`` (the 52% outline with the lane abstract that blocks Metal1 to Metal4) at commit ``c33692f``, with the fill of ``flow/fill.py`` in place of the kit's metal-only fill. The fill's log gave these densities of drawn and fill shapes together, over the die and over windows of 4 x 4 tiles of 200 um:

.. code-block:: text

   layer        die %  window min %  window max %
   Activ        39.13         33.26         44.48
   GatPoly      17.15         12.45         26.59
   Metal1       45.43         39.65         51.65
   Metal2       37.84         28.69         43.68
   Metal3       48.55         30.13         60.18
   Metal4       51.29         33.76         62.71
   Metal5       54.12         37.64         67.01
   TopMetal1    46.28         27.94         55.96
   TopMetal2    43.09         35.69         49.40

The whole run with ``--record`` passed every density rule and LVS with the fill (26 of 26 items), and failed three checks:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 82 s
     fail nets: 2 nets break an antenna rule: _000869_ on Metal4 at u_core.g_lane[3].u_lane/smp_in[20]
     (ratio 228.49, at most 200.00), _000877_ on Metal4 at u_core.g_lane[3].u_lane/smp_in[28] (ratio 245.14, ...)
   FAIL  slack        41 of 42 items passed, 108 s
     fail setup/func/slow_1p08V_125C: -0.092369 ns (at least 0), u_core.g_lane[5].u_lane/res_out[159] to
     u_core.u_detector.in_order[3]$_DFF_P_/D; 1 of 14692 endpoints miss
   FAIL  drc          3 of 6 items passed, 3127 s
     fail rule/M1.b: 43 of '5.16. M1.b: Min. Metal1 space or notch: 0.18μm.' at (646.49, 846.44) ...
     fail rule/M1.e: 20 of '5.16. M1.e Min. space of Metal1 lines ...' at (646.49, 846.44) ...
     fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (652.83, 846.51)
   SIGNOFF FAIL chip (not signed off): 27 passed; failed: antenna, drc, slack

Diagnosis and fixes, each tried on a rebuilt chip with ``signoff run --only slack,antenna,electrical`` (three minutes) before the next whole run:

* **Antenna.** The router's check judges the chip's wires into a lane by the ratio in the lane's abstract and found nothing to repair. Sign-off counts the chip's Metal3 and Metal4 into the pin against the pin's gate area alone. ``flow/lane_diodes.tcl`` now puts an ``sg13g2_antennanp`` beside each of the lane's 113 non-clock inputs, past the keep-out, before global routing: 678 diodes (run ``chip_lane_diodes``). Antenna then passed. Its first run stopped in sign-off's parasitics, because the diodes' names kept the backslashes of the lane instances' names and broke the SPEF; the names are now plain.
* **Setup.** The flow's own timing met the failing path by 0.27 ns. Read into the flow's timer, sign-off's parasitics gave sign-off's slack (-0.285 ns on the next layout), and the flow's extraction gave the lane output net 0.166 pF where sign-off's gave 0.183: the router's extraction reads about a tenth less capacitance. Setup repair at global route and in the ECO now aims 0.4 ns above zero, the ECO counts a round for any gain (the flow's own ``irq`` miss, which sign-off does not see, never closes), and design repair keeps a fifth of each slew and load limit in hand. With the margin at global route alone (``chip_lane_diodes``) the miss grew to -0.284 ns; with the ECO margin as well (``chip_eco_margin``) slack passed, and one buffer that setup repair had put 400 um from its driver left that driver at 356 fF against 300. Design repair now runs again after timing repair at global route (``chip_design_again``), and antenna, slack and electrical passed: setup +0.174 ns, hold +0.044 ns.
* **DRC.** The markers lie at the lanes' edges. Sign-off checks the chip's shapes around a lane against its abstract, which blocks Metal1 to Metal4 over the whole lane, and the fill stood over the lanes. The fill now reads each lane's obstructions and pins from its LEF and keeps 0.42 um from them (no fill shape within 0.42 um of them, against 109,706 shapes in ``chip_own_fill``). Windows over two or three lanes then fell to 16% of Metal4, so the lane's GDS takes its own fill on Metal1 to Metal4, 0.42 um inside its outline. The lane's whole run passed on that GDS (``lane_fill``, SIGNOFF PASS, 27 passed).

The chip was then built again from synthesis, against the routed lane's views (``chip_abstract_fill``). The first build of the session had synthesised the chip against the placed lane's views, because make ran both levels side by side; in sequence, ``make lane-final chip-final`` synthesises the chip after the routed views are written. Built twice from synthesis, that chip gave the same synthesis netlist and final DEF byte for byte. Its three-check run gave setup +0.419 ns and hold +0.037 ns, and the fill's log:

.. code-block:: text

   layer        die %  window min %  window max %
   Activ        39.14         33.41         44.63
   GatPoly      17.11         12.46         26.49
   Metal1       45.41         39.61         51.56
   Metal2       37.80         28.22         43.68
   Metal3       48.49         29.93         60.16
   Metal4       51.29         33.35         62.57
   Metal5       53.97         37.16         67.02
   TopMetal1    46.28         27.94         55.96
   TopMetal2    43.09         35.69         49.40

Lane edges and irq
==================

The whole run of ``chip_abstract_fill`` with ``--record`` passed 29 checks, density and LVS among them, with setup +0.419 ns and hold +0.037 ns, and failed drc alone:

.. code-block:: text

   FAIL  drc          3 of 7 items passed, 2858 s
     fail rule/M1.b: 56 of '5.16. M1.b: Min. Metal1 space or notch: 0.18μm.' at (693.09, 846.44) ...
     fail rule/M1.e: 28 of '5.16. M1.e Min. space of Metal1 lines ...' at (693.07, 846.44) ...
     fail rule/M2.b: 2 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (950.91, 846.51) ...
     fail rule/M4.b: 1 of '5.17. M4.b: Min. Metal4 space or notch: 0.21 μm.' at (699.34, 1497.09)
   SIGNOFF FAIL chip (not signed off): 29 passed; failed: drc

The markers lie along the lanes' lower and upper edges. In the checked GDS a chip Metal1 wire runs at y 846.22 to 846.38, 0.12 um below lane 0's Metal1 rail, which reaches from 846.50, 0.22 um past the lane's outline at 846.72. The lane's rails and the grid's via pads on its edge rows reach past the outline, and the abstract, which blocked Metal1 to Metal4 over the outline alone, left them out, so the router did not keep its spacing to them. The abstract now keeps those 202 parts as obstructions too. On the rebuilt chip (``chip_overhang``) no top-cell shape on Metal1 to Metal4 lay closer than the layer's spacing to a lane's shapes (a probe of the GDS, which found the wire above when one was added), and the lane's whole run passed again.

The whole run of ``chip_overhang`` then failed slack on ``irq``, and was stopped before its layout checks:

.. code-block:: text

   fail output_setup/func/slow_1p08V_125C: -0.033429 ns (at least 0), u_core.u_clk_rst.u_sync_core.sync_q2$_DFF_PN0_/Q
   to irq; 1 of 19 endpoints miss

The path runs from the reset synchroniser through the reset tree and an AND gate to the pad, whose delay into the board's 10 pF is 4.50 ns. The router reads that pad about 2 ns slower, because its extraction counts the bond pad's plate, so its repair set the end apart as out of reach. ``constraints/chip_flow_budgets.sdc``, which only the router's global-route and ECO sessions read, bounds the core's part of the path at the pad cell's input: one period less 4.50 ns and 0.3 ns in hand. On the rebuilt chip (``chip_irq_budget``) sign-off's slack, antenna and electrical checks passed, with setup +0.166 ns and hold +0.013 ns.

Own checks on ``chip_irq_budget``
=================================

Run with ``make own-checks`` on the routed chip and lane of ``chip_irq_budget`` and ``lane_fill``, with the parasitics, netlists and drop analysis of their whole sign-off runs (build/checks/*.rpt).

Flat timing (``make flat-timing``), the chip's netlist with each lane's routed netlist and SPEF in place of its view:

.. code-block:: text

   func slow_1p08V_125C   setup WNS    0.127 ns  failing endpoints 0 of 23560  (judged)
                          hold  WNS    0.252 ns  failing endpoints 0 of 23537  (judged)
   func fast_1p32V_m40C   hold  WNS    0.080 ns  failing endpoints 0 of 23537  (judged)
   shift slow_1p08V_125C  setup WNS   13.128 ns, hold WNS 0.252 ns
   shift fast_1p32V_m40C  hold  WNS    0.013 ns
   PASS func slow_1p08V_125C, func fast_1p32V_m40C, shift slow_1p08V_125C, shift fast_1p32V_m40C

   lane                          setup     into   out of      own     hold     into   out of      own
   u_core.g_lane[2].u_lane       2.535    0.735    0.367    2.536    0.408    0.713    0.826    0.199
   u_core.g_lane[5].u_lane       2.535    2.572    0.127    2.536    0.408    0.856    1.698    0.199

The worst flat setup path leaves lane 5's ``res_out`` for the detector (0.127 ns), 0.04 ns under sign-off's figure for the chip, which times the lanes by their views. The mean insertion delay from a lane's clock pin to its port registers is 0.685 to 0.694 ns at the slow corner and 0.293 to 0.297 ns at the fast one, against 0.676 and 0.288 ns in the lane's own sign-off; the port registers of one lane arrive within 0.127 ns of each other.

Static IR drop and DC current (``make ir-em``), from the drop analyses of both sign-off runs:

.. code-block:: text

   chip  VDD   1.200V  10.569mV  0.881%   1.6%
   chip  VSS   0.000V   9.308mV  0.776%   1.6%
   lane  VDD   1.200V   1.361mV  0.113%   0.4%
   lane  VSS   0.000V   0.515mV  0.043%   0.4%
   total VDD                     0.994%   2.0%  chip and lane added
   total VSS                     0.819%   2.0%  chip and lane added
   chip  VDD  Metal1     rails   0.404 mA/um against 1.00    40.4%   (worst kind of segment)
   chip  VDD  TopVia2    vias    1.479 mA/cut against 10.00  14.8%
   PASS static IR drop and DC current of the grid

Utilization (``make utilization``), as the plan defines it:

.. code-block:: text

   stage     chip cells  lane cells lanes      SRAMs          sum         core    util vs 52.0%
   placed       886,812      47,496     6    879,951    2,051,736    3,951,110   51.9%    -0.1
   final        921,762      52,293     6    879,951    2,115,471    3,951,110   53.5%    +1.5

The four-state reset check (``make fourstate``) and the scan shift through the eight chains of the placed chip (``make scan-shift``, 8 chains of 1,257, 6,541 shift cycles) passed on this session's build. ``doc/bus_plan.rst`` and ``doc/pads.rst`` are generated from this run, and ``make handoff`` wrote the hand-off views with sign-off's SPEF of each corner.
