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


Release 2.0
===========

The RTL of release 2.0 is frozen at commit ``b2f4764``. It has release 1.2's function, with the five unit clock gates and their enable registers, and with the SPI configuration registers and the converter sample word loading on enables that come from core-domain registers only, so that synthesis can give them bank gates. The locked testbench gives the figures of release 1.2 on it (lag 8,464 cycles, track 43,420 cycles, latency exactly 7). ``LANES`` stays 6: the chip level fell from 51,796 to 42,972 cells at synthesis, and the lag of 8,464 cycles at six lanes leaves the specification's 10,000 with 15% in hand, so a seventh lane buys nothing that is asked for.

Synthesis gives 1,096 bank gates for 5,122 register bits, of which none keeps a multiplexer; 184 bits lie in groups of fewer than four. The own check of gated registers (``make clock-gating``) counts 1,260 registers behind unit gates, 5,122 behind bank gates and 489 ungated, all in exempt classes (10 synchronisers, 188 converter capture, 64 SPI shift, 2 divider and ``rpt_clk``, 161 without a load enable, 64 in small groups).

Cells and area by unit at synthesis, release 1.2 (the ECO's synthesis of its RTL) beside release 2.0. The table is written by ``flow/unit_area.py``, which counts a cell that synthesis named after no register into the unit of the nearest named cell that it drives; pads, SRAMs and lanes are left out, and ``top`` holds the logic between the lanes and the core's units.

.. code-block:: text

   unit                           1.2 cells           1.2 um2     1.2 gates         2.0 cells           2.0 um2     2.0 gates
   --------------------------------------------------------------------------------------------------------------------------
   top                                1,159            11,796             0             1,158            11,705             0
   u_core                                 0                 0             0                43               679             0
   u_core.u_cg_det                        0                 0             0                 2                36             1
   u_core.u_cg_meas                       0                 0             0                 2                36             1
   u_core.u_cg_rot                        0                 0             0                 2                36             1
   u_core.u_cg_rptq                       0                 0             0                 2                36             1
   u_core.u_cg_trk                        0                 0             0                 2                36             1
   u_core.u_clk_rst                     134             2,932             1               136             2,950             1
   u_core.u_cnv_port                    883            20,102             0               792            18,845            20
   u_core.u_corr_sched                1,347            26,464             0               995            24,470            44
   u_core.u_detector                 13,461           212,148             0             9,924           189,650           372
   u_core.u_doppler_rot               9,955           113,429             0             9,933           113,678             8
   u_core.u_hist_writer               1,071            17,609             0               665            15,061            39
   u_core.u_imm_tracker               8,498           115,073             0             7,470           109,404           145
   u_core.u_meas_assoc                9,062           125,420             0             7,359           115,544           199
   u_core.u_rpt_port                  3,435            60,293             0             1,763            49,869           148
   u_core.u_spi_regs                  2,791            47,486             0             2,724            50,342           121
   all                               51,796           752,751             1            42,972           702,378         1,102

Outline at freeze
-----------------

Placed on the outline of release 1.1 (run ``chip_r20_place``, spare groups included), the frozen RTL held 2,025,304 um2: 860,379 of chip-level cells, 6 x 47,496 of lane cells and 879,951 of SRAMs. At 52% that is a core of 3,894,815 um2. The core is 4,112 sites by 522 rows, 1,973.76 x 1,973.16 um (3,894,622 um2), with its corner at (340.32, 340.20) as before, and the die is 2,654 um square (7,043,716 um2, 74,508 um2 less than release 1.2's).
