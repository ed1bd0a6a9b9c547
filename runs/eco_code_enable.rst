=====================================
Release 1.2: the code enable ECO
=====================================

Release 1.2 adds ``CODE_EN0`` to ``CODE_EN3`` (interface document, Code enables) as a functional ECO on the routed chip of release 1.1, commit ``dd047d9``. The lane is untouched. The change stands as two patches in ``eco/code_enable`` that make applies to a copy of the frozen sources, and ``flow/eco.mk`` builds the ECO from the routed base in ``build/chip``:

1. Synthesis of the changed RTL with the base's script (``build/chip_eco/synth.v``).
2. ``flow/eco_cones.py`` simulates both netlists over 8,192 random patterns with the test inputs held at 0, and lists the endpoints that changed, those that a new register reaches, and the cells of the new netlist that drive them, down to nets whose cone is the same logic as a base net's (the same cell functions and pins, buffers passed through).
3. ``flow/eco_patch.tcl`` on the routed base: fill out, the new cells in, the changed endpoints moved onto them, the gates left without a load removed, the new cells placed at the weighted mean of their pins, the new registers on leaf buffers of their own and stitched into the scan chains, the new cones repaired on estimated wires with every base cell held, incremental global and detailed routing, fill back.
4. The patched chip proved equal to the new netlist by the equivalence checker, with the scan chains held still (``build/chip_eco/patch.proved``), before any repair of timing.
5. The base's ECO stages, shift then func, with the port nets read as sign-off reads them (runs/eco_port_nets.rst) and every base cell kept in place and size, then GDS, seal ring and fill as for the base.

The base itself is rebuilt by the frozen scripts to the same final DEF as release 1.1 (md5 ``fe9855ad`` for the chip, ``43f32c67`` for the lane).

What the ECO copied
===================

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - changed endpoints
     - 104: ``answer_data_q`` (16), ``assoc_x``, ``assoc_y``, ``assoc_z`` (24 each), ``chosen_lag`` (14), ``assoc_found``, ``det_valid``
   * - new registers
     - 71: ``code_en_q`` (64), ``entry_enable`` (6), ``target_enable`` (1), each a scan register
   * - cells copied from the new netlist
     - 1,611, the 71 registers among them
   * - base cells removed
     - 795, the gates of the changed cones that drove nothing once the new cones were in
   * - buffers from the repair before routing
     - 316
   * - leaf buffers for the new registers
     - 10, each on a branch of the core clock's tree that feeds leaf buffers, at a leaf's depth
   * - scan registers by chain
     - 8, 9, 9, 9, 9, 9, 9, 9 (chains of 1,265 and 1,266 cells)
   * - new cells in all after the patch
     - 1,827
   * - nets routed again
     - 3,021
   * - base cells moved
     - 2 in the patch, each by one site, by the repair's placing of its buffers; 4 by sign-off's count (``cells_moved``), all listed under the frozen check's exceptions
   * - sign-off's frozen figures
     - ``cells_added`` 1,827, ``cells_removed`` 795, ``cells_resized`` 0, ``cells_moved`` 4, ``nets_rerouted`` 4,516

The base has no inferred clock gate: a register with an enable holds its value through a multiplexer. The new registers are built the same way, so the ECO adds no clock gate and the base's clock gate fanout (one instantiated gate, for ``clk_rpt``) is unchanged.

Runs that decided the method
============================

.. list-table::
   :header-rows: 1

   * - Run
     - What it showed
     - What changed
   * - structural comparison of the two netlists
     - 6,197 endpoints changed and 40,543 cells to copy: synthesis maps unchanged logic differently once the RTL changes
     - changed endpoints found by simulation (104)
   * - matching by simulated values, any base net with the same values
     - sign-off's equiv failed at six registers (``det_valid``, ``chosen_lag[3]``, ``chosen_lag[5]``, ``target_enable``, ``answer_data_q[13]``, ``answer_data_q[14]``): base nets that agreed on every pattern differed in rare states; 65,536 patterns found two of them
     - base nets taken only where the cone is the same logic; the patched chip is proved before the repairs
   * - new registers on the nearest base leaves with a load to spare
     - clock slew up to 590 ps at ``code_en_q`` (limit 150)
     - leaf buffers of their own, groups within 100 um
   * - one group spanning ``meas_assoc`` and ``spi_regs``
     - 151 ps at ``target_enable``
     - the 100 um reach
   * - new cells at the plain mean of their pins, repair aims 0.4, 0.8 and 1.5 ns
     - the SPI read path from the tracker's SRAM ``u_trk0`` to ``answer_data_q`` missed by 0.16 to 0.26 ns once routed, through three inverter pairs between the read multiplexer's gates
     - a cell's loads weigh twelve times its drivers in the placement, and the repair runs on legal places: the path meets
   * - the base's ECO stages as they were
     - four base cells moved by a site, by the repair's resizing and placement of its buffers
     - every base cell held in place and size through the ECO's repairs

Timing before and after
=======================

Sign-off of the base (``signoff/chip.toml``) and of the ECO (``signoff/chip_eco.toml``) in the release run ``release_1.2`` at commit ``1686941``, both with ``--release``, worst slack in ns (the runs at ``407bc4b`` and ``a0090a0`` gave the same figures from the same layouts):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, base
     - Setup, ECO
     - Hold, base
     - Hold, ECO
   * - func
     - slow
     - +0.216
     - +0.046
     - +0.196
     - +0.202
   * - func
     - typical
     - +2.801
     - +2.796
     - +0.126
     - +0.137
   * - func
     - fast
     - +3.194
     - +3.191
     - +0.059
     - +0.066
   * - shift
     - slow
     - +12.981
     - +12.819
     - +0.196
     - +0.202
   * - shift
     - typical
     - +17.279
     - +17.189
     - +0.126
     - +0.137
   * - shift
     - fast
     - +18.760
     - +18.751
     - +0.059
     - +0.066

The ECO's worst setup end is the SPI read path from the tracker's SRAM ``u_trk0`` to ``answer_data_q``, whose read multiplexer gained the four enable registers. The flow's own timing read +0.029 ns there (func, with the pads' outside nets as sign-off reads them) and 0 failing ends in either mode before its repairs; its shift hold repair had nothing to do. Flat timing across chip and lanes (own check) passed in both modes: func setup +0.034 ns, hold +0.066 ns at worst. ``irq`` reads +0.434 ns at sign-off, against +0.514 ns on the base.

IR drop and utilization
=======================

Static IR drop on VDD (own check from sign-off's analysis): chip 1.050%, lane 0.157%, 1.207% added, against 2% (base 1.047% and 1.204%); VSS 0.989% added. Power at sign-off's workload: 102.77 mW against 102.22 mW.

Utilization (own check, standard cells of the chip and every lane plus the SRAMs over the chip's core):

.. list-table::
   :header-rows: 1

   * - Layout
     - Chip cells (um2)
     - Utilization
   * - base at RTL freeze, placed (the target of 52%)
     - 887,287
     - 51.9%
   * - base, routed
     - 915,711
     - 53.4%
   * - ECO, routed
     - 928,962
     - 53.7%

The ECO adds 13,251 um2 of cells to the routed chip, 0.34 points of the core, which on the base's placed figure gives 52.2% against the plan's estimate of 52.1%. The 52% target is the base's at RTL freeze, and the ECO's figures stand beside it.

Mutants of the patched RTL in the ECO's sign-off: 93.3% of all (28 of 30; the two survivors are in ``serial_mult`` and ``sync_bit``, unchanged logic) and 100% of control (20 of 20). In the function run of the ECO configuration (``chip_eco_function``) the one mutant drawn in the new logic, a bit of the ``CODE_EN`` write inverted, was caught by ``code_en_lanes``. Coverage 95.0% of lines and 91.4% of branches.

What was not run
================

- The release run runs sign-off's bench, coverage and mutants on the patched RTL, and not the ECO's unit benches. CI runs them from commit 18f27d2 (``eco-units``: the detector at eight and six lanes, measurement and association, the chip top and the SPI registers, 74 s). With the enable taken out of the pass declaration and of association in a scratch copy, the detector and association benches failed.

Antenna, stricter deck
======================

The stricter copy of the kit's antenna deck (runs/lane_input_diodes.rst) was run by hand on the ECO's GDS of the release run at 407bc4b, with four threads. Its md5 (``7e365b42``) equals that of the GDS of the release runs at a0090a0 and 1686941. The deck reported no item in any rule in 25 minutes 49 s (3.4 GB). It is a reading made by hand and not a check of the build; the deck was seen to fail on the release 1.0 chip with its beside-lane diodes taken out (runs/lane_input_diodes.rst).
