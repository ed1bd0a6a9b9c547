===========
Release 2.6
===========

Release 2.6 is commit f2f238d, a new layout of the chip from release 2.5's RTL and synthesis, whose clock tree gives back the power that release 2.5's tree spent on bank gates and trunk drivers. The RTL, the constraints, the floorplan and the register map (``VERSION`` 0x0306) are unchanged; the synthesised netlist is release 2.5's, byte for byte. The lane is release 2.2's, byte for byte (DEF 43f32c67, GDS ff94e669), and the chip holds its mended copy (GDS 7022f1dc).

The bounds
==========

The README's table keeps release 2.2's targets: a clock network under 6.31 mW, a workload under 69.18 mW and at most 1,751 buffers, inverters and delay cells on clock nets. Release 2.3 drew 6.38 and 69.30 mW. Release 2.4's mends were allowed the 0.04 mW that their gates and leaves drew, so the bounds for releases 2.4 and 2.5 were 6.42 and 69.34 mW. Release 2.5's layout missed both, at 6.467 and 69.517 mW. Release 2.6 meets the bounds without raising them, and also meets release 2.2's targets.

The cause
=========

Release 2.5 held every bank gate to eight registers, so that the history writer's and the converter port's gates, which drove a level of leaf buffers behind the weak gate cell, came into the band. The cap applied to every unit. It gave 1,042 bank gates against release 2.4's 755, and each gate switches with its unit's clock. Sign-off's clock power by level (``make clock-power``) and the same script on the runs below showed two costs:

- the 287 more gates drew 0.21 mW (1,048 gates and unit gates, 0.912 mW);
- the tree builder, given 1,042 gate sinks, built a trunk of 32 cells drawing 0.839 mW. With 32 registers a gate (run ``chip_r26_a`` below), the trunk had 22 cells and drew 0.537 mW.

At the tree stage of run ``chip_r26_d`` (eight registers a gate, with the sizing of wider subtrees kept within 256 registers), the trunk already had 32 cells and the estimate read 6.58 mW. The sizing of late subtrees wider than the band was therefore not what raised the trunk. Limiting that sizing to 256 registers, or taking it out, changed the tree stage's spread by less than 0.01 ns on the 32-register placement (runs ``chip_r26_a`` to ``chip_r26_c``).

Release 2.5's record gives run ``chip_r25_b`` (eight registers a gate, no sizing of wider subtrees) as 1,042 gates and 6.209 mW. Its build folder is still on this machine. The placement and tree stage there hold 1,048 clock gates, but the final DEF that its sign-off read (sha256 d848d248) holds 776, the count of 32-register gates. The 6.209 mW figure may therefore belong to a layout of 32-register gates, and this release does not rely on it.

The mend
========

- ``bank_gates.tcl`` takes a register limit by unit (``bank_gate_unit_bits``). A bank gate keeps at most 16 registers, and at most 8 in the history writer and the converter port, whose gates of more registers lay late.
- ``clock_balance.tcl`` can move an early bank gate (``balance_early_moves``). A gate whose registers all lie below the band by more than ``balance_late`` moves to a later tree net of its domain within ``balance_reach``, before it takes a delay cell. It goes back where it then lies no nearer the band, passes the top, or makes its new net's other sinks pass the top.

With 32 registers a gate, the gates' loads within a unit differ so much that 94 early gates took a delay cell behind them. The clock nets then carried 1,768 buffers, inverters and delay cells, against the target of 1,751.

Runs
====

Every run starts from release 2.5's synthesis and lane views, and runs from placement at four threads. The clock power estimate (``make clock-power-estimate``) uses release 2.5's workload activity; on release 2.5's own databases it reads higher than sign-off. Buffers are the buffers, inverters and delay cells on clock nets, counted at the tree stage and after the routed balancing.

.. list-table::
   :header-rows: 1

   * - Run
     - Bank gates (cap)
     - Balancing
     - Tree stage: spread, buffers
     - Routed: spread, buffers
     - Estimate (mW)
     - Sign-off
   * - ``chip_r26_a``
     - 796 (32; 8 in the two units)
     - release 2.5's
     - 0.312 ns, 1,751
     - 0.208 ns, 1,768
     - 6.19 placement, 6.20 global route
     - clock network 5.957 mW, workload 68.992 mW, setup +0.211 ns, hold +0.058 ns; own skew 0.220 ns; buffer target missed
   * - ``chip_r26_b``
     - as a
     - no sizing of subtrees wider than the band
     - 0.305 ns, 1,752
     - 0.239 ns, 1,776
     - 6.20, 6.25
     - not run
   * - ``chip_r26_c``
     - as a
     - such sizing only within 256 registers
     - 0.312 ns, 1,751
     - stopped at global route
     - 6.20 placement
     - not run
   * - ``chip_r26_d``
     - 1,042 (8)
     - such sizing only within 256 registers
     - 0.273 ns, 1,672
     - stopped at global route
     - 6.58 placement (trunk 32 cells, 0.876 mW)
     - not run
   * - ``chip_r26_e``
     - 799 (16)
     - release 2.5's
     - 0.213 ns, 1,718
     - 0.271 ns after three rounds, 1,721
     - 6.61, 6.58
     - not run
   * - ``chip_r26_f``
     - as a
     - band 0.16 ns at the tree stage
     - 0.305 ns, 1,741
     - 0.225 ns, 1,776
     - not run
     - not run
   * - ``chip_r26_g``
     - as a
     - a size within 0.02 ns of the band taken before a delay cell
     - 0.312 ns, 1,749
     - 0.214 ns, 1,770
     - not run
     - not run
   * - ``chip_r26_h``
     - as a
     - ``sg13g2_buf_1`` among the gates' leaf sizes
     - 0.312 ns, 1,750
     - stopped after routing
     - not run
     - not run
   * - ``chip_r26_i``
     - as a
     - f, g and h together
     - 0.317 ns, 1,740
     - 0.293 ns after one round, stopped
     - not run
     - not run
   * - ``chip_r26_j``
     - as a
     - early gates moved
     - 0.312 ns, 1,744 (17 moves kept, 101 delay cells against 111)
     - 0.437 ns after one round, stopped
     - not run
     - not run
   * - ``chip_r26_k``
     - 819 (16; 8 in the two units)
     - early gates moved
     - 0.228 ns, 1,718
     - 0.207 ns after three rounds, 1,731
     - 6.27 global route
     - clock network 6.113 mW, workload 69.155 mW, setup +0.198 ns, hold +0.066 ns, every check of power, clocks, slack, electrical and routing passed; own skew 0.204 ns
   * - ``chip_r26_l``
     - 864 (12; 8 in the two units)
     - early gates moved
     - 0.241 ns, 1,796
     - 0.213 ns, 1,814
     - not run
     - not run
   * - ``chip_r26_m``
     - as a
     - early gates moved, with f, g and h
     - 0.317 ns, 1,732
     - 0.284 ns after two rounds, stopped
     - not run
     - not run

Runs that were stopped were stopped to free cores, once a run with the same placement had shown where they led or their routed balancing lay far from the stop at 0.22 ns. ``chip_r26_k`` is the committed flow. Its layout was rebuilt with ``make chip-final`` in the main checkout, and the DEFs of placement, the tree stage and the final stage equal the run's byte for byte.

Clock power split
=================

Sign-off's clock power by level (``make clock-power``), release 2.5.1 against ``chip_r26_k``:

.. code-block:: text

   level                                           2.5 cells     mW      2.6 cells     mW
   trunk: to the unit gates, over 256 registers           32   0.839             26   0.700
   branches ahead of every gate                          140   2.191            134   2.179
   unit and bank clock gates                            1048   0.912            825   0.773
   behind a unit gate, ahead of bank gates               389   2.376            377   2.296
   leaves behind bank gates                             1058   0.073           1135   0.088
   other clocks (converter, SPI)                          61   0.076             61   0.076
   clock network (sign-off clock group)                 2728   6.467           2558   6.113

Power by unit against release 2.3
=================================

``flow/unit_power.py`` (``make unit-power``) gives every instance of the netlist that sign-off read to a unit of the RTL. Registers, SRAMs and lanes go by their names. Every other cell goes to the nearest common unit of what its output reaches. The clock cells are split into bank gates with the cells behind them, and the rest of the tree. Release 2.3's split (``runs/unit_power_2.3.json``) was written from release 2.3 rebuilt at 71c809c (base DEF md5 6372580c, release 2.2's) and its sign-off power check, which read 69.299 mW and 6.381 mW, the figures of its record.

Release 2.5 added its logic to the detector: the fold's registers and the sweep's wait in ``u_detector``, and the whole lags in ``u_cross_code``'s lag memory. The measurement queue's copies are built only at eight and ten lanes. Against release 2.4, whose RTL lacks release 2.5's mend alone, those two units of ``chip_r26_k`` hold the figures below. Release 2.4's rows come from the same script run on its release run's sign-off output (``release_2.4`` at 7b98695), which is not committed.

.. code-block:: text

   unit                            release   registers    mW   other cells    mW   bank gates and leaves   mW
   u_core.u_detector               2.3            1660  1.757         7842  0.226                     406  0.237
                                   2.4            1660  1.761         7930  0.229                     434  0.259
                                   2.6            1744  1.823         8614  0.234                     484  0.284
   u_core.u_detector.u_cross_code  2.3             278  0.043          205  0.000                      91  0.052
                                   2.4             366  0.045          244  0.000                     132  0.079
                                   2.6             406  0.043          302  0.000                     136  0.077

Against release 2.4, release 2.5's logic draws 0.023 mW in bank gates and leaves, and 0.065 mW outside the clock network (0.060 in registers and 0.005 in other cells): 0.088 mW in all. Neither bound was raised by it, since the layout meets both without it. The whole table, with every unit against release 2.3, is ``runs/unit_power.txt`` from the release run.

Failed or unchecked
===================

- The power by unit is an attribution: a cell shared by two units goes to their common parent, and a unit's figure moves with the layout's buffering. For example, ``u_doppler_rot``'s other cells draw 3.958 mW against release 2.3's 4.002 mW, with no change to its RTL.
- The early-gate move was tried on two placements: it kept 17 moves on the 32-register placement, and it is part of the released run. Its effect alone was not measured on the 16-register placement.

Release run
===========

One ``make signoff RUN_NAME=release_2.6`` in a fresh clone at f2f238d with an empty build folder passed every step in 3,448 s. The chip's final DEF (md5 972defd8) and GDS (md5 5c63ef15) are ``chip_r26_k``'s, byte for byte; the lane's DEF 43f32c67 and GDS ff94e669 and the mended lane's GDS 7022f1dc are release 2.2's. The kit's DRC deck ran beside it.

.. code-block:: text

   lane-final             23 s
   chip-final            710 s
   lane-signoff           61 s     SIGNOFF PASS --release, 28 checks
   lane_mended-signoff    40 s     SIGNOFF PASS --release, 28 checks
   chip-signoff         2150 s     SIGNOFF PASS --release, 31 checks
   own-checks             30 s     flat timing, register skew 0.204 ns and its selftest (0.427 ns with the probe), common path, IR, utilization
   clock-gating           39 s     1,290 registers behind unit gates, 5,420 behind 819 bank gates (1,161 at synthesis); selftest
   fourstate               1 s
   model-units           302 s
   lockstep               65 s     20 of 20 cases and 3 of 3 testbench runs
   scan-shift              2 s
   bus-plan, pad-list, release-reports, clock-power   7 s
   unit-power              5 s     and its selftest
   handoff                13 s
   total                3448 s

Sign-off reads func setup +0.198 ns and hold +0.066 ns, shift setup +13.027 ns and hold +0.066 ns, power 69.155 mW with 6.113 mW in the clock network, coverage 95.3% of lines and 91.9% of branches, mutants 93.3% and 95% with the three survivors of release 2.5.1, and 44,868 cells at synthesis. The flat timing reads func setup +0.197 ns and hold +0.066 ns at the fast corner; the shift repair put 41 delay cells on 18 pad nets (release 2.5: 46); utilization is 52.7% placed and 54.5% routed; static IR drop on VDD is 0.836% at the chip and 0.993% with the lane added.

CI passed 10 of 10 in a fresh clone at 02538dc, the flow's commit and the last that changes a check, with an empty HOME, in 1,363 s by its parts.

Kit DRC by hand
===============

The kit's full deck ran by hand on release 2.6's GDS (the candidate's, md5 5c63ef15), its tables side by side (``make kit-deck``), beside the candidate's sign-off and the release run:

.. code-block:: text

   table    seconds  exit  markers  rules
   main        4229     0      780  Pad.fR 748 (M2 419, M3 61, M4 61, M5 61, TM1 61, TM2 85), metal1_pin_Offgrid 32
   density      553     0        0
   extra      10358     0      584  Pad.kR 576, Pad.d1R 8

The counts by rule and by cell equal those on release 2.5's GDS. All 748 ``Pad.fR`` markers lie in the top cell within 143 um of the die's edge, where each bond pad abuts its pad cell; the core starts 340 um in. ``Pad.d1R`` and ``Pad.kR`` lie in the bond pad cell and its drawing, and ``metal1_pin_Offgrid`` in the SRAMs' ``RM_IHPSG13_1P_BLDRV``. The deck found no fill or density marker, and none in the project's wiring. The recommended pad rules stay, since moving the bond pads changes the base layers. Nothing is waived.
