==========
RTL freeze
==========

The RTL is frozen at commit ``7fe924e``, the last change to ``rtl/``. Later changes to the RTL need a reason from a sign-off report, a review finding or a failing test, and each names that reason in its commit and in a run record here.

Last changes
============

The trial sign-off run of the chip (``chip_reset_nets_kept``, see the chip routing record) called for one change. The reset synchroniser gave the pad reset to the registers as ``(sync_q2 | test_mode) & rst_n``, so ``rst_n`` reached 1,609 reset pins outside the synchronisers with ``test_mode`` at 0, and the crossing check failed:

.. code-block:: text

   fail reset/rst_n: rst_n reaches u_core.g_lane[0].u_lane.rst_n, which is no flip-flop,
   ... and 1606 more

``sync_reset`` now selects between the second synchroniser stage and ``rst_n`` with a kit multiplexer on ``test_mode``. The pad reset still clears both stages at once, so assertion stays asynchronous, and in test mode the tester still drives every reset from the pad. The unit testbenches, the four-state reset check and the chip testbench pass on it, and the crossing check of the next whole run (``chip_first_whole``) failed only on one crossing that was not yet listed, which passed once listed (12 of 12 items).

The runs before the freeze had called for two more, both made before this one: every register takes the reset from an arbitrary start state (``756f87b``), and the converter word is written into constant slices of the assembly register, where synthesis and the simulator had read a variable slice differently (``f8098bc``).

Outline at freeze
=================

Utilization is the cell area of all levels and the SRAMs over the core area, measured after placement. Placed on the first outline, the frozen RTL held 2,052,466 um2 (run ``chip_freeze_place``), 53.1% of that core. At 52% the outline is:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - core
     - 1,987.20
     - 1,988.28
     - 3,951,110
   * - die
     - 2,668.00
     - 2,668.00
     - 7,118,224

Placed on that core (run ``chip_util52``) the design holds 2,052,049 um2, 51.9%.

Open at freeze
==============

The cell count is about twice the plan's 31,000 (61,477 at synthesis), inside the specification's size bar. The mutants that survive the testbench are a matter of the testbench, not the RTL, and are listed in ``signoff/pending``.
