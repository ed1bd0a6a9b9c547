================
First synthesis
================

The whole RTL was synthesized for the first time at the slow corner (1.08 V, 125 C), with the lane as its own level and as a black box at the chip, registers kept as written, no scan and no tie cells. Cells are standard cells; pads, SRAMs and lane instances are left out of the chip-level count.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Chip level
     - Lanes (1,683 each)
     - All levels
   * - 6
     - 61,921
     - 10,098
     - 72,019
   * - 8
     - 63,159
     - 13,464
     - 76,623
   * - 10
     - 64,692
     - 16,830
     - 81,522

Six lanes come nearest the 31,000 cells of the specification's rule, so the layout is built with ``LANES`` = 6 (``make LANES=8`` builds the other). Every choice is more than twice the target, and the chip level alone is 3.4 times its estimate of 18,000 cells, so the rule does not settle the question by itself. The lane, at 1,683 cells, is near its estimate of 1,600.

A build with the units kept apart (``LANES`` = 8, 64,019 cells with pads and macros) shows where the chip level's cells lie:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Registers' share of area
   * - ``detector``
     - 17,319
     - 265,518
     - 49%
   * - ``imm_tracker``
     - 15,059
     - 223,792
     - 48%
   * - ``doppler_rot``
     - 11,806
     - 136,115
     - 23%
   * - ``meas_assoc``
     - 9,108
     - 124,457
     - 41%
   * - ``rpt_port``
     - 3,345
     - 59,940
     - 61%
   * - ``spi_regs``
     - 2,429
     - 41,537
     - 59%
   * - ``corr_sched``
     - 1,330
     - 26,235
     - 67%
   * - ``hist_writer``
     - 1,077
     - 17,638
     - 54%
   * - ``cnv_port``
     - 867
     - 20,061
     - 71%
   * - ``clk_rst``
     - 132
     - 2,970
     - 69%
   * - ``merano_core`` glue (lane result OR, report multiplexers)
     - 1,471
     - 
     - 

The four large units hold 53,000 of the 63,000 cells: register arrays read through wide multiplexers (about 11,000 ``a22oi`` cells and 8,800 inverters) in the detector and the tracker, and the rotation's multipliers.

In the layout the counts grow further. Every register has a reset pin in this kit, so each register without a reset gets a tie cell: the floorplan gives 6,571 tied pins a tie cell each at ``LANES`` = 6, and the repair after placement removes 4,298 of them, whose loads a neighbour's tie cell serves. The scan swap adds about 15 um2 to each register.

The RTL has changed since. At the last layout run the chip level synthesized to 51,746 cells at ``LANES`` = 6 and the lane to 1,678, about 61,800 in all. The die was sized from the first synthesis (see ``flow/README.rst``), and its utilization is checked at every placement.

The chip's synthesis also reports a miss of 59 to 68 ns at ``clk_core``, on the path from ``cnv_data[i]`` to each lane's ``scan_in``. That path exists only because ``merano_core`` ties each lane's ``scan_in`` to ``scan_in[lane % 8]``, a converter pad; the layout restitches every chain, and the path is gone after placement. The build itself was not relaxed by it (FLOW-040 says the estimate did not hold it). Tying the lanes' ``scan_in`` to 0 in the RTL, as ``scan_out`` already is, would remove it.
