Release 1.2
===========

Release 1.2 of MERANO-TRK is the commit ``407bc4b``. It adds the code enables (``CODE_EN0`` to ``CODE_EN3``, ``VERSION`` 0x02) as a functional ECO on the routed chip of release 1.1, commit ``dd047d9``, which stays the frozen base: its RTL, testbench, cases and scripts are unchanged, and make rebuilds its layout byte for byte (final DEF md5 ``fe9855ad`` for the chip, ``43f32c67`` for the lane). The ECO is recorded in runs/eco_code_enable.rst.

The release run built it from a fresh clone of that commit with an empty build folder, in one ``make signoff RUN_NAME=release_1.2`` on this machine (15 cores, four router threads), started at 02:22:59 UTC. Lane, chip and ECO were rebuilt to GDS and all three gave SIGNOFF PASS with ``--release``, and the own checks and the four-state check passed. The run then stopped at the scan shift step: ``flow/eco.mk`` named the base's lane netlist through a variable that the Makefile sets only after reading that file, so the target had an empty path. Commit ``b73937b`` names the path in full and changes nothing else. In the same build folder, from that commit and with ``RUN_COMMIT=407bc4b``, the remaining steps then ran with make and passed: the scan shift of the ECO's netlist, the bus plan, the pad list, the release reports and the hand-off views. No single ``make signoff`` has run through every step at one commit; that is open.

Steps and times
---------------

.. code-block:: text

   # release release_1.2 at commit 407bc4b, started 2026-12-24 02:22:59, wall time of each step
   lane-final            20 s
   chip-final           368 s
   eco-final            295 s
   lane-signoff          37 s
   chip-signoff        1476 s
   chip_eco-signoff    1549 s
   utilization-base       3 s
   own-checks            28 s
   fourstate              1 s
   scan-shift             0 s

   (after b73937b, same build folder)
   scan-shift-eco        23 s
   bus-plan               4 s
   pad-list               1 s
   release-reports        1 s
   handoff               13 s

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
* Scan shift of the ECO's routed netlist with the lanes': all eight chains, 1,265 and 1,266 cycles long, flushed (6,586 shift cycles).

doc/bus_plan.rst and doc/pads.rst were generated from the ECO's routed chip and its sign-off parasitics, and runs/release_reports.rst holds the timing and IR excerpts of the ECO's and the lane's sign-off runs.

Not run
-------

* The kit's extra DRC rules at the chip and the ECO: sign-off leaves them out at a release of over 10,000 cells.
* The stricter copy of the antenna deck on the ECO's GDS.
* The ECO's unit benches in CI or the release run (they ran when the change was written).
* A flat DRC or LVS of the merged GDS: lanes, SRAMs, pads and bond pads are black boxes at the chip.

CI passed 9 of 9 at the release commit ``407bc4b`` in a fresh clone with an empty home folder (about 16 minutes), beside the release run, and 9 of 9 at ``4a8679b`` (about 22 minutes).

Hand-off
--------

``make handoff`` wrote 26 files and a manifest into build/handoff from the ECO's layout; the manifest's head reads:

.. code-block:: text

   # hand-off views of merano_chip and corr_lane at commit 407bc4b, run release_1.2, written by make handoff
   # build/signoff/chip_eco: run release_1.2, sign-off chip_eco of merano_chip, SIGNOFF PASS, release run
   # build/signoff/lane: run release_1.2, sign-off lane of corr_lane, SIGNOFF PASS, release run
   # sha256 bytes file commit run sign-off step
