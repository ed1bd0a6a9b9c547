==========================
Four-state reset check
==========================

``tests/fourstate/tb_fourstate.sv`` starts ``merano_chip`` from an unknown state in the simulator's four-state mode, holds ``rst_n`` low for its minimum of 500 ns with ``clk`` and ``cnv_clk`` running and the SPI idle, and then watches the pads for 3,000 core cycles. In reset, ``rpt_valid`` and ``irq`` must be 0; from the fifth cycle after the release, ``rpt_clk``, ``rpt_valid``, ``irq``, ``spi_miso`` and every bit of ``rpt_data`` must be known. It ends with ``FOURSTATE PASS``, or with ``$error`` lines and ``FOURSTATE FAIL``, and the simulator then exits 1. ``make fourstate`` runs it.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - the RTL of ``rtl/files.f``
     - ``FOURSTATE PASS``
   * - a copy of ``spi_regs.v`` whose ``irq_q`` holds its value in reset instead of clearing
     - ``FOURSTATE FAIL: 107 errors``, exit 1

The second row shows that the check fails on a control output left unknown after reset. It covers finding R5 of the design review together with the testbench's runs ``resets`` and ``random_start``. What it leaves out: outputs during a block reset (the testbench's ``resets`` run checks those) and the state of internal registers that reach no pad within the 3,000 cycles.
