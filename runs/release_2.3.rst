===========
Release 2.3
===========

Release 2.3 is commit 71c809c: release 2.2's chip (3756253) with two changes on its metal masks alone, made on the spare groups that release 2.0 placed. A completed SPI write to an address outside the writable set sets ``EVENTS.ACCESS_ERROR``, and ``VERSION`` reads 0x0306. The metal fill also keeps the kit's fill-to-metal spacing at the lanes' edges, through a mended copy of the lane's GDS. One ``make signoff RUN_NAME=release_2.3`` from a fresh clone with an empty build folder (started 05:05:06, 4,958 s) rebuilt the lane and the base chip to release 2.2's bytes (chip final DEF 6372580c, GDS 0706dd73; lane DEF 43f32c67, GDS ff94e669), built the mended lane and the ECO, and gave SIGNOFF PASS with ``--release`` for the lane, the mended lane, the base chip and chip_eco. The own checks on the ECO's layout, the base-layer comparison with its selftest, the fill rules on the lane rows, the gate count, the four-state check, the ECO's unit benches and model, the lock-step run of the patched copy, the scan shift of the routed ECO netlist, the bus plan, the pad list, the report excerpts, the clock power split and the hand-off views followed and passed. CI passed 11 of 11 at the same commit.

.. code-block:: text

   lane-final            18 s
   chip-final           829 s
   base-bytes             0 s
   eco-final            415 s
   lane-signoff          47 s
   lane_mended-signoff      46 s
   chip-signoff        1797 s
   chip_eco-signoff    1487 s
   eco-checks           183 s
   own-checks            20 s
   clock-gating          25 s
   fourstate              0 s
   eco-function          72 s
   lockstep               0 s
   scan-shift             3 s
   bus-plan               2 s
   pad-list               1 s
   release-reports        1 s
   clock-power            1 s
   handoff               11 s
   total               4958 s

The patch
=========

The RTL change (``eco/access_error/rtl.patch``) adds the writable set as a decode of the command address and one term to ``access_error``: ``do_write`` with the address outside the set. ``VERSION`` takes 0x03 in bits 15:8. Release 2.2's base has 710 bank gates and 27 spare flops that no synthesis makes, so the layout change is not a synthesis of the patched RTL. It is written at the two D pins that change, as terms over nets of the routed base (``eco/access_error/patch_terms.v``, ``patch_nets.txt``), and mapped by synthesis onto the spare groups' eight gate kinds with every other cell barred:

- ``EVENTS`` bit 7: the base's next state (``_28587_``, taken off the D pin) ORed with ``start && ready_q`` (``_28480_``, the D of ``command_q``), ``!cmd_read`` and the command address outside the writable set;
- ``VERSION`` bit 8: the base's select of address 0x01 (``_06096_``, which decodes read data bits 1, 2 and 9) ANDed with the load of a plain read (``net16375``), at B1 of the read data register's last gate ``_72750_``, ``!((A1 | A2) & B1)``, where ``D = !(A1 | A2) | !B1`` takes the term ORed in. An OR after that gate, the plan's first form, put two spare gates and 540 um of wire on the tracker SRAM's read data (A2), which then read +0.010 ns of setup on the router's extraction, so the term moved to B1.

.. code-block:: text

   patch netlist (eco/access_error/patch.v), 19 gates; the spare stage adds a buffer on the select net
   _18_ inv_1    Y=_01_           A=answer8_select (_37754_, B1 of _72750_ in the base)
   _19_ a21oi_1  Y=answer8_select_d (to _72750_/B1)  A1=read_select (net16375) A2=version_select (_06096_, buffered) B1=_01_
   _20_ inv_1    Y=_02_  A=cmd_addr[4]
   _21_ nand2_1  Y=_03_  A=cmd_addr[2] B=cmd_addr[3]
   _22_ nand2_1  Y=_04_  A=_02_ B=_03_
   _23_ nand2_1  Y=_05_  A=_02_ B=cmd_addr[1]
   _24_ nor2_1   Y=_06_  A=cmd_addr[2] B=cmd_addr[3]
   _25_ inv_1    Y=_07_  A=_06_
   _26_ o21ai_1  Y=_08_  A1=_03_ A2=_05_ B1=_07_
   _27_ o21ai_1  Y=_09_  A1=cmd_addr[0] A2=_05_ B1=_08_
   _28_ inv_1    Y=_10_  A=cmd_addr[5]
   _29_ nand2_1  Y=_11_  A=_09_ B=_10_
   _30_ nor2_1   Y=_12_  A=cmd_addr[0] B=cmd_addr[1]
   _31_ nor2_1   Y=_13_  A=_04_ B=_10_
   _32_ o21ai_1  Y=_14_  A1=_06_ A2=_12_ B1=_13_
   _33_ a21oi_1  Y=_15_  A1=_11_ A2=_14_ B1=cmd_addr[6]
   _34_ nor2_1   Y=_16_  A=cmd_read B=_15_
   _35_ a21oi_1  Y=_17_  A1=start_ready (_28480_) A2=_16_ B1=events7_next (_28587_)
   _36_ inv_1    Y=events7_d (to events_q[7]/D)  A=_17_

Spares used
-----------

The count by kind came before any layout change: 5 inverters, 4 NAND2, 4 NOR2, 3 AOI21, 3 OAI21 and 1 buffer wanted, against 10 of each two-input kind and inverter and 5 buffers free in the five groups around ``spi_regs`` (every group's spares were free: 54 of each of those kinds and 27 buffers on the die). Each gate took a free spare of its kind by the shortest half perimeter of its nets, the net from the patch to a base pin and the net from a base driver to the buffer counted four times, at most three gates a group. The distance is the mean Manhattan distance from the spare to the other pins of its nets (``build/chip_eco/eco_spares.txt``).

.. code-block:: text

   gate                   kind            spare        group     x um     y um distance um
   _18_                   sg13g2_inv_1    spare_23_5      23   1492.8   1908.9       173.7
   _19_                   sg13g2_a21oi_1  spare_23_7      23   1488.5   1908.9       412.5
   _20_                   sg13g2_inv_1    spare_0_5        0   1890.2   1546.0        86.0
   _21_                   sg13g2_nand2_1  spare_1_1        1   1729.4   1523.3       111.7
   _22_                   sg13g2_nand2_1  spare_1_2        1   1735.2   1523.3        95.5
   _23_                   sg13g2_nand2_1  spare_0_2        0   1881.1   1542.2        80.6
   _24_                   sg13g2_nor2_1   spare_1_3        1   1731.4   1523.3       116.7
   _25_                   sg13g2_inv_1    spare_2_6        2   1730.9   1489.3        33.0
   _26_                   sg13g2_o21ai_1  spare_2_10       2   1739.5   1489.3        50.6
   _27_                   sg13g2_o21ai_1  spare_2_9        2   1734.2   1489.3       133.7
   _28_                   sg13g2_inv_1    spare_3_5        3   1726.6   1451.5       166.6
   _29_                   sg13g2_nand2_1  spare_3_2        3   1724.6   1451.5        20.7
   _30_                   sg13g2_nor2_1   spare_0_3        0   1877.3   1542.2        76.6
   _31_                   sg13g2_nor2_1   spare_3_4        3   1722.7   1447.7        30.4
   _32_                   sg13g2_o21ai_1  spare_4_10       4   1728.0   1440.2        85.4
   _33_                   sg13g2_a21oi_1  spare_4_7        4   1739.0   1440.2       146.4
   _34_                   sg13g2_nor2_1   spare_4_4        4   1724.2   1440.2       255.3
   _35_                   sg13g2_a21oi_1  spare_22_7      22   1543.7   1364.6       330.2
   _36_                   sg13g2_inv_1    spare_22_6      22   1531.2   1364.6       210.7
   buffer_version_select  sg13g2_buf_1    spare_22_13     22   1535.0   1360.8       530.2

``VERSION``'s select net is driven by a NOR2 beside ``spi_regs``. Read 630 um away at group 23, it reached 2.516 ns of slew at the slow corner on its base loads too, against sign-off's limit of 2.507 ns (electrical, on the first complete layout), so ``patch_nets.txt`` marks it buffered and the stage puts a spare buffer toward its driver; the three-gate limit left the five groups around ``spi_regs`` full, and it took group 22, 462 um from the driver.

Routing
-------

The 40 nets whose pins changed (the patch's 20 new nets, the 13 base nets that it reads or moves off a pin, and the 7 tie-low nets of the groups used) were routed with every other net's wiring held as special wires. The router left 6 violations inside the spare groups after the first round of eight iterations, where new wires meet held ones over the groups' pins; 21 held signal nets within 1 um of them were routed again in the second round, which left one Metal1 spacing violation beside group 0, and two clock nets beside it (``clknet_0__02649_`` and ``clknet_leaf_75__02192_``) were released in the third round, which ended clean. Sign-off's frozen check counts 63 nets rerouted; the target was the ECO's own nets alone, so the 23 released neighbours are a miss, listed below. No antenna violation came up, and none needed a layer jump.

The patched chip was proved equal to the patched RTL before any timing work: the RTL against its synthesis guided by the stages, and that netlist against the routed chip register by register, with the bank gates read as enables and the spare flops left out. Both proofs ended EQUIVALENT. The same proof of release 2.2's routed chip against the patched synthesis ended NOT-EQUIVALENT.

Timing through the patch, on the router's extraction at sign-off's spread (``flow/eco_spare_timing.tcl``): func setup +0.516 ns and hold +0.604 ns, shift setup +31.612 ns and hold +0.514 ns. No repair was needed, so no spare buffer or delay cell went into a hold path (G6).

The fill
========

The kit's fill rules alone (the five filler tables of its deck and the extra deck's 30 filler rules, ``flow/fill_rules.sh``) on two windows over the lane rows found the 78 markers of the full deck on release 2.1's GDS in about 10 s a window, and 85 on release 2.2's (M2Fil.c 3, M3Fil.c 81, M4Fil.c 1; the whole die gives the same 85). Every marker was traced to the two shapes of its pair and the cells that hold them:

.. code-block:: text

   marker    at (um)          chip shape (cell)                                lane fill square (cell)     gap um
   M2Fil.c   1031.4,  846.4   Via2 (1031.415,846.155)-(1031.625,846.445), top     (1030.205,846.815), u_lane[1]  0.37
   M3Fil.c    955.6,  846.4   M3 wire (662.72,846.2)-(1031.62,846.4), top         (955.685,846.815), u_lane[1]   0.415
   M3Fil.c    889.0,  846.4   same wire                                           (889.05,846.815), u_lane[0]    0.415
   M3Fil.c    647.1,  846.4   M3 wire (631.1,846.2)-(662.09,846.4), top           (647.205,846.815), u_lane[0]   0.415
   M3Fil.c    661.8,  846.4   Via3 (661.845,846.195)-(662.135,846.405), top       (660.205,846.815), u_lane[0]   0.41
   M3Fil.c   1389.8,  846.4   M3 wire (1378.595,846.2)-(1421.955,846.4), top      (1389.87,846.815), u_lane[2]   0.415
   M3Fil.c    768.5, 1497.2   M3 wire (767.3,1497.2)-(1172.74,1497.4), top        (768.61,1494.785), u_lane[5]   0.415
   M3Fil.c   1152.0, 1497.2   same wire                                           (1152.09,1494.785), u_lane[4]  0.415
   M3Fil.c   1498.2, 1497.2   M3 wire (1363.655,1497.2)-(1590.34,1497.4), top     (1498.275,1494.785), u_lane[3] 0.415
   M4Fil.c   1219.2,  846.4   M4 wire (1218.82,846.2)-(1222.755,846.4), top       (1219.265,846.815), u_lane[1]  0.415
   M4Fil.c   1393.9, 1497.2   Via4 (1393.945,1497.155)-(1394.155,1497.445), top   (1393.815,1495.785), u_lane[3] 0.37
   M4Fil.c   1370.3, 1497.2   Via4 (1370.29,1497.155)-(1370.5,1497.445), top      (1369.155,1495.785), u_lane[3] 0.37

Every marker pairs the lane's own fill with the chip's wiring on the first track outside a lane; none involves the chip's fill. The lane's fill is drawn 0.42 um inside the layout's extent, which TopMetal1 takes 0.63 um past the outline at the south and north edges, so the fill stands only 0.095 to 0.21 um inside the outline, and a chip wire on the first track outside it, 0.32 um from the outline, is 0.415 um from the fill. The chip's wires there are signal wires of many nets, not only the lanes' clock, reset and scan.

The fix follows the cause. ``flow/lane_fill_mend.py`` writes a copy of the lane's release GDS (``build/lane_mended/final.gds``) in which no fill square stands within 0.42 um of the outline or within 0.92 um of a pin on the pin's layer or the layers beside it (0.5 um over the rule for the chip's via pads and wire ends on a pin), and refills the freed places where a square fits: Metal2 125 squares out and 31 in, Metal3 135 and 18, Metal4 152 and 54, Metal1 none. Its DEF and netlist are the lane's, and ``signoff/lane_mended.toml`` signs it off (SIGNOFF PASS with ``--release`` in the release run). ``flow/fill.py`` is unchanged, so the lane's release GDS (ff94e669) and the base chip's (0706dd73) keep their bytes.

``flow/eco_fill.py`` is the ECO's fill stage: it starts from the base chip's fill, takes the lane's fill from the mended copy after checking that the copy equals the lane on every other layer, takes out base fill within the spacing rule of any metal that changed and refills only those places. On the release layout it took out 1,762 squares of the base's metal fill (Metal1 6, Metal2 74, Metal3 261, Metal4 745, Metal5 676) and put in 782. ``flow/base_layers.py`` then compares the ECO's GDS with the base's on every layer below Metal1 (20 layers, flattened, texts included): BASE LAYERS PASS, every one of the 20 layers the same. Its selftest moves one Activ fill square by 0.5 um and sees it fail on exactly that square. The fill rules on the lane-row windows and on a window over the spare groups (``make eco-fill-rules``) found no marker on the release GDS.

Sign-off
========

chip_eco's frozen check compares the final DEF with release 2.2's: ports, pins, pin order, outline, placement, base layers (every cell with its master and place, fill cells included) and clock tree unchanged. Its figures, against the goals of 0:

.. code-block:: text

   frozen items (against build/chip/final.def, release 2.2's 6372580c)
   ports 0 changes, pins 0, pin_order 0, outline 0, placement 0, base_layers 0, clock_tree 0
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (goals: at most 0 each)
            nets_rerouted 63 (the ECO's own 40, and 23 released beside routing violations, 2 of them clock nets)

.. list-table:: Before and after, sign-off figures of the chip (release 2.2 at 3756253, run release_2.2; release 2.3, run release_2.3)
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.3
   * - func setup, slow_1p08V_125C (ns)
     - +0.148
     - +0.146
   * - func hold, slow_1p08V_125C (ns)
     - +0.211
     - +0.211
   * - func setup, typ_1p20V_25C (ns)
     - +2.357
     - +2.354
   * - func hold, typ_1p20V_25C (ns)
     - +0.126
     - +0.126
   * - func setup, fast_1p32V_m40C (ns)
     - +2.912
     - +2.910
   * - func hold, fast_1p32V_m40C (ns)
     - +0.067
     - +0.067
   * - shift setup, slow_1p08V_125C (ns)
     - +12.622
     - +12.616
   * - shift hold, slow_1p08V_125C (ns)
     - +0.170
     - +0.170
   * - shift setup, typ_1p20V_25C (ns)
     - +17.055
     - +17.051
   * - shift hold, typ_1p20V_25C (ns)
     - +0.109
     - +0.109
   * - shift setup, fast_1p32V_m40C (ns)
     - +18.921
     - +18.920
   * - shift hold, fast_1p32V_m40C (ns)
     - +0.065
     - +0.065
   * - workload power (mW)
     - 69.293
     - 69.299
   * - cell area (um2)
     - 894969
     - 894969
   * - wire length (um)
     - 4,119,150
     - 4,124,270
   * - timed endpoints
     - 33125
     - 33125
   * - static IR drop, chip (sign-off, limit 1.6%)
     - VDD 0.842%, VSS 0.765%
     - VDD 0.842%, VSS 0.765%
   * - clock network power (mW)
     - 6.376
     - 6.381
   * - register skew of ``clk_core``, own check (ns)
     - 0.218
     - 0.216
   * - flat timing, func setup at the slow corner, own check (ns)
     - +0.134
     - +0.132

Testbench patch
===============

``eco/access_error/verification.patch`` changes the model, the case generator and a new case, the system testbench, two unit benches, ``design.json`` and four READMEs. Its hunks in the testbench (``tb/merano_tb.sv``):

1. ``discover``: the high byte of ``VERSION`` is expected at 0x03.
2. ``check_read_only``: each write to a read-only register must set ``ACCESS_ERROR``, which is then cleared. The hunk adds ``address_writable``, ``address_mapped`` and the task ``sweep_register_map``, which reads every address from 0x00 to 0x7F (unmapped ones must read 0, and ``EVENTS`` must still be 0 after each group of 16 reads) and then writes every address: writable registers get back the value just read, the others its complement, and after each write ``EVENTS`` must be exactly 0x80 outside the writable set and 0 inside it. The write of ``TMPL_D3`` stores back the word that the read of ``TMPL_D0`` fetched, and ``TMPL_ADDR`` and ``TRK_ADDR``, which the reads advance, are restored and checked.
3. ``run_spi``: ``check_read_only(VERSION)`` expects ``{0x03, lanes}``.
4. ``run_spi``: each of the three unmapped writes (0x47, 0x26, 0x7F) is followed by a check of ``ACCESS_ERROR`` and a clear, and the sweep follows.

The other hunks: ``model/merano.py`` (``VERSION`` 0x0300 with the lane count, the rule), ``model/test_model.py`` (``VERSION`` at 6, 8 and 10 lanes, all 128 addresses written against the writable set), ``model/gen_cases.py`` (numeric addresses, the case ``access_error``), ``tests/cases/access_error.stim`` and ``.exp`` (new), ``tests/cases/workload.stim`` (its ``VERSION`` line), ``tests/unit/top/tb_spi.v`` (every read-only register and the unmapped edges flag a write, writes before ``READY`` and a cut frame flag nothing), ``tests/unit/top/tb_chip.v`` (one flagged write through the pads), ``design.json`` (``errors,access_error`` with a seed that keeps ``errors`` on its own converter clock), and the READMEs of ``model/``, ``tb/``, ``tests/cases/`` and ``tests/lockstep/``.

The patched bench fails on release 2.2's ``spi_regs``: the ``spi`` run has 110 misses (the sweep reports all 98 addresses outside the writable set), ``tb_spi`` 24 and ``tb_chip`` 3. Three hand mutants of the new decode each fail the ``spi`` run: 0x1F read as 0x1D in the writable set (one miss, from the sweep alone), ``TRK_ADDR`` dropped from it (2), and ``do_write`` replaced by ``start`` (12). Sign-off's own mutants drew none in the new decode; its survivors are release 2.2's three (``serial_mult``'s count, ``meas_active`` stuck at 1, ``sync_q1`` without reset).

Kit's full deck
===============

The kit's full deck with its extra rules ran once on release 2.3's final GDS (md5 e048a52b, the release run's, byte for byte), its three tables side by side (``make kit-deck``: main on 6 threads, density on 1, the extra rules on 2), from 04:21:42 to 06:41:56. Each kind of marker inside a kit cell was traced by running the deck on that cell alone (``make kit-deck-cells``, runs/kit_cells.txt).

.. code-block:: text

   table     seconds  exit  markers
   main         3295     0      780   Pad.fR_M2 419, Pad.fR_M3 61, Pad.fR_M4 61, Pad.fR_M5 61, Pad.fR_TM1 61,
                                      Pad.fR_TM2 85, metal1_pin_Offgrid 32
   density       801     0        0
   extra        8414     0      584   Pad.kR 576, Pad.d1R 8

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers (release 2.1 / 2.3)
     - Where
     - Status
   * - M2Fil.c, M3Fil.c, M4Fil.c
     - 78 / 0
     - the lanes' own fill beside the chip's wires at the lanes' edges
     - closed by the mended lane
   * - Pad.kR (recommended: no TopVia2 under the pad opening)
     - 576 / 576
     - the bond pad cell's own drawing: 144 TopVia2 under its opening, alone and on the chip
     - open, the kit's
   * - metal1_pin_Offgrid (rule 3.1)
     - 32 / 32
     - ``RM_IHPSG13_1P_BLDRV`` in both SRAMs, two pin edges at x = 0.001 um, 4 markers alone
     - open, the kit's
   * - Pad.fR_M2 to Pad.fR_TM2 (recommended metal exit length of 7 um from the opening)
     - 748 / 748
     - where each bond pad meets its pad cell: the pad cell's metal leaves the opening within 7 um; neither cell alone has any
     - open, the pad ring's placement
   * - Pad.d1R (recommended pad opening to Activ 11.2 um)
     - 8 / 8
     - the pad cell's Activ, 6 um inside its outer edge, 8.14 um from the abutting bond pad's opening; neither cell alone has any
     - open, the pad ring's placement

No marker falls in the project's wiring or fill, and the deck finds no fill marker. The recommended pad rules Pad.fR and Pad.d1R come from the pad ring's own placement, each bond pad abutting its pad cell's outer edge, so the target of no marker in the project's shapes is missed there. Moving the bond pads changes their passivation openings, which a release on the metal masks alone cannot do, so they stay for the next release with new base layers. Sign-off's drc reports none of them: it runs the main table and leaves the 748 Pad.fR markers uncounted as lying inside black boxes where a bond pad meets its I/O cell, and it leaves the extra rules out at this size. Nothing is waived. Release 2.1's run took 13,338 s in sequence; the tables side by side took 8,414 s, set by the extra rules, which run on about one core whatever the thread count.

Failed or unchecked
===================

- **Nets rerouted.** Sign-off counts 63 against the target of the ECO's own 40. The 23 others are held nets that lay within 1 um of a routing violation after a round (21 signal nets, then the clock nets ``clknet_0__02649_`` and ``clknet_leaf_75__02192_`` for one Metal1 spacing violation beside group 0 that the signal nets did not clear). No way of routing the patch with every other net held was found: with the clock nets held through all four rounds the violation stayed. The tree's cells, places and sinks are unchanged, and the register skew reads 0.216 ns against release 2.2's 0.218.
- **First forms of the patch.** The plan's OR after the read data register's last gate left the tracker SRAM's read path at +0.010 ns on the router's extraction (chip_eco23_a), the term at B1 with its gate 540 um from the register at -0.459 ns (chip_eco23_b), and the select net without a buffer failed sign-off's slew limit by 0.009 ns (chip_eco23_c); runs/runs.csv holds the three.
- **Mutants of the new decode.** Sign-off drew none of its mutants in the new decode. The three hand mutants were run by hand on copies of the patched RTL with the patched bench's ``spi`` run; no committed check repeats them.
- **The lane's own fill.** ``flow/fill.py`` still draws the lane's fill from the layout's extent, so the lane's release GDS (ff94e669) keeps its fill 0.095 to 0.21 um inside the south and north edges; release 2.3 uses the mended copy, and the fill script is left unchanged so that the lane's release GDS keeps its bytes.
- **Fill rules on windows.** ``make eco-fill-rules`` leaves out markers within 5 um of a window's side, where the clip cuts fill squares; the windows reach 12 um past the lanes, and the full deck covers the whole die.
- **Not run on release 2.3:** the lock-step fault runs on the patched copy (the base's ran in CI), the kit's antenna table and the stricter antenna deck (sign-off's antenna check passed), the four-state bench on the routed netlist, and the kit's deck on the corner, filler and seal ring cells alone.
- Release 2.2's power misses stand: clock network 6.38 mW against under 6.31, workload 69.30 mW against under 69.18.
