Release 1.1
===========

Release 1.1 of MERANO-TRK is the commit ``dd047d9``. Against release 1.0 it protects the lanes' inputs with antenna diodes inside the lane in place of 678 beside the lanes, moves ``irq``'s reset gate onto the root of the reset tree (runs/lane_input_diodes.rst), keeps the layout scripts to OpenROAD's commands with the router's own ones behind procedures in tools/, names the SRAMs and lanes on the chip's pictures, and installs CI's system packages where they are missing. The RTL is unchanged.

The release run built it from a fresh clone of that commit with an empty build folder, in one ``make signoff RUN_NAME=release_1.1`` on this machine (15 cores, four router threads), started at 19:38 UTC and finished after 1,886 s (31 minutes). Its final DEF files are byte for byte those of the runs ``chip_irq_tap`` and ``lane_input_diodes`` in the working checkout, and of a third build from an empty folder after the move of the router's own commands into tools/.

Steps and times
---------------

.. code-block:: text

   # release release_1.1 at commit dd047d9, started 2026-12-23 19:38:45, wall time of each step
   lane-final            21 s
   chip-final           368 s
   lane-signoff          45 s
   chip-signoff        1405 s
   own-checks            19 s
   fourstate              0 s
   scan-shift            14 s
   bus-plan               3 s
   pad-list               0 s
   release-reports        1 s
   handoff               10 s
   total               1886 s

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
     - +2.529 ns
     - +0.052 ns
   * - chip (``merano_chip``)
     - SIGNOFF PASS, ``--release``
     - 31 passed; frozen, rebuilt and faults not applicable
     - +0.216 ns
     - +0.059 ns

The record check compared every main figure with runs/signoff.csv, recorded by the runs ``lane_diodes_record`` and ``chip_tap_record`` on the same layouts, and passed at both levels.

.. list-table:: main figures of the release run
   :header-rows: 1

   * - Figure
     - Lane
     - Chip
   * - setup, shift, slow
     - +21.512 ns
     - +12.981 ns
   * - cells at synthesis
     - 1,678
     - 51,493
   * - die area
     - 80,423 um2
     - 7,118,224 um2
   * - cell area
     - 52,921 um2
     - 915,766 um2
   * - power (workload, typical)
     - 5.49 mW
     - 102.2 mW
   * - static IR drop, VDD and VSS
     - 0.157% and 0.060%
     - 1.047% and 0.926%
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

* Flat timing of the chip with every lane's netlist and sign-off parasitics: func setup +0.215 ns and hold +0.059 ns, shift setup +12.982 ns and hold +0.059 ns, no failing end.
* Static IR drop of both levels added: VDD 1.204%, VSS 0.986% against 2%; DC current of the grid at most 42.6% of a layer's limit (Metal1 rails).
* Utilization over the chip's core: 51.9% placed, 53.4% routed, against 52% at RTL freeze.
* Four-state reset: no pad output unknown after reset.
* Scan shift: all eight chains of 1,257 cycles flushed through the stitched netlists.

doc/bus_plan.rst and doc/pads.rst were generated from this run's routed chip and sign-off parasitics, runs/release_reports.rst holds its timing and IR excerpts, and the port slacks of doc/integration.rst were read from its timing reports by ``flow/port_slack.py``.

Not run
-------

* The kit's extra DRC rules at the chip: sign-off leaves them out at a release of over 10,000 cells. They last ran in ``chip_irq_budget`` (35 minimum-area markers inside the lanes' outlines, not counted).
* The stricter copy of the antenna deck ran on the layout of ``chip_irq_tap``, the same DEF as this run's, not on this run's GDS (runs/lane_input_diodes.rst).
* A flat DRC or LVS of the merged GDS: lanes, SRAMs, pads and bond pads are black boxes at the chip, and the lane passed its own DRC and LVS.

CI passed 8 of 8 at the release commit in a fresh clone with an empty home folder (10 minutes), beside the release run.

Hand-off
--------

``make handoff`` wrote 26 files and a manifest into build/handoff; the manifest's head reads:

.. code-block:: text

   # hand-off views of merano_chip and corr_lane at commit dd047d9, run release_1.1, written by make handoff
   # build/signoff/chip: run release_1.1, sign-off chip of merano_chip, SIGNOFF PASS, release run
   # build/signoff/lane: run release_1.1, sign-off lane of corr_lane, SIGNOFF PASS, release run
   # sha256 bytes file commit run sign-off step

The step times and the manifest above were written by that run, which named the commit as ``git describe`` gave it (``v1.0-10-gdd047d9``, from a tag of the working checkout); they are quoted here with the commit's hash, since the landed repository carries no tags.
