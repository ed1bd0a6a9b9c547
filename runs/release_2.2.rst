===========
Release 2.2
===========

Release 2.2 is commit 3756253: release 2.1's design and RTL (RTL freeze b2f4764), outline, pads, macros, lanes, floorplan, grid, spares, scan plan, bank gates by enable group and shift-hold delay at the pads, with a new clock tree for ``clk_core``: sized by level, and balanced again on the routed extraction by a scripted ECO stage. One ``make signoff RUN_NAME=release_2.2`` from a fresh clone with an empty build folder (started 00:46:00, 2,621 s) rebuilt both levels to GDS and gave SIGNOFF PASS with ``--release`` for the lane and the chip. The own checks (flat timing, the register clock skew and its selftest, the common clock path, IR and current, utilization), the gate count with its selftest, the four-state check, the lock-step run, the scan shift of the routed netlists, the bus plan, the pad list, the report excerpts, the clock power split with its selftest and the hand-off views followed and passed. CI passed 10 of 10 at the same commit, in a fresh clone with an empty HOME (905 s by its parts). The lane is release 2.1's, byte for byte (final DEF md5 43f32c67); the chip's final DEF is 6372580c and its GDS 0706dd73.

The clock network draws 6.38 mW against release 2.1's 9.40 mW, and the workload 69.29 mW against 72.27 mW, with every register of ``clk_core`` at both levels within 0.218 ns. Both power targets (clock network under 6.31 mW, workload under 69.18 mW) are missed, by 0.07 and 0.11 mW; the skew bound holds, and the power is the lowest of the attempts that kept it (Tree attempts).

.. code-block:: text

   lane-final            19 s
   chip-final           703 s
   lane-signoff          42 s
   chip-signoff        1715 s
   own-checks            22 s
   clock-gating          29 s
   fourstate              0 s
   lockstep              63 s
   scan-shift             4 s
   bus-plan               4 s
   pad-list               1 s
   release-reports        1 s
   clock-power            3 s
   handoff               15 s
   total               2621 s

Clock power by level
====================

Sign-off's clock power (the power check's clock group, every cell on a clock net, delay cells and gates included; the clock pads are counted by sign-off as pads) is split by level of ``clk_core``'s tree by ``make clock-power`` (``flow/clock_tree_walk.tcl``, ``flow/clock_levels.tcl``, ``flow/clock_power_split.py``). The trunk is every cell ahead of all gates with more than 256 registers below it or driving a unit gate; the branches are the other cells ahead of all gates; the cells behind a unit gate and ahead of the bank gates switch while their unit is enabled; the leaves behind the bank gates switch while their gate is enabled. The rows add up to sign-off's clock power, and the split fails otherwise; its selftest sees it fail on a cell outside sign-off's clock group.

.. code-block:: text

   sign-off clock power by level (mW), release 2.1 (run release_2.1, d1127fd) and release 2.2 (run release_2.2, 3756253)
   level                                          2.1 cells     mW      2.2 cells     mW
   trunk: to the unit gates, over 256 registers     29   0.716             32   0.780
   branches ahead of every gate                    170   3.820            159   2.417
   unit and bank clock gates                       716   0.680            716   0.666
   behind a unit gate, ahead of bank gates         329   3.887            424   2.360
   leaves behind bank gates                       1170   0.226            974   0.082
   other clocks (converter, SPI)                    55   0.071             55   0.071
   clock network (sign-off clock group)           2469   9.399           2360   6.376
   cells of release 2.2 by kind (runs/clock_power.txt): branches buf_8 60, buf_4 58, buf_16 25, buf_1 9, buf_2 4,
   dlygate4sd1_1 2; behind the unit gates buf_4 264, buf_8 76, buf_16 62, buf_1 18, buf_2 4; leaves buf_4 766,
   buf_8 154, buf_2 32, buf_1 19, buf_16 3; trunk buf_16 20 and 12 smaller

Release 2.1's power lay in the cells that switch every cycle or with their unit, almost all ``sg13g2_buf_16``: 3.82 mW in 170 branch cells and 3.89 mW in 329 cells behind the unit gates. The 1,170 leaves behind the bank gates drew 0.23 mW, since the bank gates are seldom enabled. Release 2.2 sizes those cells for their load (``flow/clock_sizing.tcl``), so most branch and unit cells are now ``buf_4`` and ``buf_8``: 1.40 mW less in the branches and 1.53 mW less behind the unit gates. What is left above the target sits in the cells that the balancing made larger again to speed late subtrees (25 ``buf_16`` among the branches and 62 behind the unit gates); giving that back at the tree stage stalled the routed balancing above the skew bound (attempt 1 with power given back), and the trunk of ``buf_16`` (0.78 mW) was kept as the plan asks.

Tree attempts
=============

The attempts were built in scratch folders from intermediate versions of the flow's clock scripts, which the commits do not keep; only the chosen one is the committed flow and was rebuilt by the release run, byte for byte (final DEF 6372580c in both). Each attempt was built from release 2.1's placement (byte-identical at the placed stage), routed, balanced on the routed extraction, repaired by the ECO stages, and judged by the own skew check on the final database with the flow's extraction at sign-off's slow spread (``flow/clock_skew.tcl``) and by sign-off's power check (``signoff run --only power`` with its own ``--out``). The routed balancing's spread is that of its own report (registers and the lanes' insertion ranges at the slow corner). Levels are clock cells from the pad to a register and buffers are buffers, inverters and delay cells on clock nets (``flow/tree_report.tcl``).

.. list-table::
   :header-rows: 1

   * - Attempt (experiment run)
     - Cause addressed
     - Routed balancing, spread first to last (ns)
     - Register skew, own check (ns)
     - Clock network / workload, sign-off (mW)
     - Levels, buffers
     - Flow func setup / hold (ns)
   * - 1, sized tree and routed balancing, first script (``chip_r22_a``)
     - small cells' delay moves with the routed wire, and the balancing read the estimate
     - 0.408 to 0.237 in 8 rounds
     - 0.224
     - 6.450 / 69.424
     - 13, 1,641
     - +0.104 / +0.076
   * - 1, final script, released (``chip_r22_f``, the release build)
     - as above; delay cells and the other sizes on the routed extraction, new guides for the rerouted nets
     - 0.408 to 0.207 in 4 rounds
     - 0.213
     - 6.376 / 69.293
     - 13, 1,642
     - +0.126 / +0.069
   * - 1 with power given back at the tree stage (``chip_r22_g``)
     - upsized branch cells that the balancing left inside the band
     - 0.424 to 0.281, then wider; stalled at 0.31 on a second build
     - 0.293
     - not measured (skew over the bound)
     - 13, 1,617 at the tree stage
     - +0.135 / +0.066
   * - 2, leaf nets of small drivers on Metal3 to Metal5 (``chip_r22_b``)
     - the leaf nets' routed resistance and detours
     - 0.418 to 0.230 in 7 rounds (first script)
     - 0.219
     - 6.375 / 69.250
     - 13, 1,646
     - +0.155 / +0.062
   * - 3, clock nets routed alone first and balanced on their own extraction (``chip_r22_c``)
     - balancing before the signals' wires and repairs move the clock's loads
     - clock alone 0.377 to 0.313; after the signals 0.555 to 0.374
     - 0.356
     - not measured (skew over the bound)
     - not counted
     - -0.030 / +0.068

Attempt 1 in its final form was chosen: it is the one whose routed balancing reached its stop of 0.22 ns, and it meets the skew bound on the final database with the most room. Attempt 2 drew 0.04 mW less on the workload within the bound, with the routed balancing of the first script; its layers did not narrow the spread before the balancing (0.418 against 0.408 ns) and it was not carried on with the final script. Attempt 3's clock-only balancing did not converge: rerouting the clock nets while the signal nets were set aside left some nets open where the incremental global route had taken their wires off, and once the signals were routed and repaired around the held clock wires the spread was 0.555 ns again.

What the routed balancing needed, from the trials:

- The first sizing tried ``sg13g2_buf_2`` as the smallest size: the tree stage's balancing then ended at 0.46 ns with 329 delay cells and 15 levels. With ``buf_4`` as the smallest it ended at 0.275 ns, 13 levels and 1,617 buffers. A small buffer's power is mostly that of its net, so ``buf_2`` saves little against ``buf_4``.
- One bank gate driving its leaf cells 456 um away read 0.69 ns of slew at the typical corner until the levels behind a gate were joined only within 100 um.
- Upsizing alone on the routed extraction could not slow the early subtrees behind a bank gate, whose leaf cell was already the smallest; delay cells and the weaker sizes (``buf_1``, ``dlygate4sd1_1``, ``dlygate4sd2_1``) within a slow-corner slew of 0.21 ns gave the range. The router's timer keeps the extraction of a net that a delay cell splits, so the trial reads it.
- The rounds cannot be taken back. The router's own trial and undo, combined with the held wires, left nets without wires; giving the cells their sizes back and rerouting moved sinks by up to 0.1 ns; putting the old wires back left about a thousand wiring faults. A reroute of some hundred clock nets moves the sinks by up to 0.1 ns, which is also why a second build of attempt 1 with power given back at the tree stage stalled at 0.31 ns.
- The global route's estimate was not the cause of the routed spread: over all clock nets of attempt 1 the extracted wire capacitance was 1.05 times the estimate (36.1 against 35.8 pF), while per net it ran from 0.81 to 1.57 times (10th to 90th percentile) and per register the routed latency moved by -0.166 to +0.100 ns (standard deviation 0.039 ns).

Register clock skew
===================

The own skew check of the release run (``make clock-skew``) reads the flat design: both routed netlists with sign-off's parasitics, func mode, slow corner, derates off, over every register of both levels. The routed balancing's own report of the release build went from 0.408 to 0.207 ns in four rounds (``5_3_clock.rpt``), with the sinks under untouched clock nets moving by at most 0.022 ns in a round, the fast corner's spread of early arrivals at the registers 0.165 to 0.178 ns, and the typical-corner slew at the register pins at most 0.135 ns; the hold repair and reroutes of the ECO after it left 0.218 ns on sign-off's parasitics.

.. code-block:: text

   clock skew of clk_core, func slow_1p08V_125C, derates off, routed netlists of both levels with sign-off's parasitics
   clock pins                      count      min     mean      max   spread
   bank                              992    2.270    2.363    2.458    0.188
   bank+unit                        4130    2.268    2.357    2.465    0.197
   g_lane[0].u_lane gated            548    2.325    2.342    2.448    0.122
   g_lane[1].u_lane gated            548    2.325    2.342    2.448    0.122
   g_lane[2].u_lane gated            548    2.329    2.345    2.451    0.122
   g_lane[3].u_lane gated            548    2.303    2.319    2.425    0.122
   g_lane[4].u_lane gated            548    2.331    2.348    2.454    0.122
   g_lane[5].u_lane gated            548    2.363    2.380    2.485    0.122
   sram                                7    1.725    1.906    2.023    0.298
   ungated                           260    2.270    2.362    2.438    0.168
   unit                             1243    2.275    2.370    2.445    0.170
   every register                   9913    2.268    2.356    2.485    0.218
   PASS register skew 0.218 ns over 9913 registers, at most 0.250 ns

The selftest read 0.325 ns with 0.3 ns put ahead of one register's clock pin and failed, as it must. Sign-off's own clock skew figure, which counts other pins too, is 0.301 ns (release 2.1: 0.252 ns); it is a figure of sign-off's clocks check, which passed, and no bound.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (099b525)
     - Release 2.1 (d1127fd)
     - Release 2.2 (3756253)
     - Source
   * - Clock network power (mW)
     - 6.38
     - 9.40
     - 6.38 (target under 6.31)
     - sign-off power
   * - of it: trunk / branches / gates / behind unit gates / leaves behind bank gates / other clocks (mW)
     - not split
     - 0.72 / 3.82 / 0.68 / 3.89 / 0.23 / 0.07
     - 0.78 / 2.42 / 0.67 / 2.36 / 0.08 / 0.07
     - ``make clock-power``
   * - Workload power (mW)
     - 69.18
     - 72.27
     - 69.29 (target under 69.18)
     - sign-off power
   * - Register clock skew, flat, derates off (ns)
     - 0.542
     - 0.212
     - 0.218
     - ``make clock-skew``
   * - Register latency at the slow corner, flat, derates off (ns)
     - 2.051 to 2.593
     - 2.200 to 2.412
     - 2.268 to 2.485
     - ``make clock-skew``
   * - Clock skew, sign-off's figure (ns)
     - 0.494
     - 0.252
     - 0.301
     - sign-off clocks
   * - Clock slew at register pins, typical corner (ps)
     - not recorded
     - 61 (bound 150)
     - 132 (bound 150)
     - sign-off clocks
   * - Clock cells from pad to register, most
     - 13
     - 14
     - 13
     - ``tree_report.tcl``
   * - Buffers, inverters and delay cells on clock nets
     - 1,803
     - 1,751
     - 1,642
     - ``tree_report.tcl``
   * - Clock gates
     - 1,102
     - 716
     - 716
     - ``tree_report.tcl``
   * - Cells at synthesis
     - 43,017
     - 43,017
     - 43,017
     - sign-off size
   * - Chip cell area (um2)
     - 903,315
     - 940,148
     - 894,969
     - sign-off placement
   * - Core utilization, placed and routed
     - 51.9%, 53.8%
     - 51.6%, 54.8%
     - 51.6%, 53.6%
     - ``make own-checks``
   * - Hold delay cells in shift mode
     - 362 at register pins
     - 42 on 18 pad nets
     - 43 on 18 pad nets
     - ECO log
   * - Func setup, slow / typical / fast (ns)
     - +0.127 / +2.954 / +3.282
     - +0.148 / +2.516 / +2.984
     - +0.148 / +2.357 / +2.912
     - sign-off slack
   * - Func hold, slow / typical / fast (ns)
     - +0.134 / +0.087 / +0.051
     - +0.237 / +0.142 / +0.075
     - +0.211 / +0.126 / +0.067
     - sign-off slack
   * - Shift setup, slow / typical / fast (ns)
     - +13.306 / +17.459 / +18.651
     - +12.958 / +17.237 / +18.940
     - +12.622 / +17.055 / +18.921
     - sign-off slack
   * - Shift hold, slow / typical / fast (ns)
     - +0.134 / +0.087 / +0.026
     - +0.219 / +0.114 / +0.061
     - +0.170 / +0.109 / +0.065
     - sign-off slack
   * - Flat timing, func slow, setup / hold; fast hold (ns)
     - +0.120 / +0.134; not recorded
     - +0.150 / +0.235; +0.075
     - +0.134 / +0.203; +0.067
     - ``make own-checks``
   * - Static IR drop, VDD added / VSS added
     - 0.999% / 0.766%
     - 1.021% / 0.845%
     - 0.999% / 0.825%
     - ``make own-checks``
   * - Common clock path of the buses, share of the launch latency
     - 37 to 46%
     - 31 to 45%
     - 37 to 45%
     - ``make own-checks``

The worst func setup path at sign-off is, as in release 2.1, the reset synchroniser's register to the ``irq`` pad, whose maximum delay counts the register's clock latency in full; the worst hold is shift mode at the fast corner, inside the converter port.

What failed or went unchecked
=============================

- **Power targets missed.** The clock network draws 6.38 mW against the target of under 6.31 mW (aim 6.2), and the workload 69.29 mW against under 69.18 mW. The skew bound holds and this is the lowest power of the attempts that kept it. The rest sits in cells that the balancing made larger to speed late subtrees and in the trunk; giving power back at the tree stage stalled the routed balancing at 0.28 to 0.34 ns (Tree attempts).
- **Routed balancing not monotonic.** A round can widen the spread (it did in other builds), and no way tried takes a round back (flow/README.rst, Tree sized by level and balanced on routed wires). The release build reached the stop of 0.22 ns; another start point may not.
- Attempts 2 and 3 were judged with the first form of the routed balancing script (attempt 2) or with the set-aside of unrouted nets that left nets open (attempt 3); they were not rebuilt with the final script.
- The levels target (at most 13) and the buffers target (at most 1,751) are met: 13 and 1,642.
- The common clock path of the buses stays at 37 to 45% of the launch latency; nothing deepened it.
- **The kit's full DRC deck by hand on release 2.1's GDS** (md5 0f1612ab; ``run_drc.py`` with its default tables and the extra rules, one part on one core, started 21:31) finished in 13,338 s (3.7 h): the main table in 3,910 s, density in 719 s, the extra rules (``sg13g2_maximal``) in 8,694 s. It found 1,442 markers in 12 rules, none of which sign-off's drc check, which passed on both releases, reports: 1,332 of recommended pad rules (``Pad.kR`` 576, ``Pad.fR_*`` 748, ``Pad.d1R`` 8) around the kit's pad and bond-pad cells; 78 of ``M2Fil.c``, ``M3Fil.c`` and ``M4Fil.c`` (metal fill within 0.42 um of metal), all along the top and bottom edges of the lane rows (y = 846.4 and 1497.2 um), where the chip's fill meets the lane's edge-row shapes; and 32 ``metal1_pin_Offgrid`` inside one cell. The fill markers are real rule breaks that the release keeps, since the fill is unchanged; they stay open. The deck was not run on release 2.2's GDS, which has the same fill, pads and lane placement. Release 2.1's record named ``cont_drw_Angle90`` as the rule that its run had reached; that was the main table's last rule, and the extra rules run after it.
- The surviving mutants of release 2.1 (runs/mutants_2.1.rst): chip 90% of all and 100% of control, lane 96.7% and 100%.
- The record check compares the chip's figures with those of the record run ``chip_r22_record`` on the same layout (runs/signoff.csv).
