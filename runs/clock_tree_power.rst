====================================
Clock tree power after release 2.4
====================================

Release 2.4's layout drew 7.17 mW in the clock network and 69.94 mW on the workload, with 1,795 buffers, inverters and delay cells on clock nets. Of the rise against release 2.2, 1.04 mW and 102 cells lay behind the unit gates and ahead of the bank gates, and 2.69 of that level's 3.40 mW were in the detector, whose unit gate passes the clock for 72% of the workload. Every attempt below was built from release 2.4's placement (build folder of the release run, ``chip/3_place.odb``) at four threads, and the flow of release 2.4 rebuilt its tree byte for byte (``4_cts.def`` aa4fc11c).

Cause
=====

The tree builder puts a bank gate that has two buffer levels behind it one level nearer the root than its other sinks, and the clock sizing then joins those two levels. After sizing, 750 registers behind the detector's bank gates lay at 2.24 to 2.39 ns against the balancing's band of 2.392 to 2.532 ns, and the detector's ungated registers lay up to 2.745 ns. The tree-stage balancing delayed each early gate by a delay cell ahead of it and sped the late branches by upsizing their drivers, so that at the tree stage 167 of the 508 cells behind the unit gates were delay cells (96 in the detector) and 95 were upsized, 50 of them to ``sg13g2_buf_16``. Both kinds switch with the unit's clock. The balancing's moves of late units, estimated without the load of their new wire, also made the rounds go up and down (0.606, 0.465, 0.544, 0.437, 0.492, 0.368 ns).

Changes
=======

- A delay cell for an early subtree below a clock gate goes behind the gate, driving the gate's loads, where the clock runs only while the gate is enabled.
- A move of a late unit whose sinks, or whose new net's other sinks, come out later is taken back.
- A size that brings an early subtree into the band is taken before a delay cell, and a bank gate's leaf buffers are tried at each size.
- Setup repair at global route keeps the design repair's buffers (``-skip_buffer_removal``). With buffer removal, runs a4 and a6 left an ``sg13g2_xnor2_1`` driving 0.193 pF at 2.47 ns of slew and another output at 3.34 ns against 2.507, which the ECO, sizing cells only, could not mend.
- The routed ECO buffers an output over its slew limit as it does one over its load limit.

``make clock-power-estimate`` judges a tree at the tree stage or global route with the activity of a sign-off run. It read 7.40 mW on release 2.4's databases, against 7.17 mW at sign-off.

Attempts
========

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Behind the unit gates at the tree stage
     - Estimate (mW)
     - Tree stage and routed spread (ns)
     - Sign-off clock network / workload (mW)
     - Own skew (ns)
     - Setup / hold (ns)
     - Buffers
   * - a0
     - release 2.4
     - 508: buf_4 305, buf_8 121, buf_16 74, buf_2 8
     - 7.40
     - 0.348, 0.503 to 0.218
     - 7.167 / 69.937
     - 0.211
     - +0.275 / +0.059
     - 1,767, 1,795
   * - a1
     - delay cells behind gates
     - 350: buf_4 173, buf_8 106, buf_16 68, buf_2 3
     - 6.78
     - 0.925 (moves in round 5)
     - not carried on
     -
     -
     - 1,741
   * - a2
     - gates placed a level up keep two levels (not kept)
     - 487: buf_4 285, buf_8 122, buf_16 72, buf_2 8
     - 7.30
     - 0.357
     - not carried on
     -
     -
     - 1,832
   * - a4
     - a1 and moves taken back
     - 364: buf_4 197, buf_8 106, buf_16 59, buf_2 2
     - 6.50
     - 0.330, 0.429 to 0.232
     - 6.379 / 69.125
     - 0.235
     - -0.023 / +0.057
     - 1,754, 1,771
   * - a6
     - a4 and sizes before delay cells
     - 362: buf_4 199, buf_8 108, buf_16 53, buf_2 2
     - 6.51
     - 0.330, 0.429 to 0.207
     - not signed off (ECO setup -2.255)
     -
     -
     - 1,746, 1,758
   * - a8
     - a6, buffers kept at global route, slew buffers in the ECO
     - as a6
     - 6.51
     - 0.330, 0.410 to 0.215
     - 6.303 / 69.115
     - 0.260
     - +0.242 / +0.061
     - 1,746, 1,758

The estimate is that of the global route, or of the tree stage where no global route was run. Setup is func at the slow corner and hold the worst of both modes, from sign-off. Run a8 is the committed flow: its tree is run a6's, its routing and routed balancing run a7's, and its ECO stages were run again with the last change. The committed flow run from the placement in one folder (run a10) gave run a8's final DEF byte for byte (04b2151c). Sign-off of run a8 (``--only power,clocks,slack,electrical,routing``) passed every check. By level (``flow/clock_power_split.py``):

.. code-block:: text

   level                                                 cells      mW  share  cells by kind
   trunk: to the unit gates and over 256 registers          26   0.669  10.6%  buf_16 15, buf_4 3, buf_2 3, buf_1 3, buf_8 2
   branches ahead of every gate                            130   2.163  34.3%  buf_4 57, buf_8 43, buf_16 26, buf_1 2, buf_2 1, inv_4 1
   unit and bank clock gates                               761   0.702  11.1%  slgcp_1 761
   behind a unit gate, ahead of bank gates                 371   2.583  41.0%  buf_4 195, buf_8 103, buf_16 62, buf_1 8, buf_2 3
   leaves behind bank gates                               1178   0.113   1.8%  buf_4 953, buf_16 152, buf_8 46, buf_2 18, buf_1 9
   other clocks (converter, SPI)                            55   0.073   1.2%  buf_16 53, mux2_2 2
   clock network (sign-off clock group)                   2521   6.303

Failed or unchecked
===================

- The own register skew check reads 0.260 ns on run a8 against its bound of 0.25 ns. Lane 3's registers end at 2.448 ns, 0.06 ns after the other lanes', while the routed balancing had ended at 0.215 ns with lane 3's clock pin already on a ``sg13g2_buf_16``. Run a7, the same routed chip before the ECO's slew buffer, reads the same 0.260 ns, so the gap lies between the routed balancing's reading of lane 3 (its pin on the flow's extraction plus the insertion delay of the lane's view) and the flat lane on sign-off's parasitics, not in the ECO. Run a4 met the bound at 0.235 ns. A stop of the routed balancing at 0.20 ns (run a9) reached 0.207 ns, left seven wiring faults and shift hold at -0.050 ns, and was not kept.
- The tree has 1,758 buffers against the bound of 1,751. The 157 delay cells behind the bank gates are the most of them.
- Only the power, clocks, slack, electrical and routing checks of sign-off were run, on release 2.4's netlist. The netlist of items 1 and 2 has not been laid out with this flow.
