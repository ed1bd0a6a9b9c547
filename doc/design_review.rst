=============
Design review
=============

The plan was held against the requirements before design work began, and again later on worked cases. Each row gives a case that failed on the plan as it then stood, the change made, and the test or run that covers it. The status column says what the latest run of that test showed; it is updated with each landing.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 18 12

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R1
     - serious
     - With group-major pass order, bins 0 to 2 of one code ran back to back, so word 0 of ``u_peak`` for bin 1 was prefetched before bin 0 wrote its result back. A 900 peak in bin 0 was overwritten by 600 from bin 1.
     - Bin-major, group-minor pass order; a code's state is revisited ``G`` passes later and a pass prefetches only other codes' state.
     - testbench run ``r1_bins`` (strongest bin 0, 1 and 2 in turn, and a stronger bin in the lag that ends a hold), word for word against the model; detector assertion on pending write-backs
     - passes (testbench, commit 2d89eb3)
   * - R2
     - serious
     - Association of target ``t + 1`` used last ping's estimate, because its predict step ran only in its own turn. A converged track at 2 m/s coasted and was lost.
     - Each target's program is split into a predict half and an update half; predict(``t + 1``) runs before update(``t``) and its prediction and gate are stored for association.
     - testbench run ``r2_track`` (2 m/s over four pings or more), against the model
     - passes (testbench, commit 2d89eb3)
   * - R3
     - serious
     - The cross-code check looked only at declarations already made in the lag, so a ghost of a strong code in an earlier group was reported first and four ghosts filled the weak code's slots.
     - Declare no earlier than the second lag after the peak was held; keep the largest sum of each of the last eight lags; flag a declaration below a programmed fraction of another code's sum within one lag; association rejects flagged arrivals.
     - testbench run ``r3_crosscode`` (strong code in a later and in an earlier group than the weak one)
     - passes (testbench, commit 2d89eb3)
   * - R4
     - serious
     - ``rpt_clk`` and the divider had separate resets, so after a report-port reset alone ``rpt_clk`` rose 4.17 ns after each word change in half the cases, and a correlator reset could move the pass ends off the ``clk_rpt`` edge (latency 8).
     - One divider, reset only by the synchronised ``rst_n``; ``rpt_clk`` from a falling-edge register loading the divider's inverse; ``corr_sched`` and ``rpt_port`` take their phase from the divider.
     - testbench run ``resets`` (report-port and correlator resets alone in mid-traffic, then the ``rpt_clk`` phase and the exact seven-cycle latency); func-mode timing of the forwarded-clock outputs at both corners
     - passes: testbench, and sign-off timing of the routed chip in func mode at the three corners (run ``chip_util52``, runs/chip_signoff.rst)
   * - R5
     - serious
     - After reset ``u_peak``, ``u_cand`` and the track status words were read before anything wrote them, giving X on ``rpt_valid`` in four-state simulation and ghost tracks in silicon. A window within 509 samples of reset correlated unwritten history.
     - Clear sequences after ``rst_n`` and each block reset; no lag before 510 samples; no port accepts a transfer until the clear ends; per-ping fields cleared in blanking.
     - four-state simulation from reset with no control output unknown; testbench run ``resets`` (ping right after reset and after each block reset)
     - passes: testbench and the four-state check (runs/fourstate.rst)
   * - R6
     - serious
     - A tracking budget of 1,800 cycles a target finished at 121,400 to 123,670 cycles after the window's last sample, because the last lag had not been counted.
     - The window closes at the history write of its last sample; the last lag and the sweep are budgeted, and the tracker gets 1,700 cycles a target (specification, Throughput budgets).
     - testbench run ``workload``, figure ``track_cycles``
     - passes: 43,420 cycles (testbench, commit 2d89eb3)
   * - R7
     - serious
     - In scan shift with ``spi_cs_n`` high, the SPI shift registers were held in reset, so their part of the chain shifted zeros.
     - The chip-select reset term is ignored while ``test_mode`` is 1.
     - scan shift simulation through all eight chains with ``spi_cs_n`` high
     - passes: all eight chains shift 1,257 cycles with spi_cs_n high (runs/scan_shift.rst)
   * - R8
     - minor
     - A peak still in hold at the window's last lag was never declared, and a stale peak was declared as a ghost in the next window.
     - Close-out sweep of every code's word 0 when the last lag ends, and the per-ping clear.
     - testbench run ``r8_lastlag``
     - passes (testbench, commit 2d89eb3)
   * - R9
     - minor
     - Association took the earliest arrival in the gate before removing cross-code arrivals, so a ghost could hide the direct path.
     - Rejection first, then gating and the earliest arrival left.
     - testbench run ``r3_crosscode``
     - passes (testbench, commit 2d89eb3)
   * - R10
     - minor
     - The sizing rule could pick 7 or 9 lanes, which two rows can't hold, and nine lanes give the same number of groups as eight.
     - ``LANES`` is 6, 8 or 10.
     - first-synthesis run record with the cell count at each value
     - done (runs/first_synthesis.rst)
   * - R11
     - minor
     - The plan tied ``B_DLY``, which the single-port SRAMs lack.
     - Tie ``A_DLY`` only.
     - elaboration of ``sram_1p``
     - passes (design check and SRAM unit testbench)
   * - R12
     - minor
     - The die estimate of 2,230 um left out the bond pads and the seal ring.
     - Die is the core plus twice the core ring, pad cell, bond pad and seal ring: about 2,450 um.
     - chip floorplan run with pad ring and bond pads, held by the floorplan check
     - passes (floorplan check at placement); the die is 2,668 um at RTL freeze (runs/rtl_freeze.rst)
   * - R13
     - minor
     - With MISO launched on the rising edge, the first read bit was due on the edge that samples the last address bit, before a fetch through the core domain could finish.
     - Read frames have an eight-bit turnaround after the command.
     - testbench run ``spi`` (register and track reads at 10 MHz)
     - passes (testbench, commit 2d89eb3)
   * - S1
     - serious
     - A strong reply's own sidelobes (10,000 to 15,000 against a 255,000 peak and noise near 800) are declared as arrivals before the main peak, fill the code's four slots or win the earliest-arrival choice.
     - Keep each code's four strongest arrivals; reject an arrival below the sidelobe fraction of a stronger arrival of the same code within 508 lags, before gating.
     - testbench run ``sidelobes``
     - passes (testbench, commit 2d89eb3)
   * - S2
     - serious
     - A near transponder 20 times stronger than a far one gives a cross-correlation peak 200 lags before its main peak in the far code's correlator; the one-lag cross-code check can't see it, so it takes a slot and can update the far track.
     - At association, reject an arrival below the cross-code fraction of any other code's stored arrival within 508 lags.
     - testbench run ``farcross``
     - passes (testbench, commit 2d89eb3)
   * - S3
     - serious
     - A declaration one lag after the peak compared it with an incomplete maximum of the following lag, so the cross-code flag depended on the code number.
     - Declaration no earlier than the second lag after the peak was held (specification, Peak hold and declaration).
     - testbench run ``lagmax``
     - passes (testbench, commit 2d89eb3)

The review also noted that the four-magnitude stage is the tightest of the latency pipeline at the slow corner, that the SRAMs' address and data inputs need hold buffering at the fast corner, and that the rotator's sixteen multipliers are the largest uncertainty in the cell count. None of these is a fault; each is watched in the timing runs.
