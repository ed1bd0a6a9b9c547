============
Lane routing
============

The lane was taken from its placed database through the clock tree, global and detailed routing on Metal2 to Metal4, fill cells and an ECO stage to ``build/lane/final.def`` and ``final.gds``, and its views for the chip were written again from the routed database. Every layout and timing check of sign-off passed on the first routed lane, and again on the second, which is the one kept.

.. figure:: pictures/lane_route.png

   The routed lane: Metal2 (blue), Metal3 (green) and Metal4 (yellow) signals under the TopMetal1 supply straps.

Clock tree and ports
====================

Sign-off wants a buffer at every port, and the placed lane had none, so the clock-tree stage first puts an ``sg13g2_buf_2`` on each input and output (111 and 269). The tree then clusters eight sinks a leaf, for the libraries' fanout limit of 8, and the SDC is read again with ``::clock_tree_built`` set, so that the port budgets count from the registers' mean arrival before timing repair.

The tree stage's log gave 108 clock buffers, a latency of 675.4 to 796.9 ps (skew 121.5 ps), a largest slew at a register of 76.6 ps and 7,551 um of clock wire.

Routing
=======

Global routing uses Metal2 to Metal4, with 0.5 of Metal2 and 0.3 of Metal3 and Metal4 held back for the detailed router. Metal5 was not needed: the first routes overflowed 24 tracks on 21 gcell edges, which the router's own passes cleared, and the tightest gcells reached 88% of what detailed routing fills. The detailed route closed with no marker after two optimisation passes and mended two antenna violations with jumpers, and the ECO stage found nothing left to mend:

.. code-block:: text

   before setup_slack 2.520 hold_slack 0.054 setup_ends 0 hold_ends 0 slew 0 capacitance 0 fanout 0 antennas 0 wiring 0
   router markers 0

Runs
====

The first run repaired timing at the slow corner alone until the ECO stage. In the second every stage repairs at the slow and the fast corner together, which is what sign-off judges.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ns)
     - Hold (ns)
     - Cells (um2)
     - Sign-off
   * - ``lane_route``
     - +2.428
     - +0.048
     - 51,832
     - every layout and timing check passed
   * - ``lane_two_corners``
     - +2.536
     - +0.051
     - 52,293
     - the same; kept

Slack is sign-off's, on its own extraction, over both modes and the three corners.

Views
=====

The abstract of the routed lane first showed the lane's own Metal3 wire into each east pin as an obstruction that overlapped the pin. At the chip the router then kept its spacing from that obstruction on the pin itself, and left two Metal3 spacing markers at lane pins (``pins or wires hemmed in by obstructions``). The views stage now writes the abstract with a bloat factor of 1 and cuts every obstruction back from each pin by the layer's spacing (420 shapes); what lies there is the pin's own net. Each corner's Liberty is written in a session of its own, from the SDC without a driving cell.

Open
====

The last whole run, with the lane's configuration giving the chip bench its SRAMs and pads, passed 27 checks, power at 3.59 mW, the lane's IR drop and the record among them, and ended OPEN. Only mutants failed, which is the bench's and stands in ``signoff/pending``: of the 20 control mutants drawn, 3 were not equivalent, and the one that survived (``res_valid`` never reset) left 66.7% caught against 70%.

.. code-block:: text

   SIGNOFF OPEN lane (not signed off): 27 passed; open: mutants
   figures: ... power_mw=3.5879 period_ns=8.333 setup_slack_ns=2.5359 hold_slack_ns=0.05076

The lane was built once more with the ECO in two sessions, shift and then func, as the chip needs; both found nothing to mend on the lane and the final DEF came out the same.

Lane sign-off pass
==================

The lane's one survivor could not be caught from the chip's pins, because ``corr_sched`` keeps the lane's clock running through every reset, so ``res_valid`` reloads 0 at the first edge. The lane's own testbench (``tb/lane_tb.sv``), an extra bench of the lane's sign-off, gates the lane's clock in the cycle that shows a result and then resets the lane. It was seen to fail on copies of the RTL in which ``res_valid`` or ``ctl_stage2`` keeps its value through the reset, and the sign-off mutant check then caught both. The run of ``lane_gated_reset`` with ``--record`` gave the lane's first SIGNOFF PASS:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 148 s
   PASS  ir           2 of 2 items passed, 174 s
   SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``lane_two_corners``)
     - After (``lane_gated_reset``)
   * - control mutants caught
     - 66.7%
     - 100%
   * - all mutants caught
     - 90%
     - 96.7%
   * - lines and branches covered
     - 100%, 100%
     - 100%, 100%
   * - power
     - 3.59 mW
     - 3.87 mW, from the testbench's new activity
   * - IR drop
     - 0.105%
     - 0.113%

An extra bench does not count at a release (``signoff run --release``), where the control mutants stand at 66.7% by the chip testbench alone; the run above is not a release run.
