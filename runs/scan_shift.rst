=====================
Scan shift simulation
=====================

``tests/scan/tb_scan_shift.sv`` shifts patterns through the eight stitched scan chains of the placed chip. The netlists are written from ``build/chip/3_place.odb`` and ``build/lane/3_place.odb`` with ``flow/write_netlist.tcl``, so the six lanes are instances of the placed ``corr_lane``. The simulator runs them in four states with the kit's cell models (timing paths and checks left out), the kit's behavioural SRAM models and the pad models of ``tests/models``. ``test_mode`` and ``scan_en`` are 1, ``clk`` runs at 40 ns and ``spi_cs_n`` is held high throughout, which is the case of finding R7 of the design review.

After eight cycles of ``rst_n`` low, chain ``i`` is driven on ``cnv_data[i]`` and read on ``rpt_data[i]`` for 6,541 cycles: zeros, a walking one, alternating bits and pseudo-random bits, each phase 1,321 cycles long. The one enters chain ``i`` at cycle ``8 i`` of its phase and the alternation is offset by ``i``, so two crossed chains show up as wrong lengths. A chain passes if the one comes out exactly once, after its expected length in shift cycles, and if every bit at ``rpt_data[i]``, from the arrival of the first driven bit to the end, is known and equal to the bit driven that length earlier. The run ends with ``SCAN PASS`` or with ``$error`` lines and ``SCAN FAIL``, and the simulator then exits 1.

``make scan-shift`` writes the netlists and the expected lengths into ``build/scan`` and runs the testbench, in 20 s.

Chain lengths
=============

``tests/scan/chain_lengths.py`` takes the expected lengths from the placement logs. A lane counts with its own chain of 548 registers. Chain 0 also holds the one falling-edge register, which takes its data half a cycle after the rising-edge head and hands it on half a cycle later, so it adds no cycle.

.. list-table::
   :header-rows: 1

   * - Chain
     - Cells in the placement log
     - Lane
     - Expected (cycles)
     - Measured (cycles)
   * - 0
     - 711, one falling-edge
     - 0
     - 1,257
     - 1,257
   * - 1 to 5
     - 710
     - 1 to 5
     - 1,257
     - 1,257
   * - 6, 7
     - 1,257
     - none
     - 1,257
     - 1,257

Results
=======

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - placed netlists
     - ``SCAN PASS: 8 chains, 6541 shift cycles``, every chain 0 wrong and 0 unknown
   * - copy with the ``scan_in`` of lane 3 tied to 0 (link cut)
     - ``chain 3: walking one seen never``, ``SCAN FAIL: 2 errors``, exit 1
   * - copy with the ``scan_in`` links of lanes 2 and 3 exchanged
     - ``chain 2: 1265 shift cycles, expected 1257``, ``chain 3: 1249 shift cycles, expected 1257``, ``SCAN FAIL: 4 errors``, exit 1
   * - copy with the 66 scan registers of the SPI slave held in reset
     - ``chain 7: walking one seen never``, ``SCAN FAIL: 2 errors``, exit 1

The bad inputs were made by editing copies of ``build/scan/chip.v`` and run with the same command as the make target. The last one has the shape of finding R7, and shows that chain 7 carries the SPI slave's registers through to ``rpt_data[7]`` with ``spi_cs_n`` high. The routed netlists, written in the same way from ``final.odb`` of both levels, also gave ``SCAN PASS`` with the same lengths. That run was made from the command line and is not a make target.

Not covered
===========

The simulation has zero delays, so shift timing is left to the static analysis of the shift mode. Capture (``scan_en`` at 0 in test mode), the functional paths through the chain multiplexers and the SRAMs' own test logic are not exercised. The target is not yet a part of ``make ci``.
