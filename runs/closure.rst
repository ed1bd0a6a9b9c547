Closure to release
==================

Both levels passed whole sign-off runs in the previous round (lane ``lane_fill``, chip ``chip_irq_budget``), but the lane failed the release bar on its control mutants, the chip's hold stood at +0.013 ns, and the flow's post-route timing read setup up to 0.35 ns better than sign-off. This record covers the fixes and the runs that checked them before the release run (runs/release_1.0.rst).

Lane mutants
------------

The lane's main bench is now its own testbench, and its control mutants went from 2 of 3 to 3 of 3, the whole draw from 27 of 30 to 29 of 30 (runs/lane_mutants.rst). "first is never reset" still survives, because no document gives the sums a value between a reset and the next ``first``. The chip's scores in ``chip_irq_budget`` were 93.3% of the whole draw and 95% of control mutants; the chip has no extra bench, so a release run draws and counts them the same way.

Extraction
----------

Sign-off scales its nominal extraction by 1.12 at the slow corner and 0.88 at the fast one, and reads the technology LEF's cut resistances; the flow read the nominal rules and the platform's cut values. The ECO now reads each corner as sign-off does, and on the same layout its 20 worst setup ends fell within 0.12 ns of sign-off's (pessimistic, at most 0.014 ns optimistic) and its 20 worst hold ends within 0.005 ns (runs/extraction.rst). The ECO's setup margin went from 0.4 to 0.1 ns, and its hold margin is 0.05 ns at the fast corner in both modes. The flow-only ``irq`` budget stays, because the router still counts the bond pads' plates into the pads' nets and reads ``irq`` 2.7 ns slower than sign-off.

Hold
----

The thinnest hold end was a shift-mode scan input fed from a converter pad:

.. code-block:: text

   slack  min  hold  0.013377  u_core.u_cnv_port.held_word[83]$_DFFE_PP_/SCD  cnv_data[1]     (chip_irq_budget, shift, fast)

The old ECO read it at +0.057 ns on its nominal extraction and left it alone. On the early spread it reads -0.054 ns, so the new shift ECO pads it together with 162 other ends below 0.05 ns. The next thinnest ends are now SRAM data inputs, the same in both modes:

.. code-block:: text

   slack  min  hold  0.206816  u_core.u_cnv_port.held_word[83]$_DFFE_PP_/SCD              (chip_spread_record, shift, fast)
   slack  min  hold  0.060711  u_core.u_hist1.g_macro.u_macro/A_DIN[21]                   (chip_spread_record, shift and func, fast)

.. list-table::
   :header-rows: 1

   * - figure
     - chip_irq_budget
     - chip_spread_record
   * - setup, func, slow
     - +0.166 ns
     - +0.234 ns
   * - hold, worst of both modes, fast
     - +0.013 ns
     - +0.061 ns
   * - ``irq`` setup
     - +0.602 ns
     - +0.561 ns
   * - cell area
     - 925,496 um2
     - 934,692 um2
   * - synthesis cells
     - 51,460
     - 51,353
   * - power (workload, typical)
     - 93.1 mW
     - 70.8 mW

The chip was synthesised again against the lane's new views, whose arcs now carry the slow corner's heavier wires, hence the small change in cells. The power figure fell because the lane's own power now comes from the lane's workload run rather than from the chip bench's lane 0, and the chip counts the lanes as their Liberty states. Both partial runs (``--only bench,size,placement,routing,power,slack,constrained,exceptions --record``) wrote the figures that the release run compares with. IR drop, antenna, electrical, DRC and LVS were not run on these layouts before the release run.

Antenna at the lane inputs
--------------------------

Not changed. The lane's abstract already carries each input pin's gate area (``ANTENNAGATEAREA`` on 113 inputs, as the abstract writer gives it); the router's antenna check judges the chip's wires into a lane by the abstract's own area ratio and finds nothing, while sign-off's counts the chip's Metal3 and Metal4 against the gate area alone. The 678 diodes beside the lane inputs therefore stay. Protecting the inputs inside the lane, so that the abstract gives each input a diffusion area, was not tried in this round; the next round did it (runs/lane_input_diodes.rst).
