===========
Release 2.5
===========

Release 2.5 is a new layout of the chip from RTL that mends two faults of the detector and gives back the clock power and clock buffers that release 2.4's layout added. The lane is release 2.2's, byte for byte, and the chip holds its mended copy. The register map and ``VERSION`` (0x0306) are unchanged.

The faults
==========

Each fault was mended at its cause, and each has a test that fails on release 2.4's RTL (commit 5498c17) and passes on the mended RTL. The failing lines below are from those runs.

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
     - Test
     - Before the mend
   * - A declared peak unmeasured at ten lanes
     - the ten declarations of a pass need 310 cycles of measurement against a pass of 256, so from the second bin-2 pass of the burst a record waits longer than its own pass, whose new peak of the same code then overwrites the words that the record would read, and the record is dropped
     - at eight and ten lanes each record keeps its peak's words: bin, lag and sum from the fetched word 0, and the channel data, which the queue reads in the order of the records as soon as the port allows; the six-lane chip reads the words at the head, as before
     - ``tb_detector`` at ten lanes: the burst of every group in which the bin-2 passes also hold a new peak of every code (and of every third code) that they declare; every declaration must be measured with the declared peak's words, and no ``MEAS_OVERFLOW``
     - ``11 MEAS_OVERFLOW events``; codes 9, 18, 19, 28, 29, 38, 39, 48, 49, 58 and 59 reported but not measured (``code 9 declared 2 times, measured 1 times``)
   * - Cross-code flag without the lags around the peak after a ``GROUPS`` change
     - ``det_cross_code`` kept the maxima of eight lags, so a peak declared more than eight computed lags after it, which only a ``GROUPS`` write that leaves the code's group out can bring, found no entry for the lags around it; the model kept eight lags too
     - the lag memory holds the last eight lags computed, each with its whole lag; when a lag leaves codes out, a fold reads word 0 of each of them before the next lag is stored, compares its held peak and keeps a flag that it finds in bit 62 of word 0, which the declaration ORs with its own compare; the model keeps every lag of the window
     - ``tb_detector`` at six, eight and ten lanes: code ``LANES + 5`` holds a peak at lag 519, code 5 has the largest sum at lag 520, and the code's group is left out of lags 521 to 545, declared by a pass (also with lags never computed, with the group brought back and left out again, and with every group but the first left out) or by the sweep, with two controls whose flag must stay clear; case ``crosscode_groups`` at six lanes (``GROUPS`` 3, 1, 2 between lags)
     - ``code 15, peak at lag 519, declared in lag 546 reported with cross-code flag 0, expected 1``; in the system run ``seen report 7: 1107 0004 9ec6`` against ``1907``, and report 9 ``150d`` against ``1d0d``

The detector bench's burst measured the margin between the last read of a declared peak's words and its new peak's write. At six lanes the smallest was 108 cycles, so the built chip keeps its queue. At eight lanes it was 38 cycles, little more than one measurement, so the copy is made at eight lanes as well, where it gives 176 cycles. At ten lanes with the copy the margin is 155 cycles.

The fold must end before the next lag is stored, and a simulation assertion checks it. With every group but the first left out and every one of their codes holding a peak, it took 459 cycles for 58 codes at six lanes and 458 for 54 at ten, against 768 cycles to the next store. The assertion was seen to fail on a copy whose fold never ends. A first version also compared every held peak in each bin-2 pass. Taking that out changed no test result, while taking the fold out failed every flag-1 phase, so the fold was kept alone and the sweep waits for it.

The new case runs in the system testbench's run of ``r8_lastlag``, ``lagmax`` and ``crosscode_lastlag``, with that run's converter seed.

Clock tree
==========

Release 2.4's layout drew 7.17 mW in the clock network and 69.94 mW on the workload, with 1,795 buffers, inverters and delay cells on clock nets. The rise against release 2.2 lay behind the unit gates and ahead of the bank gates, most of it in the detector, whose unit gate passes the clock for 72% of the workload. The tree-stage balancing had put a delay cell ahead of each early bank gate, where it switches with the unit's clock, and had upsized the drivers of late branches. Its moves of late units were estimated without the load of their new wire, so its rounds went up and down. runs/clock_tree_power.rst records that cause and the attempts on release 2.4's placement. The changes kept from them:

- a delay cell for an early subtree below a clock gate goes behind the gate;
- a move of a late unit that comes out later, or makes its new net's other sinks later, is taken back;
- a size that brings an early subtree into the band is taken before a delay cell;
- setup repair at global route keeps the design repair's buffers, and the routed ECO buffers an output over its slew limit.

On release 2.4's netlist these gave 6.303 mW and 69.115 mW at sign-off. On the mended netlist they did not converge: the routed balancing stopped at a spread of 0.397 ns (run ``chip_r25_a``). The latest registers were the history writer's and the converter port's. Their enable groups had been joined into bank gates of up to 25 registers, each driving a level of leaf buffers behind the weak gate cell, for example:

.. code-block:: text

   clkbuf_leaf_23__02193_  sg13g2_buf_8    2.314 ns
   clockgate$_845          sg13g2_slgcp_1  2.690 ns   (4 leaf buffers)
   clkbuf_leaf_1__03066_   sg13g2_buf_8    2.919 ns   (u_hist_writer.previous[12])

The balancing found no earlier net for these gates within its reach, and it did not size the buffers above them, because their subtrees were wider than the band. Two changes followed. A bank gate now keeps at most eight registers, so most gates drive their registers directly, and a late subtree wider than the band takes a larger driver as long as its earliest sink stays in the band.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow on the mended netlist
     - Tree stage / routed spread (ns)
     - Own skew (ns)
     - Sign-off clock / workload (mW)
     - Setup / hold (ns)
     - Buffers
   * - ``chip_r25_base``
     - release 2.4's flow
     - 0.542 / 0.524
     - not run
     - 6.767 / 69.782
     - +0.338 / +0.060
     - 1,768 at the tree stage
   * - ``chip_r25_a``
     - with the changes above
     - 0.444 / 0.397
     - not run
     - not run (the flow's setup +0.057)
     - 
     - 1,736 at the tree stage
   * - ``chip_r25_b``
     - and bank gates of at most 8 registers
     - 0.269 / 0.332
     - 0.362
     - 6.209 / 69.750
     - +0.092 / +0.061
     - 1,673 at the tree stage
   * - ``chip_r25_d``
     - and of at most 100 um
     - 0.285 / 0.319
     - not run
     - not run
     - 
     - 1,731 at the tree stage
   * - ``chip_r25_c``
     - ``chip_r25_b`` and late subtrees wider than the band sized
     - 0.280 / 0.208
     - 0.231
     - 6.467 / 69.517
     - +0.206 / +0.078
     - 1,678

``chip_r25_c`` is the released layout. Its clock power by level, against release 2.4 (``make clock-power``):

.. code-block:: text

   level                                           2.4 cells     mW      2.5 cells     mW
   trunk: to the unit gates, over 256 registers           27   0.685             32   0.839
   branches ahead of every gate                          152   2.228            140   2.191
   unit and bank clock gates                             761   0.702           1048   0.912
   behind a unit gate, ahead of bank gates               526   3.397            389   2.376
   leaves behind bank gates                             1037   0.081           1058   0.073
   other clocks (converter, SPI)                          55   0.073             61   0.076
   clock network (sign-off clock group)                 2558   7.167           2728   6.467

Behind the unit gates the level is back to release 2.2's 2.36 mW. The 287 more bank gates draw 0.21 mW, and the clock network misses the bound of 6.42 mW set for this release (release 2.3's 6.38 mW plus 0.04 mW) by 0.05 mW. The workload's 69.52 mW misses its bound of 69.34 mW: outside the clock network it draws 63.05 mW, against 62.92 mW in release 2.3. The buffer target of at most 1,751 is met.

Failed or unchecked
===================

- The clock network draws 6.47 mW against the bound of 6.42 mW set for this release and release 2.2's target of 6.31 mW, and the workload 69.52 mW against 69.34 and 69.18 mW. The 287 more bank gates cost 0.21 mW, and outside the clock network the chip draws 0.13 mW more than release 2.3.
- Sign-off's mutant check has a new survivor: the fold's test of an entry that holds the code stuck at 0. A fold that reads such a code writes its word 0 back before the entry's own write-back replaces it, so no output differs, and the stale write that the test prevents needs the code's result to come inside the fold's read and write, which the passes' timing does not bring. Sign-off's mutants run without assertions. The detector bench's assertion fails on it in the phase that leaves a group out of one lag (``make mutant-units``, in CI), and the system case ``crosscode_dip`` fails on it through the same assertion in the bench check.
- The eight-lane margin of the head-read queue (38 cycles) and the fold's deadline (459 of 768 cycles) were measured on the detector bench's worst bursts, not proved. Eight lanes now keep copies, and an assertion checks the fold in every run.
- The ten-lane tests run in the detector's unit bench with ``meas_assoc``'s association inputs tied off; no system run is made at eight or ten lanes.
- The gate count selftest names ``clockgate$_817`` of the synthesised netlist, which a change of the RTL can rename; the gate of release 2.4's selftest no longer made the check fail.
- The kit's full DRC deck was not run on this GDS.
- The system testbench's runs take about 57 s in sign-off's build against its 40 s note; the two new cases add about 640,000 cycles.

Release run
===========

The release is commit ba0c0a1. One ``make signoff RUN_NAME=release_2.5`` in a fresh clone with an empty build folder passed every step in 2,797 s, and its chip layout is the recorded candidate's, byte for byte (final DEF 708b2f77, GDS 32bbc067; lane DEF 43f32c67, GDS ff94e669, mended lane GDS 7022f1dc). CI passed 10 of 10 in a fresh clone with an empty HOME at 8b45a0c, the candidate's design commit, in 1,453 s by its parts.

.. code-block:: text

   lane-final             21 s
   chip-final            505 s
   lane-signoff           42 s     SIGNOFF PASS --release, 28 checks
   lane_mended-signoff    42 s     SIGNOFF PASS --release, 28 checks
   chip-signoff         1757 s     SIGNOFF PASS --release, 31 checks
   own-checks             20 s     flat timing, register skew 0.231 ns and its selftest, common path, IR, utilization
   clock-gating           29 s     1,290 registers behind unit gates, 5,420 behind 1,042 bank gates
   fourstate               0 s
   model-units           303 s
   lockstep               57 s
   scan-shift              3 s
   bus-plan, pad-list, release-reports, clock-power, handoff   18 s
   total                2797 s

Sign-off reads func setup +0.206 ns and hold +0.078 ns, shift setup +13.325 ns and hold +0.078 ns, power 69.52 mW with 6.47 mW in the clock network, coverage 95.3% of lines and 91.9% of branches, and mutants 90% and 95%.
