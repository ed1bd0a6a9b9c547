===========
Release 2.4
===========

Release 2.4 is a new layout of the chip from RTL that mends five faults: a cross-code flag read from a lag that was never computed, an SPI frame decoded after the ``rst_n`` that cut it, the measurement queue at ten lanes, and two hand-overs between units that a block reset cut. Release 2.3's change (a write outside the writable set sets ``ACCESS_ERROR``, ``VERSION`` 0x0306) is now in the sources. The lane is release 2.2's, byte for byte, and the chip holds its mended copy. The register map and ``VERSION`` are unchanged.

The figures below are from the layout runs and their sign-off; the release run follows in its own section.

The faults
==========

Each fault was mended at its cause, and each has a test that fails on the RTL of release 2.3's sources (commit 663f560) and passes on the mended RTL. The failing lines below are from those runs.

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
     - Test
     - Before the mend
   * - Cross-code flag from a lag that was never computed
     - ``det_cross_code`` kept the lag maxima in eight entries by lag modulo 8 and never checked which lag an entry held
     - each entry keeps bits 13:3 of its lag and counts only on an exact match (88 registers, an 11-bit compare beside the sum compare)
     - case ``crosscode_lastlag``: a peak in the window's last lag with a six times stronger code eight lags earlier (sweep declaration), and the pair seven lags apart with the lag after the peak skipped by ``OVERRUN`` (pass declaration)
     - sweep report word 0 ``1d00`` against ``1500``, pass report ``1900`` against ``1100`` (flag set)
   * - SPI frame held across ``rst_n``
     - ``rst_spi_n`` followed ``rst_n`` up while ``spi_cs_n`` was still low, and the slave took the next edge as edge 1
     - ``spi_armed_q`` (core clock, cleared by the core reset) is set once ``spi_cs_n`` has been seen high through ``u_sync_select``, and ``rst_spi_n`` needs it; the host keeps ``spi_cs_n`` high for 50 ns after ``rst_n`` before its first frame
     - ``tb_spi``: frames cut by ``rst_n`` after 0, 7, 12 and 23 edges, then the edges of a write of ``IRQ_MASK``, a write to ``ID``, a read and a write of ``CTRL``; nothing may change and ``spi_miso`` stays low
     - 10 errors, among them ``IRQ_MASK 00ff``, ``EVENTS 0080``, ``CTRL 0003`` and ``miso 1 at edge 18 of the cut frame``
   * - Measurement queue at ten lanes
     - ten declarations a pass need 310 cycles of measurement against a pass of 256, and the queue held eight
     - the queue's depth is a parameter from the burst bound in the detector notes: 8 at six and eight lanes, 19 at ten
     - ``tb_detector`` built with ``LANES`` 10: every code peaks on one lag and the bin-2 passes of all groups declare, with ``meas_assoc`` taking the requests
     - ``burst of every group: 8 measurement overflows``
   * - ``RST_TRK`` during a track report
     - ``rpt_port`` sent words 1 to 7 of a track report live from the tracker's registers, which ``RST_TRK`` clears
     - words 1 to 7 are copied into the report record (widened from 78 to 112 bits) as the report starts
     - case ``track_report_reset``: ``RST_TRK`` lands on word 4 of target 2's report in the second ping
     - ``2102 ffff ec09 ffff 0000 0000 0000 0000`` against ``2102 ffff ec09 ffff f443 0000 256a 0002``
   * - ``RST_CORR`` during a tracker update
     - the engine read ``assoc_x``, ``assoc_y`` and ``assoc_z`` from ``meas_assoc`` during the update program, and ``RST_CORR`` clears them
     - the sequencer captures them with ``assoc_found`` at ``assoc_done`` (72 registers); a reset before ``assoc_done`` restarts the association after the candidate clear, so the target coasts
     - case ``track_update_reset``: ``RST_CORR`` set about 1,000 cycles after target 1's report and held for about 1,000 cycles; target 2's report must be the whole update or the coast
     - ``2102 ffff fe5a ffff ff01 0000 0330 0002``, updated with its axes pulled towards zero

The two hand-over faults share a cause, so every hand-over between units with different block resets was read:

.. list-table::
   :header-rows: 1

   * - Hand-over
     - Before
     - Now
   * - prediction, gate and target read by ``meas_assoc`` (``RST_TRK``)
     - read through the association, which ran on with target 0 and a zero gate after the tracker's reset
     - a request that falls before ``assoc_done`` ends the association with no further write-back and no ``assoc_done``
   * - track report read by ``rpt_port`` (``RST_TRK``)
     - words 1 to 7 read live
     - copied as the report starts
   * - measurement read by the tracker (``RST_CORR``)
     - read live during the update program
     - captured at ``assoc_done``
   * - template and track accesses of ``spi_regs`` (``RST_CORR``, ``RST_TRK``)
     - whole: a block reset comes only from a ``CTRL`` write, which ``spi_regs`` makes only with no access in flight, accesses while a reset is held are refused, and read data is captured with its acknowledge
     - unchanged

The new cases run inside three of the system testbench's twelve runs (``r2_track``, ``r8_lastlag,lagmax`` and ``code_en_ghost``), each with the converter seed that the run had before. ``track_report_reset`` and ``track_update_reset`` time their resets by waits measured on the RTL, so each was run once more on the integrated RTL with its own mend taken back and every other mend in place: with ``rpt_port`` of release 2.3 the run fails (``report 20 was not expected``), and with the tracker's sequencer and engine of release 2.3 it fails (``expected report 22: 2203 ffff ecb6 ffff ed86 0000 2b72 0002``). Both pass with the mends.

Layout
======

The chip was laid out again from the floorplan on, with release 2.2's outline, pads, macro and lane places, grid, spares, scan plan and flow. Synthesis gives 43,541 cells at the chip level against release 2.3's 43,147 for its patched RTL, with 1,132 clock gates for 5,311 bits, which the layout joins into 755 bank gates.

The first layout (run ``chip_r24_a``, commit 52168a9) passed chip sign-off with 30 checks, but the own register skew check read 0.326 ns against its bound of 0.25 ns. Its report put lane 3's 548 registers at 2.080 to 2.202 ns against 2.244 to 2.407 ns for every other group, and the routed balancing had named lane 3's clock pin the earliest sink in all eight rounds without moving it. After the tree, ``chip_clocks.tcl`` had hung ``u_cand``'s clock pin on ``clknet_leaf_8__02193_``, the net of lane 3's clock pin, because that net's early arrival suited the SRAM's target. The balancing holds a net that carries a hung pin as it is, so lane 3 could no longer be delayed. The hung pins now take no tree net that clocks a lane or an SRAM. On the second layout (run ``chip_r24_b``) the lanes' clock pins lie within 0.026 ns of each other after the routed balancing, which ends at a spread of 0.235 ns, and the own check reads 0.232 ns.

Sign-off of the second layout (``--record`` without the decks) then failed its electrical check on two pins. ``u_cand``'s clock pin and the forwarded clock's inverter had both been hung on ``clknet_leaf_6__02193_``, which took it to nine loads against sign-off's eight, because the list of tree nets was taken once with up to eight pins each. A pin is now hung only on a net with fewer than eight loads at that moment. The report register ``station_data[15]`` drove its scan link to the detector at 312 fF against 300 fF at the slow corner, which the flow reported but its routed repair left. The routed ECO stage already put a buffer beside a macro output over its load limit, and now does so for any cell output, the pads' aside. The third layout (run ``chip_r24_c``) was built again from synthesis at the release run's four threads, since the candidates had been built at eight. Every check passed, and the own register skew check read 0.211 ns. Its shift hold was +0.037 ns at the fast corner, below the +0.051 ns floor, from ``spi_cs_n`` into the new chip-select synchroniser, a path that only the mended RTL has. The shift ECO had put a delay cell on the pad's net and read +0.206 ns, but the func ECO's repair then made that cell a ``sg13g2_buf_8``. The pads' delay cells now keep their size in the func ECO, which gave the release layout from the same placement and tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.3 (ECO on release 2.2)
     - First layout (``chip_r24_a``)
     - Release 2.4
   * - func setup, hold (ns)
     - +0.146, +0.067
     - +0.236, +0.064
     - +0.275, +0.059
   * - register skew, own check (ns)
     - 0.216
     - 0.326
     - 0.211
   * - clock tree: buffers, gates
     - 1,642, 716
     - 1,798, 761
     - 1,795, 761
   * - workload power, clock network (mW)
     - 69.30, 6.38
     - 69.93, 7.14
     - 69.94, 7.17
   * - cells at synthesis, cell area (um2)
     - 43,147, 894,969
     - 43,541, 912,473
     - 43,541, 909,301


Release run
===========

The release is commit 7b98695. One ``make signoff RUN_NAME=release_2.4`` in a fresh clone with an empty build folder passed every step in 2,767 s, and its chip layout is the fourth layout's, byte for byte (final DEF abb419bc, GDS f334d3ac; lane DEF 43f32c67, GDS ff94e669, mended lane GDS 7022f1dc). CI passed 10 of 10 at the same commit in 856 s by its parts.

.. code-block:: text

   lane-final            29 s
   chip-final           828 s
   lane-signoff          43 s     SIGNOFF PASS lane: 28 passed
   lane_mended-signoff   42 s     SIGNOFF PASS lane_mended: 28 passed
   chip-signoff        1509 s     SIGNOFF PASS chip: 31 passed; not applicable: frozen, rebuilt, faults
   own-checks            15 s     flat timing passing, register skew 0.211 ns, IR VDD 1.005% added
   clock-gating          29 s     1,275 registers behind unit gates, 5,311 behind 755 bank gates
   fourstate              0 s
   model-units          190 s     the model, the cases and every unit bench, the ten-lane detector among them
   lockstep              62 s     18 of 18 cases and 3 of 3 testbench runs
   scan-shift             2 s
   bus-plan, pad-list, release-reports, clock-power, handoff   18 s
   total               2767 s

The mends' registers sit mostly behind the unit gates of the tracker, the detector and the report port, and the clock tree there grew with them (``make clock-power``, runs/clock_power.txt):

.. code-block:: text

   level                                           2.2 cells     mW      2.4 cells     mW
   trunk: to the unit gates, over 256 registers           32   0.780             27   0.685
   branches ahead of every gate                          159   2.417            152   2.228
   unit and bank clock gates                             716   0.666            761   0.702
   behind a unit gate, ahead of bank gates               424   2.360            526   3.397
   leaves behind bank gates                              974   0.082           1037   0.081
   other clocks (converter, SPI)                          55   0.071             55   0.073
   clock network (sign-off clock group)                 2360   6.376           2558   7.167

Failed or unchecked
===================

- ``track_update_reset`` makes both of target 2's outcomes optional lines, so a chip that sent neither report for target 2 would pass it.
- The ten-lane burst runs in the detector's unit bench, whose ``meas_assoc`` has its association inputs tied off; no system run is made at ten lanes, since the chip is built with six.
- The SPI fault is tested in ``tb_spi`` (``clk_rst`` and ``spi_regs``), not in the system testbench, which cannot hold ``spi_cs_n`` low across its reset.
- The queue bound covers the burst of pass declarations. The close-out sweep declares a code every 5 cycles and can still fill the queue and set ``MEAS_OVERFLOW``, as before.
- ``RST_TRK`` in the four cycles of the association's write-back can leave some outcome bits written; they record the association and change no result.
- The system testbench's runs take about 57 s in sign-off's build against its 40 s note.
- Sign-off's mutant check has a new survivor, the chip-select synchroniser's output inverted. It arms the SPI side once ``spi_cs_n`` is seen low, which the system testbench cannot tell apart, since it never holds ``spi_cs_n`` low across ``rst_n``. The SPI unit bench fails on it, with 10 errors, and ``make mutant-units`` checks that in CI.
- The clock tree has 1,795 buffers against release 2.2's target of 1,751, and the clock network draws 7.17 mW and the workload 69.94 mW against release 2.2's targets of 6.31 and 69.18 mW. No attempt was made to give them back.
- The kit's full DRC deck was not run on this GDS.
