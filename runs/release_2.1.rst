===========
Release 2.1
===========

Release 2.1 is commit d1127fd: release 2.0's function and RTL (RTL freeze b2f4764) on a new clock tree and a new shift-mode hold repair, with the same outline, pads, macros, lanes, grid, spares and scan plan. One ``make signoff RUN_NAME=release_2.1`` from a fresh clone with an empty build folder (started 20:01:38, 2,381 s) rebuilt both levels to GDS and gave SIGNOFF PASS with ``--release`` for the lane and the chip. The own checks (flat timing, the register clock skew and its selftest, the common clock path, IR and current, utilization), the gate count with its selftest, the four-state check, the lock-step run, the scan shift of the routed netlists, the bus plan, the pad list, the report excerpts and the hand-off views followed and passed. CI passed 10 of 10 in 996 s in a fresh clone with an empty HOME at d142a52, which adds the equivalence setting that CI needed to the release commit (the placed chip's proof had ended inconclusive on the bank gates that the layout joins). The lane is release 1.1's, byte for byte (final DEF md5 43f32c67); the chip's final DEF is 00f045e7 and its GDS 0f1612ab.

.. code-block:: text

   lane-final            21 s
   chip-final           448 s
   lane-signoff          74 s
   chip-signoff        1690 s
   own-checks            29 s
   clock-gating          33 s
   fourstate              0 s
   lockstep              67 s
   scan-shift             2 s
   bus-plan               3 s
   pad-list               1 s
   release-reports        1 s
   handoff               12 s
   total               2381 s

Clock tree
==========

Synthesis still gives 1,096 bank gates of 3 to 5 registers, because it splits each enable group by the drive of ``sg13g2_slgcp_1``. After the first placement the gates of each enable group are joined and split again by place, to at most 32 registers and 200 um a gate (``flow/bank_gates.tcl``): 710 bank gates on 699 groups, each group with one gate but eleven that spread. The tree builder then puts its buffers behind each gate. Registers a gate, from the placement log:

.. code-block:: text

   registers  3   4    5   7   8   9   10  12  13  14  15  16  17  18  19  20  22  23  24  25  30  32
   gates      5  131  309  13  40  29  106  7   2   10  25  6   1   4   2   9   1   1   4   3   1   1

The five groups with 3 registers are left as synthesis gated them.

The tree builder keeps its skew bound within a branch only. The registers behind a bank gate, whose subtree it does not count, and the ends of some long branches still ended early or late. ``flow/clock_balance.tcl`` holds every register of ``clk_core`` and each lane's registers (its clock pin plus its insertion delay from its slow view) to a band of 0.14 ns after the SRAM and forwarded-clock pins are hung on the tree. Where a whole subtree lies early, the highest cell that covers it is made smaller or gets a delay cell, once for all of it. On the placed chip it left 35 delay cells, resized 17 buffers and removed 8. The core reset synchroniser's last register is then hung at the mean register (``flow/chip_reset_clock.tcl``), because at the band's top its recovery paths over the reset tree's buffer chains set the chip's worst setup slack (+0.135 ns at sign-off on the first layout, 0.008 ns above release 2.0's floor, and +0.106 ns in the flow on one of the trees tried).

The own skew check (``flow/clock_skew.tcl``) reads the flat design of the release run: both routed netlists with sign-off's parasitics, func mode, slow corner, derates off, over every register of both levels.

.. code-block:: text

   clock skew of clk_core, func slow_1p08V_125C, derates off, routed netlists of both levels with sign-off's parasitics
   clock pins                      count      min     mean      max   spread
   bank                              992    2.215    2.316    2.393    0.178
   bank+unit                        4130    2.258    2.354    2.412    0.154
   g_lane[0].u_lane gated            548    2.200    2.217    2.323    0.122
   g_lane[1].u_lane gated            548    2.201    2.217    2.323    0.122
   g_lane[2].u_lane gated            548    2.234    2.250    2.356    0.122
   g_lane[3].u_lane gated            548    2.231    2.247    2.353    0.122
   g_lane[4].u_lane gated            548    2.277    2.293    2.399    0.122
   g_lane[5].u_lane gated            548    2.281    2.297    2.403    0.122
   sram                                7    1.817    1.903    1.950    0.133
   ungated                           260    2.211    2.299    2.378    0.167
   unit                             1243    2.263    2.326    2.390    0.127
   every register                   9913    2.200    2.312    2.412    0.212
   PASS register skew 0.212 ns over 9913 registers, at most 0.250 ns

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (099b525)
     - Release 2.1
     - Source
   * - Bank clock gates
     - 1,096, 3 to 5 registers each
     - 710 on 699 enable groups, 3 to 32 registers
     - placement log, ``make clock-gating-final``
   * - Clock buffers and inverters on clock nets
     - 1,803
     - 1,751
     - ``tree_report.tcl``
   * - Clock cells from pad to register, most
     - 13
     - 14
     - ``tree_report.tcl``
   * - Register latency at the slow corner, flat, derates off (ns)
     - 2.051 to 2.593
     - 2.200 to 2.412
     - ``make clock-skew``
   * - Register clock skew, flat, derates off (ns)
     - 0.542
     - 0.212
     - ``make clock-skew``
   * - Clock skew, sign-off's figure (ns)
     - 0.494
     - 0.252
     - sign-off clocks
   * - Clock network power (mW)
     - 6.38
     - 9.40
     - sign-off power
   * - Workload power (mW)
     - 69.18
     - 72.27
     - sign-off power
   * - Chip level power by kind: clock tree buffers, clock gates (mW)
     - 5.39, 0.99
     - 8.40, 0.68
     - ``flow/power_share.py``
   * - Cells at synthesis
     - 43,017
     - 43,017
     - sign-off size
   * - Chip cell area (um2)
     - 903,315
     - 940,148
     - sign-off placement
   * - Core utilization, placed and routed
     - 51.9%, 53.8%
     - 51.6%, 54.8%
     - ``make own-checks``
   * - Hold delay cells in shift mode
     - 362 at register pins
     - 42 on 18 pad nets
     - ECO log
   * - Func setup, slow / typical / fast (ns)
     - +0.127 / +2.954 / +3.282
     - +0.148 / +2.516 / +2.984
     - sign-off slack
   * - Func hold, slow / typical / fast (ns)
     - +0.134 / +0.087 / +0.051
     - +0.237 / +0.142 / +0.075
     - sign-off slack
   * - Shift setup, slow / typical / fast (ns)
     - +13.306 / +17.459 / +18.651
     - +12.958 / +17.237 / +18.940
     - sign-off slack
   * - Shift hold, slow / typical / fast (ns)
     - +0.134 / +0.087 / +0.026
     - +0.219 / +0.114 / +0.061
     - sign-off slack
   * - Flat timing, func slow, setup / hold (ns)
     - +0.120 / +0.134
     - +0.150 / +0.235
     - ``make own-checks``
   * - Static IR drop, VDD added / VSS
     - 0.999% / 0.766%
     - 1.021% / 0.845%
     - ``make own-checks``

The tree's cells and levels are counted by ``flow/tree_report.tcl`` on each final database in the same way: buffers and inverters on clock nets, and clock cells (buffers, inverters and gates) from the clock pad to a register. The tree builder's own count of release 2.0 was 1,792 buffers in up to 13 levels.

Tree variants
=============

The targets of fewer levels and less clock power were not met together with the skew bound. Each variant below (run ``chip_r21_trees``) was built on the same placement (merged gates), balanced by the same script, routed and repaired, and measured with the own skew check on the flow's extraction at sign-off's spread. The clock power column is the router's ``report_power`` of the clock network on the final database with every clock net toggling, which read 10.70 mW on release 2.0 (sign-off: 6.38 mW) and 15.94 mW on the first build of release 2.1 (sign-off: 9.08 mW); it ranks variants and is no sign-off figure.

.. list-table::
   :header-rows: 1

   * - Tree (root, tree, leaves)
     - Buffers
     - Levels
     - Routed skew (ns)
     - Clock power, router (mW)
   * - ``sg13g2_buf_16`` throughout (released)
     - 1,751
     - 14
     - 0.212 (release run, sign-off's parasitics)
     - 15.9 (first layout)
   * - ``buf_16``, register slew aim 0.15 ns
     - 1,748
     - 11
     - 0.351
     - not measured
   * - ``buf_16``, ``buf_8``, ``buf_4``
     - 1,883
     - 12
     - 0.311 (0.334 with a band of 0.10 ns)
     - 10.7 at the tree stage
   * - ``buf_16``, ``buf_16``, ``buf_4``
     - 2,008
     - 15
     - 0.269
     - 12.4
   * - ``buf_16``, ``buf_16``, ``buf_2``
     - 1,983
     - 13
     - 0.311
     - 11.5

Smaller buffers in the tree or at the leaves cut the clock power by up to a third but spread the registers by 0.27 to 0.35 ns once routed, because their delay moves more with the routed wire than the placement's estimate shows, and the balancing works on that estimate. With at most 8 registers a gate (975 gates) the tree had 12 levels and 1,594 buffers, but its clock power at the tree stage was higher still (17.2 mW against 16.2), and it leaves the plan's one gate for each enable group. A balancing pass on the global routes was tried once and moved groups 153 times into a spread of 0.8 ns, because new cells have no global route until the incremental routing, so it was dropped.

Shift hold at the pads
======================

In shift mode the test clock replaces the converter clock, and every path from a converter input pad is short by up to 1.38 ns at the slow corner. The ECO's shift session now puts delay cells (``sg13g2_dlygate4sd3_1``) once on each such pad's own net, between the pad and its first fork, as many as the pad's worst end needs, before the hold repair (``flow/eco.tcl``). No exception is written. The 362 delay cells at register pins of release 2.0 are gone.

.. code-block:: text

   pad hold delay cells, from the shift ECO's report (6_1_eco_shift.rpt)
   cnv_chan[0] 3   cnv_chan[1] 3   cnv_data[0] 2   cnv_data[1] 2   cnv_data[2] 2   cnv_data[3] 2
   cnv_data[4] 2   cnv_data[5] 2   cnv_data[6] 2   cnv_data[7] 2   cnv_data[8] 2   cnv_data[9] 3
   cnv_data[10] 2  cnv_data[11] 3  cnv_frame 3     cnv_iq 3        cnv_ping 3      spi_mosi 1
   42 cells on 18 input pads; shift hold before -1.380 ns (161 ends), after +0.061 ns (0 ends)

Margins
=======

The ECO aims at +0.15 ns of setup and +0.06 ns of hold, release 2.0's floors of +0.127 and +0.051 ns plus the flow's measured difference to sign-off (0.014 and 0.005 ns). Sign-off read func setup +0.148 ns and hold +0.075 ns, and shift hold +0.061 ns at the fast corner, all above the floors. The first layout of the release (run ``release_2.1_trial``) had the core reset synchroniser's register at the band's top and read +0.135 ns of setup on the recovery path of a block reset; hung at the mean register, that path gained the margin.

Common clock path
=================

``make common-path`` gives the shared part of the launch latency on the worst setup path of each bus between differently gated units, from the flat design of the release run. No work deepened it beyond the balancing, so it stays near release 2.0's 37 to 46%.

.. code-block:: text

   common clock path of the buses, func slow_1p08V_125C, derates off, worst setup path of each (ns)
   bus                             slack   launch  capture   common   share  start, end
   history to rotator              0.849    1.950    2.321    0.881     45%  u_core.u_hist0.g_macro.u_macro/A_CLK, u_core
   rotator to lane 0               6.397    2.310    2.204    0.881     38%  u_core.u_doppler_rot.rot_word[52]$_DFF_P_/CL
   lanes to detector               1.177    2.290    2.336    0.711     31%  u_core.g_lane[5].u_lane/res_out[100]$_DFF_PN
   detector to report station      3.908    2.316    2.384    0.906     39%  u_core.u_detector.det_valid$_DFF_PN0_/CLK, u

Verification
============

The locked bench passes every run with lag 8,464, track 43,420 and latency exactly 7, also on the routed netlist (gatesim). Coverage is 95.1% of lines and 91.6% of branches. Mutants are 90% of all and 100% of control at the chip, 96.7% and 100% at the lane: the draw did not move, and the survivors are those of release 2.0 (runs/mutants_2.1.rst). ``serial_mult``'s step count and the SPI request synchroniser's unreset first stage are now proved to change no output (``make mutant-proofs``), the lane's "first is never reset" is caught by an extra bench that does not count at a release, and ``meas_active`` stuck at 1 in the measurement gate's enable has no proof.

The lock-step run now also drives the locked bench's own ``resets``, ``spi`` and ``random_start`` runs into a pair of the chip, one with its unit gates held open and one as built, compared on both clock edges (tests/lockstep/README.rst). It printed ``LOCKSTEP PASS: 14 of 14 cases and 3 of 3 testbench runs matched in every cycle, 57 s``. The gate count check (``make clock-gating``) compares the gated bits by unit with release 2.0's floor and the enable bits that synthesis keeps on multiplexers (2, at most 2); its selftest sees it fail on a netlist with the SPI registers' ``clockgate$_548`` group taken out (``below the floor: u_core.u_spi_regs bank gate 488 of 504``) and on three kept bits. The clock skew check's selftest sees it fail with 0.3 ns put ahead of one register's clock pin. The scan shift of the routed netlists passed through all eight chains.

What failed or went unchecked
=============================

- The clock network draws 9.40 mW against release 2.0's 6.38 mW, and the workload 72.27 mW against 69.18 mW: both power targets are missed. The tree of ``sg13g2_buf_16`` alone is the only variant that kept the register skew within 0.25 ns once routed, and five variants with smaller cells missed it (Tree variants). A balancing pass on the routed database, with the wires rerouted, is the next step.
- Up to 14 clock cells lie between the clock pad and a register, one more than in release 2.0, and the buffers on clock nets fell only from 1,803 to 1,751. The level target is missed for the same reason as the power target.
- The common clock path of the buses stays at 31 to 45% of the launch latency, as in release 2.0.
- Sign-off's pending list takes only rows of its own checks, so the missed power and level targets stand in this record and in the README rather than in signoff/pending.
- The stricter copy of the kit's antenna deck, run by hand on the release GDS (md5 0f1612ab), found 0 markers in 1,738 s; on the first layout of the release it found 0 in 2,773 s. The kit's extra DRC rules (``run_drc.py`` without ``--disable_extra_rules``, one part) were started on the release GDS at 19:33 and had not finished at 20:45, at rule ``cont_drw_Angle90``; they are recorded as not run. An earlier try in three parts on the first layout ran 70 minutes before it was stopped.
- The surviving mutants above.
