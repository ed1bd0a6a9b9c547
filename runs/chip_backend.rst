============
Chip routing
============

The chip was taken from its placed database (``LANES`` = 6) through the clock tree, global and detailed routing on Metal1 to Metal5, fill cells and two ECO sessions to ``build/chip/final.def``, and streamed with its pads, bond pads, SRAMs and the routed lanes, a seal ring and metal fill to ``build/chip/final.gds``. It was placed again for each new set of lane views, and last on the RTL in which every register takes the reset.

.. figure:: pictures/chip_route.png

   The routed chip under its TopMetal1 and TopMetal2 grid, with the two rows of lanes in the middle.

Clock tree
==========

The tree builder counts each lane's own insertion delay from its Liberty view (0.6 to 1.1 ns by slew at the slow corner), and clocked the lanes' pins about 0.6 ns ahead of the registers, so the lanes' registers land with the chip's. It balanced each SRAM's clock pin against the median register, however, while the registers that read an SRAM sit at the end of shallower branches. The read from ``u_trk0`` into ``imm_tracker`` then lost 0.39 ns:

.. code-block:: text

   2.132 ^ u_core.u_trk0.g_macro.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
   6.825    8.958 ^ u_core.u_trk0.g_macro.u_macro/A_DOUT[8]
   ...
  -0.167   slack (VIOLATED)

After the tree, ``chip_clocks.tcl`` gives every SRAM clock pin a buffer of its own beside the SRAM and hangs it on the tree net that brings the pin 0.3 ns ahead of the earliest register reading it. A read has about 1.3 ns left after the 6.8 ns access, while the writes had 3.8 ns and more to spare, and an early SRAM clock also eases hold at its inputs. The same step balances the forwarded clock: ``rpt_clk_q`` sits behind an inverter, and the clock pad is 0.58 ns slower to fall than to rise, so its register was 0.56 ns late against the report registers. Its inverter is hung on the net that brings its falling edge in with them (2.25 against 2.21 ns), so ``rpt_clk`` follows the data at the pads by the 1.5 core periods of the specification. Each hang is measured and chosen again until it lands within 40 ps, from up to six nets.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup after the tree (ns)
     - TNS (ns)
     - Hold buffers
   * - ``chip_tree``
     - -0.167
     - -3.41
     - 448
   * - ``chip_sram_lead``
     - +0.300
     - 0
     - 232

Hold is repaired at the slow and the fast corner together, with a margin of 0.1 ns for the SRAMs' inputs.

Routing
=======

Global routing keeps 0.7 of Metal1, 0.5 of Metal2, 0.3 of Metal3, 0.2 of Metal4 and 0.15 of Metal5 for the detailed router. The crowded places are the detector channel between the lane rows, where the 960 ``res_out`` wires of six lanes meet the detector's selection, and the converter pads' corner of the core. The first build left 2,867 tracks over the held-back capacity, all with free tracks, and the router's own check foretold a clean route, which detailed routing confirmed with no marker in two minutes. On the last RTL the excess fell to 626 tracks, and the route again closed clean. Antennas into the lanes are seen because the lane's abstract carries its pins' gate areas; global routing added 9 diodes and detailed routing 678 jumpers.

The second build left two Metal3 spacing markers at lane pins, where the lane's abstract had an obstruction over the pin itself. The lane's views stage now cuts obstructions back from its pins (see the lane's run record).

ECO
===

The ECO repairs shift-mode hold first and func-mode timing second, each in a session of its own, since the placement and the tree are timed in func mode only. In shift mode the scan inputs at the converter pads and the bypassed resets met the tree up to 1.3 ns early at 269 endpoints. A first shift ECO mended all but 8 of them, but it did so with 1.5 ns of delay cells on the reset net that func mode times against half a period at ``rpt_clk_q``, whose recovery then failed at sign-off by 0.74 ns. The shift session now leaves the 554 nets of the reset cones as they are, and mends the scan inputs alone:

.. code-block:: text

   eco shift: 554 reset nets kept
   before setup_slack -2.331 hold_slack -1.278 setup_ends 1 hold_ends 269
   after  setup_slack -2.186 hold_slack -1.342 setup_ends 1 hold_ends 136

The router's extraction counts the 70 um bond pad's six stacked plates as wire, 1.6 pF a pad, where sign-off's counts none. The chip's clock then arrives 1.8 ns later in the flow, and ``irq`` misses its one-period bound by 1.86 ns there while sign-off meets it. Design repair and setup buffering both stopped with an internal error of the router's repair (an index past the last row) on the output pads' nets, so the func ECO sizes cells for setup and buffers only for hold. The chip's ports are moved to the Metal5 shape of their pad's pin, one shape each, because sign-off holds signals, ports too, to Metal5 and below, and its router's checker takes one shape a port.

Sign-off
========

``signoff/chip.toml`` does not load the layout: its DEF names the pads and bond pads, and the configuration gives no LEF for them (``unknown library cell referenced (bondpad_70x70)``). A scratch configuration that adds the flow platform's LEF, pad and bond-pad LEF included, under ``[platform]`` read it, and the figures below come from it.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ns)
     - Hold (ns)
     - Failing layout and timing checks
   * - ``chip_reset_rtl``
     - -0.740
     - -1.075
     - slack (``rpt_clk_q`` recovery, lane ``rst_n``, shift hold and removal), electrical
   * - ``chip_reset_nets_kept``
     - -0.130
     - -1.250
     - slack (one func path, shift hold and removal), electrical

Placement, grid, macros, antenna, parasitics, routing, corners, clocks, constrained, sdc and exceptions passed on both. What is left:

- func setup, -0.130 ns at the slow corner from ``u_meas_assoc.cand_count[1]`` to ``big_q``, one endpoint. The flow's own extraction has it met, because its worst path is the ``irq`` bound above; a setup margin of about 0.15 ns in the func ECO should reach it.
- shift removal, -1.25 ns at 77 endpoints from ``rst_n`` to the synchronisers' reset pins, which the shift session now leaves alone. Whether ``rst_n`` moves during shift, and so whether these checks stand, is for the shift constraints to say.
- shift hold, -1.08 ns at 8 endpoints from ``cnv_data[10]`` to ``u_cnv_port.held_word`` D pins.
- electrical, the output pads' outside pins against the board's 10 pF and the pads' own limits (2.1 to 6.5 pF, 1.2 ns); the chip's configuration needs them under ``[[timing.macro_pin]]``.
- crossings and mutants, which are the design's and the constraints', not the layout's.

A whole run of the scratch configuration on the last layout also passed structure, bench, coverage, gatesim, power and ir. Equivalence and the RTL check found the lanes' ``scan_in`` pins driven otherwise than in the synthesised netlist, which is the chain stitching at placement and not yet listed as inserted. The density deck reported 45 markers: Metal2 to Metal5 under 25% in some 800 um windows (``M2Fil.h`` to ``M5Fil.h``), and Activ and GatPoly under their global minimum (``AFil.g``, ``GFil.g``), since the fill leaves out Activ and GatPoly. The run was stopped in the extra DRC rules after 13 minutes, to leave the machine to the lane's sign-off, so the main DRC deck and LVS of the chip are unchecked.
