Release 1.0
===========

Release 1.0 of MERANO-TRK is the commit ``7db98b9``. The release run built it from a fresh clone of that commit with an empty build folder, in one ``make signoff RUN_NAME=release_1.0`` on this machine (15 cores, four router threads), started at 16:49 UTC and finished after 2,152 s (36 minutes).

Steps and times
---------------

.. code-block:: text

   # release release_1.0 at commit 7db98b9, started 2026-12-23 16:49:33, wall time of each step
   lane-final            19 s
   chip-final           405 s
   lane-signoff          52 s
   chip-signoff        1628 s
   own-checks            18 s
   fourstate              0 s
   scan-shift            14 s
   bus-plan               3 s
   pad-list               1 s
   release-reports        0 s
   handoff               12 s
   total               2152 s

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
     - Setup, func, slow
     - Hold, worst of both modes, fast
   * - lane (``corr_lane``)
     - SIGNOFF PASS, ``--release``
     - 28 passed; frozen, macros, rebuilt, levels, goals and faults not applicable
     - +2.523 ns
     - +0.056 ns
   * - chip (``merano_chip``)
     - SIGNOFF PASS, ``--release``
     - 31 passed; frozen, rebuilt and faults not applicable
     - +0.234 ns
     - +0.061 ns

The record check compared every main figure with runs/signoff.csv and passed at both levels. A first release run at commit ``07e1af4`` had failed that check at the chip alone (power 103.91 mW against 70.79 recorded), because the recording run had no lane run of the new flow beside it and counted the lanes' power as nothing. The chip's power was recorded again with the lane's release run in place, and this run is the second.

.. list-table:: main figures of the release run
   :header-rows: 1

   * - Figure
     - Lane
     - Chip
   * - cells at synthesis
     - 1,678
     - 51,353
   * - die area
     - 80,423 um2
     - 7,118,224 um2
   * - cell area
     - 52,670 um2
     - 934,692 um2
   * - power (workload, typical)
     - 5.52 mW
     - 103.9 mW
   * - static IR drop, VDD and VSS
     - 0.157% and 0.060%
     - 1.060% and 0.938%
   * - mutants, all and control
     - 96.7% and 100%
     - 93.3% and 95%
   * - coverage, lines and branches
     - 100% and 100%
     - 95.0% and 91.4%
   * - report latency, lag, tracks
     - result latency 3 cycles
     - 7 cycles, 8,464 cycles, 43,420 cycles

Own checks
----------

The own checks ran on the same layouts and passed:

* Flat timing of the chip with every lane's netlist and sign-off parasitics: func setup +0.233 ns and hold +0.061 ns, shift hold +0.061 ns, no failing end.
* Static IR drop of both levels added: VDD 1.216%, VSS 0.998% against 2%; DC current of the grid at most 46.7% of a layer's limit (Metal1 rails).
* Utilization over the chip's core: 52.0% placed, 53.8% routed, against 52% at RTL freeze.
* Four-state reset: no pad output unknown after reset.
* Scan shift: every chain flushed through the stitched netlists.

The three exit criteria hold on this run. Chip sign-off passed at the targets in the README's table. doc/bus_plan.rst and doc/pads.rst were generated from this run's routed chip and sign-off parasitics, and runs/release_reports.rst holds the timing and IR excerpts. Report latency is exactly 7 cycles in the testbench on the RTL and on the routed netlist (sign-off's gatesim, four start states).

Not run
-------

* The kit's extra DRC rules at the chip: sign-off leaves them out at a release of over 10,000 cells. They last ran in ``chip_irq_budget`` (35 minimum-area markers inside the lanes' outlines, not counted).
* The stricter copy of the antenna deck on the chip's GDS.
* A flat DRC or LVS of the merged GDS: lanes, SRAMs, pads and bond pads are black boxes at the chip, and the lane passed its own DRC and LVS.
* CI at the release commit: it passed at ``72a247c``, whose flow and tests equal the release commit's; the release commit changes only the release rule and the recorded power.

Hand-off
--------

``make handoff`` wrote 26 files into build/handoff, with a manifest whose head reads:

.. code-block:: text

   # hand-off views of merano_chip and corr_lane at commit 7db98b9, run release_1.0, written by make handoff
   # build/signoff/chip: run release_1.0, sign-off chip of merano_chip, SIGNOFF PASS, release run
   # build/signoff/lane: run release_1.0, sign-off lane of corr_lane, SIGNOFF PASS, release run
   # sha256 bytes file commit run sign-off step
