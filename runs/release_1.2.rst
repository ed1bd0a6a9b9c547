Release 1.2
===========

Release 1.2 of MERANO-TRK is the commit ``1686941``. It adds the code enables (``CODE_EN0`` to ``CODE_EN3``, ``VERSION`` 0x02) as a functional ECO on the routed chip of release 1.1, commit ``dd047d9``, which stays the frozen base: its RTL, testbench, cases and scripts are unchanged, and make rebuilds its layout byte for byte (final DEF md5 ``fe9855ad`` for the chip, ``43f32c67`` for the lane). The ECO is recorded in runs/eco_code_enable.rst.

The release run built it from a fresh clone of that commit with an empty build folder, in one ``make signoff RUN_NAME=release_1.2`` on this machine (15 cores, four router threads), started at 05:05:03 UTC and ended after 4,175 s. Every step passed: lane, chip and ECO were rebuilt to GDS, all three gave SIGNOFF PASS with ``--release``, and the own checks, the four-state check, the ECO's unit benches, the scan shift of the ECO's netlist, the bus plan, the pad list, the release reports and the hand-off views followed from the same build folder. The ECO's final DEF (md5 ``986c814a``) and GDS (``7e365b42``) are the same bytes as in the two earlier runs below.

Steps and times
---------------

.. code-block:: text

   # release release_1.2 at commit 1686941, started 2026-12-24 05:05:03, wall time of each step
   lane-final            19 s
   chip-final           418 s
   eco-final            306 s
   lane-signoff          41 s
   chip-signoff        1488 s
   chip_eco-signoff    1764 s
   utilization-base       3 s
   own-checks            27 s
   fourstate              0 s
   eco-units             64 s
   scan-shift            23 s
   bus-plan               5 s
   pad-list               1 s
   release-reports        0 s
   handoff               16 s
   total               4175 s

Earlier runs
------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Outcome
   * - ``407bc4b``
     - All three sign-offs passed with ``--release``, and the own checks and four-state check passed. The run stopped at the scan shift step, because ``flow/eco.mk`` named the base's lane netlist through a variable that the Makefile sets only after reading that file. Commit ``b73937b`` names the path in full; the remaining steps then passed in the same build folder.
   * - ``a0090a0``
     - One ``make signoff`` through every step in 4,092 s, all passed, with the same figures. That commit lacks the fourth window of ``code_en_timing`` (a ``CODE_EN`` write while lags run) and the ECO's unit benches in the release run and CI, which ``1686941`` adds. CI passed 9 of 9 at ``a0090a0``.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Checks
     - Setup, func, slow
     - Hold, worst of both modes
   * - lane (``corr_lane``)
     - SIGNOFF PASS, ``--release``
     - 28 passed; frozen, macros, rebuilt, levels, goals and faults not applicable
     - +2.529 ns
     - +0.052 ns
   * - chip (``merano_chip``, release 1.1)
     - SIGNOFF PASS, ``--release``
     - 31 passed; frozen, rebuilt and faults not applicable
     - +0.216 ns
     - +0.059 ns
   * - chip_eco (``merano_chip``, release 1.2)
     - SIGNOFF PASS, ``--release``
     - 32 passed; rebuilt and faults not applicable
     - +0.046 ns
     - +0.066 ns

Shift mode at the slow corner: lane setup +21.512 ns, chip +12.981 ns, ECO +12.819 ns; hold is the worst of both modes above. The record check compared every main figure with runs/signoff.csv and passed in all three. The chip_eco rows were recorded by the partial run ``eco_weighted`` on a build of the ECO whose base cells were not yet all held through its routed repair (setup +0.052 ns, hold +0.066 ns, cell area 929,161 um2); the release's figures lie within 2% of them.

.. list-table:: main figures of the ECO in the release run
   :header-rows: 1

   * - Figure
     - chip (release 1.1)
     - chip_eco (release 1.2)
   * - cells at synthesis
     - 51,493
     - 51,841
   * - cell area
     - 915,766 um2
     - 929,016 um2
   * - power (workload, typical)
     - 102.2 mW
     - 102.8 mW
   * - static IR drop, VDD
     - 1.047%
     - 1.050%
   * - mutants, all and control
     - 93.3% and 95%
     - 93.3% and 100%
   * - coverage, lines and branches
     - 95.0% and 91.4%
     - 95.0% and 91.4%
   * - report latency, lag, tracks
     - 7, 8,464, 43,420 cycles
     - 7, 8,464, 43,420 cycles
   * - frozen: cells added, removed, moved
     - 
     - 1,827, 795, 4 (goals: at most 2,000 added, 10 moved)

Report latency is exactly seven cycles in the ECO's RTL bench and in its gate-level simulation of the routed netlist (gatesim passed, 24 items), so the three exit criteria of the requirements hold on the ECO's layout: its sign-off passes at the targets, the bus plan's figures come from its routed run, and report latency is cycle-exact on its routed netlist.

Own checks
----------

The own checks ran on the ECO's layout and passed:

* Flat timing of the chip with every lane's netlist and sign-off parasitics: func setup +0.034 ns and hold +0.066 ns (fast), shift setup +12.820 ns and hold +0.066 ns, no failing end.
* Static IR drop of both levels added: VDD 1.207%, VSS 0.989% against 2%; the grid's DC current within its limits.
* Utilization over the chip's core: the base 51.9% placed and 53.4% routed, the ECO 53.7% routed (13,251 um2 of cells added, 52.2% on the base's placed figure), against 52% at RTL freeze.
* Four-state reset of the patched RTL: no pad output unknown after reset.
* The ECO's unit benches in its copy of the sources: the detector at eight and six lanes, measurement and association, the chip top and the SPI registers.
* Scan shift of the ECO's routed netlist with the lanes': all eight chains, 1,265 and 1,266 cycles long, flushed (6,586 shift cycles).

doc/bus_plan.rst and doc/pads.rst were generated from the ECO's routed chip and its sign-off parasitics, and runs/release_reports.rst holds the timing and IR excerpts of the ECO's and the lane's sign-off runs.

Not run
-------

* The kit's extra DRC rules at the chip and the ECO: sign-off leaves them out at a release of over 10,000 cells.
* The stricter copy of the antenna deck, which is no step of the build. It ran by hand on the ECO's GDS of the run at ``407bc4b``, the same bytes as this run's, and found no item (runs/eco_code_enable.rst).
* A flat DRC or LVS of the merged GDS: lanes, SRAMs, pads and bond pads are black boxes at the chip.

CI passed 9 of 9 at the release commit ``1686941`` in a fresh clone with an empty home folder (1,136 s), beside the release run. Its ECO part took 454 s with the unit benches and the new window of ``code_en_timing``; sign-off's bench of the ECO reported 59 s for its runs in the release run, against a note at 40 s that gate-level simulation and mutants then run slowly (they took 772 s and 946 s).

Hand-off
--------

``make handoff`` wrote 26 files and a manifest into build/handoff from the ECO's layout; the manifest's head reads:

.. code-block:: text

   # hand-off views of merano_chip and corr_lane at commit 1686941, run release_1.2, written by make handoff
   # build/signoff/chip_eco: run release_1.2, sign-off chip_eco of merano_chip, SIGNOFF PASS, release run
   # build/signoff/lane: run release_1.2, sign-off lane of corr_lane, SIGNOFF PASS, release run
   # sha256 bytes file commit run sign-off step
