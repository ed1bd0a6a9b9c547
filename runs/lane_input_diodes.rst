Antenna diodes inside the lane, and irq's reset tap
===================================================

Release 1.0 protected the lanes' inputs with 678 antenna diodes that the chip's global-route stage put beside each non-clock input of every lane (the chip's sign-off record, antenna). The router could not judge those nets: the lane's abstract gave each input its gate area and the ratio of the lane's own wires, and no diffusion, so the router's antenna check found nothing where sign-off's counted the chip's Metal3 and Metal4 against the gate area alone. This round protects the inputs inside the lane and lets the chip repair only the nets that break the rule. The change moved the chip's ``irq`` path, whose fix is the second half of this record.

Diodes inside the lane
----------------------

``flow/lane_input_diodes.tcl`` runs at the lane's global-route stage. It puts one ``sg13g2_antennanp`` on each input net that reaches a gate, just inside the core on the pin's side, and legalises it: 112 diodes. ``clk`` is left out, because the chip's tree reaches it, and ``test_mode`` reaches no gate in the lane (its net has no cell pin). The lane's abstract, written by the router from the routed lane, now gives each protected input ``ANTENNADIFFAREA 2.015400`` beside its ``ANTENNAGATEAREA``:

.. code-block:: text

   PIN smp_in[0]
     ANTENNAPARTIALMETALAREA 1.341000 LAYER Metal3 ;
     ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
     ANTENNAMODEL OXIDE1 ;
     ANTENNAGATEAREA 0.180700 LAYER Metal3 ;

The kit's cumulative rule allows a ratio of 200 without a diode and 3,200 and more with 0.16 um2 of diffusion or more, so the chip's wires into a lane can no longer break it. ``flow/lane_diodes.tcl``, which put the diodes beside the lanes at the chip, is gone.

.. list-table:: before (release run ``release_1.0``, commit 7db98b9) and after (runs ``lane_input_diodes`` and ``chip_irq_tap``)
   :header-rows: 1

   * - figure
     - before
     - after
   * - diodes in each lane
     - 0
     - 112
   * - diodes beside the lanes' inputs at the chip
     - 678
     - 0
   * - diodes from the chip's antenna repair at global route
     - 7
     - 10
   * - antenna cells in the chip's DEF, lanes not counted
     - 685
     - 10
   * - antenna cells on the die, six lanes counted
     - 685
     - 682
   * - router's antenna check after the chip's detailed route (nets, pins)
     - 0, 0
     - 0, 0
   * - sign-off ``antenna``, chip
     - passed (1 of 1)
     - passed (1 of 1)
   * - sign-off ``antenna``, lane
     - passed
     - passed
   * - the kit's antenna deck with the diode counted only from the layer that joins it, on the chip's GDS
     - 0 items (1,157 s)
     - 0 items (1,188 s)

The last row is the stricter copy of the kit's antenna deck that the sign-off tool's notes give for hardened blocks: the diode flag is dropped, and a gate's ratio on each layer counts as zero only where the diode is already joined at that layer. It was made from the kit's deck by the three substitutions of those notes into a scratch folder, and run on the release chip's GDS and on this round's, with four threads. It found nothing on either layout. To see it fail, the release chip's DEF was merged again with the 678 diodes beside the lanes taken out (and the release's lane, which has none inside): the deck then flagged 106 gates inside the lanes (102 in lane 3, 4 in lane 0) against the ratio of 200 from Metal4 up, and 6 of them from Metal3 up (430 items, 1,321 s). So the deck does see an unprotected lane input, and both protected layouts are clean. It is a reading made by hand, not a check of the project's build.

The lane itself kept its timing and size (lane whole sign-off run, 28 passed): setup +2.529 ns, hold +0.052 ns at the fast corner (release +2.523 and +0.056), cell area 52,921 um2 (52,670), utilization 65.8% (65.5%), power 5.49 mW (5.52).

The chip's irq miss
-------------------

The lane's new view changed the chip's synthesis (the lane's inputs carry the diodes' load), and the rebuilt chip (run ``chip_input_diodes``) passed antenna and electrical but missed ``irq``:

.. code-block:: text

   FAIL  slack        41 of 42 items passed
         fail output_setup/func/slow_1p08V_125C: -0.18934 ns (at least 0), u_core.u_clk_rst.u_sync_core.sync_q2$_DFF_PN0_/Q to irq

``irq`` is ``irq_q & rst_n`` (the SPI registers hold it low through the reset), so the core reset reaches the pad through one gate, and the output has one core period for the clock's insertion, the core's part and the pad's 4.5 ns into 10 pF. Design repair builds the reset tree for its thousands of registers without timing, and in this netlist the ``irq`` gate hung six buffers deep in it:

.. code-block:: text

   2.7116 ^ u_core.u_clk_rst.u_sync_core.u_bypass/X (sg13g2_mux2_2)
   2.8554 ^ load_slew18517/X (sg13g2_buf_8)
   ...      (four more buffers of the reset tree)
   3.4670 ^ load_slew22239/X (sg13g2_buf_16)
   3.7468 v remap23345/Y (sg13g2_nand2_2)
   4.0115 ^ rebuffer20810/Y (sg13g2_inv_8)
   8.5223 ^ u_pad_irq/pad (sg13g2_IOPadOut16mA)

Setup repair at global route ended 0.516 ns short of the flow-only bound at the pad cell's input (``constraints/chip_flow_budgets.sdc``) and could not lift the gate out of the tree. In release 1.0 the same repair had happened to buffer the gate off the synchroniser's output, so the path had met by 0.561 ns by chance of the netlist.

``flow/irq_reset_tap.tcl`` now runs at the chip's global-route stage before the global routes. It walks ``irq``'s fan-in cone back from the pad cell's input and moves each gate input that the reset reaches through buffers alone onto the reset's own net at the synchroniser's output (here one input, eight buffers deep at that stage); buffers pass the level unchanged, so the logic is the same, and the next whole run's ``equiv`` and ``lvs`` checks passed. Repair at global route then sizes and buffers that branch for timing. On the rebuilt chip (run ``chip_irq_tap``, ``--only slack,antenna,electrical``) all three passed:

.. code-block:: text

   2.6228 ^ u_core.u_clk_rst.u_sync_core.u_bypass/X (sg13g2_mux2_2)
   2.7979 ^ load_slew22480/X (sg13g2_buf_16)
   3.0451 ^ remap20930/X (sg13g2_and2_2)
   3.3088 ^ rebuffer20810/Y (sg13g2_inv_8)
   7.8190 ^ u_pad_irq/pad (sg13g2_IOPadOut16mA)
   0.5140   slack (MET)

.. list-table:: chip, sign-off slack in ns
   :header-rows: 1

   * - figure
     - release_1.0
     - chip_input_diodes
     - chip_irq_tap
   * - setup, worst of func (slow)
     - +0.234
     - -0.189 (``irq``)
     - +0.216
   * - ``irq`` setup
     - +0.561
     - -0.189
     - +0.514
   * - hold, worst of both modes (fast)
     - +0.061
     - +0.066
     - +0.059

The flow's own timing still reads ``irq`` about 2 ns short after routing (the bond pads' plates, flow/README.rst), and its func ECO also reports ten output hold ends at the slow corner (``rpt_data``, worst -0.176 ns) that sign-off does not: they are timed against the forwarded clock ``clk_rpt_out`` with both corners loaded, where the generated clock's latency mixes the corners, as the sign-off tool's notes on closing warn. Sign-off times one corner at a time and found hold +0.059 ns at worst. The ECO's own hold repair did not act on them, since its rounds read each corner apart.

Whole run and record
--------------------

The whole chip run on ``chip_irq_tap`` (49 minutes, beside the antenna deck) passed 30 checks, DRC and LVS among them, and failed only ``record``: cell area 915,770 um2 against 934,692 recorded (-2.0%, the 678 diodes and the new netlist) and wire length 4.157 m against 4.381 m (-5.1%). Both levels' figures were recorded again with ``--only bench,size,placement,routing,power,slack,constrained,exceptions --record`` (runs ``lane_diodes_record`` and ``chip_tap_record``) before the release run.
