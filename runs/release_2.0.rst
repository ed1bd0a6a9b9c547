===========
Release 2.0
===========

Release 2.0 is commit 099b525: release 1.2's function with clock gating throughout, on a new base. One ``make signoff RUN_NAME=release_2.0`` from a fresh clone with an empty build folder (started 10:50:46, 2,197 s) rebuilt both levels to GDS and gave SIGNOFF PASS with ``--release`` for the lane (28 checks) and the chip (31 checks). The own checks, the gate count, the four-state check, the lock-step run, the scan shift of the routed netlists, the bus plan, the pad list, the release reports and the hand-off views followed and passed. CI passed 10 of 10 in a fresh clone with an empty HOME in 950 s. The lane is release 1.1's, byte for byte (final DEF md5 43f32c67); the chip's final DEF is dd695fa5 and its GDS 0b0a1bba, equal to the build of run ``chip_r20_record``.

.. code-block:: text

   lane-final 20 s, chip-final 457 s, lane-signoff 67 s, chip-signoff 1546 s, own-checks 25 s, clock-gating 10 s,
   fourstate 0 s, lockstep 49 s, scan-shift 3 s, bus-plan 4 s, pad-list 1 s, release-reports 1 s, handoff 14 s

Timing
======

Worst slack of the chip's sign-off in ns; the clock-gating checks that the timer infers at every gate are among the setup and hold checks. The figures are those of the release run's sign-off report (``report.json``, as the report excerpts give them). Four of them were first written here from an earlier run and were corrected in release 2.1: func typical +3.122, func fast +3.408, shift slow +16.590 and shift typical +17.913 ns.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow
     - +0.127 (``u_hist0`` to the rotator's capture)
     - +0.134
   * - func
     - typ
     - +2.954
     - +0.087
   * - func
     - fast
     - +3.282
     - +0.051
   * - shift
     - slow
     - +13.306 (``spi_miso``)
     - +0.134
   * - shift
     - typ
     - +17.459
     - +0.087
   * - shift
     - fast
     - +18.651
     - +0.026 (``cnv_chan[1]`` to ``u_cnv_port.assembly[8]``)

The lane keeps +2.529 setup and +0.052 hold. Flat timing across both levels reads func setup +0.120 ns and hold +0.134 ns at the slow corner and passes at both corners in both modes.

Power, cells and area
=====================

Sign-off's power on the workload is 69.18 mW against 102.77 mW for release 1.2. Of the chip level's 36.21 mW (each lane counts with the 5.495 mW of its own run), ``flow/power_share.py`` gives SRAMs 11.74, pads 7.46, registers 6.14, clock tree buffers 5.39, logic and repair buffers 4.49 and clock gates 0.99 mW, so the clock tree with its gates is 6.38 mW, 17.6% of the chip level. Cells and area by unit before and after are in the RTL freeze record: 51,796 cells and 752,751 um2 at synthesis for release 1.2's chip level against 42,972 cells and 702,378 um2.

Gated registers by unit (``make clock-gating`` on the synthesised netlist):

.. code-block:: text

   unit                  total  unit gate  bank gate  ungated (exempt class)
   u_core.u_cnv_port       290          0         97  193 (converter capture, synchronisers, no enable)
   u_core.u_corr_sched     358          0        198  160 (no enable, small groups)
   u_core.u_detector      2226        474       1752    0
   u_core.u_doppler_rot    386        354         32    0
   u_core.u_hist_writer    194          0        193    1
   u_core.u_imm_tracker    951        274        677    0
   u_core.u_meas_assoc    1084        132        952    0
   u_core.u_rpt_port       743         26        717    0
   u_core.u_spi_regs       591          0        504   87 (SPI shift, synchronisers, small groups)
   u_core, u_clk_rst        48          0          0   48 (synchronisers, divider, no enable, small groups)
   all                    6871       1260       5122  489, none failing

Clock tree
==========

The tree of ``clk_core`` has 6,912 sinks (1,096 bank gates, 5 unit gates, the ungated registers and the SRAM clock pins), 1,792 buffers in up to 13 levels, latencies of 1.53 to 2.79 ns at the slow corner, and a largest slew of 86 ps at a register. Bank gates hold 3 to 5 registers each (median 5). The registers arrive over 0.96 ns by the timer, derates included, against the tree builder's bound of 0.25 ns, which it keeps within branches but not across gated and ungated ones. Port skew passed at every corner (``clk_rpt`` 0.046 ns at most against 0.5).

Outline and utilization
=======================

The die is 2,654 um square (7,043,716 um2), the core 1,973.76 x 1,973.16 um. The own utilization check reads 51.9% placed and 53.8% routed. Static IR drop is 0.842% on VDD and 0.766% on VSS at the chip, 0.157% and 0.060% in the lane, 0.999% added on VDD, and the grid's currents are within the LEF's limits.

Verification
============

The locked bench passes 17 of 17 with lag 8,464, track 43,420 and latency exactly 7, also on the routed netlist (gatesim, 24 of 24). Coverage is 95.1% of lines and 91.6% of branches; mutants 90% of all and 100% of control. Three survive: ``meas_active`` stuck at 1 in the measurement gate's enable (a gate held open changes no output; the gate's unit bench fails on it), ``serial_mult``'s step count ``count + 1`` with a bit of its constant inverted, and ``sync_q1`` of the SPI request synchroniser without reset. The lock-step run matched 14 of 14 cases in every cycle.

What failed or went unchecked
=============================

- The tree's skew bound across gated and ungated branches, and the common clock path on the rotator, lane and detector buses beyond placing each unit's gate among its cells.
- Shift hold at the converter pads closes only by 362 delay cells that the routed stage inserts where hold repair stopped.
- The chip's extra DRC rules (not run at a release of over 10,000 cells) and the stricter antenna deck were not run on this GDS.
