=============
Release 2.5.1
=============

Release 2.5.1 is commit 27cc908. Its chip is release 2.5's, byte for byte: the committed flow rebuilt the chip's final DEF 708b2f77 and GDS 32bbc067, the lane's DEF 43f32c67 and GDS ff94e669, and the mended lane's GDS 7022f1dc. The RTL, constraints, floorplan and flow of the layout are unchanged. The register map and ``VERSION`` (0x0306) are unchanged. The documents and the tests were changed as below.

Sample spacing after the window
===============================

The interface (Converter port) now asks for the 20-period spacing of converter samples within a listening window and until the lag of its last sample has ended (``LAG_CYCLES``). The front-end notes (History writes and the window) say the same in core cycles. The last lag runs on after the window has closed, and two samples in one of its passes keep only the newer, because the pair sum waits for cycle 255 of the pass. The design was not changed, and no test or layout run was made for this item.

A script run once from the reference model's case generator, and not committed, recorded the frame cycle of every sample of the 19 generated cases and the lag that ran at that cycle. It found:

- no sample after a window while the window's last lag runs, in any case;
- no two samples inside one pass of a running lag;
- gaps shorter than 20 converter periods (300 core cycles) inside windows only where no lag runs, and, while a lag runs, only between a lag's own sample and the next (150 cycles, or 125 in ``errors``) or between samples whose lags are skipped, one a pass (280 cycles).

The testbench notes now say that these gaps are shorter than the interface asks of a host, and why the design takes them.

Tests
=====

.. list-table::
   :header-rows: 1

   * - Change
     - Result on the RTL
     - Result on a faulty design
   * - The patched system testbench's ``resets`` run cuts eight frames of 31 and 32 edges with ``rst_n`` after edge 1 or 2, while ``spi_cs_n`` stays low. The edges after the reset form a whole write of ``IRQ_MASK``, ``CTRL``, ``WINDOW_LEN`` or the read-only ``VERSION``. The chip must ignore each frame up to its end, and then take the next frame.
     - passes; at gate level on release 2.5's synthesised and routed netlists, sign-off's ``gatesim`` passed 24 of 24 with this bench before the release run
     - 10 misses on the RTL before release 2.4's SPI mend (commit 663f560), for example ``register 05 read 00ff, expected 0000``; the same 10 misses with the chip-select synchroniser's output inverted, the mutant that survived release 2.5's sign-off. Sign-off's mutant check now kills it: 93.3% of all mutants and 95% of control (release 2.5: 90% and 95%)
   * - Case ``track_update_reset`` requires target 2's whole update, where it accepted the update or the coast as two optional lines. In the system testbench's run, ``RST_CORR`` fell 580 cycles after target 2's association ended and 571 cycles before target 3's began.
     - passes
     - on the RTL before release 2.4's mend, ``2102 ffff fe5a ffff ff01 0000 0330 0002`` against ``2102 ffff ec09 ffff f443 0000 256a 0002``; a chip that sent no report of target 2 now fails too
   * - The gate count selftest takes out the first bank gate, by name, whose registers all lie in the SPI registers (gated bits equal to the floor). Before, it named one gate, which a change of the RTL can rename.
     - the check fails below the floor, as it must (gates ``clockgate$_735`` to ``737``)
     - the picker fails on a unit with no bank gate

The detector notes' Size table was measured again by a new ``make unit-size`` (``runs/unit_size.txt``). It synthesises the detector alone at six, eight and ten lanes, without and with clock gates, and the report port alone. At six lanes the detector has 14,821 cells and 2,438 registers; the table had shown 13,464 and 2,220, measured on the first detector. The copies of the measurement records at eight and ten lanes give 4,185 and 6,798 registers.

Release run
===========

One ``make signoff RUN_NAME=release_2.5.1`` in a fresh clone at 27cc908 with an empty build folder passed every step in 3,115 s. The kit's DRC deck ran beside it.

.. code-block:: text

   lane-final             23 s
   chip-final            537 s     final DEF 708b2f77, GDS 32bbc067: release 2.5's
   lane-signoff           54 s     SIGNOFF PASS --release, 28 checks
   lane_mended-signoff    48 s     SIGNOFF PASS --release, 28 checks
   chip-signoff         1979 s     SIGNOFF PASS --release, 31 checks
   own-checks             23 s     flat timing, register skew 0.231 ns and its selftest, common path, IR, utilization
   clock-gating           36 s     1,290 registers behind unit gates, 5,420 behind 1,042 bank gates; selftest
   fourstate               0 s
   model-units           331 s
   lockstep               62 s     20 of 20 cases and 3 of 3 testbench runs
   scan-shift              3 s
   bus-plan, pad-list, release-reports, clock-power, handoff   19 s
   total                3115 s

Sign-off reads what release 2.5's did: func setup +0.206 ns and hold +0.078 ns, shift setup +13.325 ns and hold +0.078 ns, power 69.52 mW with 6.47 mW in the clock network, coverage 95.3% of lines and 91.9% of branches, and 44,868 cells at synthesis. Only the mutants differ, at 93.3% and 95%. The bench runs took 57 s against sign-off's note of 40 s.

CI passed 10 of 10 in a fresh clone at 27cc908 with an empty HOME, in 1,111 s by its parts, again at 2556235, with the generator's check added after the release, in 1,039 s, and at 44e13bb, with the runs at eight and ten lanes, in 1,355 s.

Kit DRC by hand
===============

The kit's full deck ran by hand on release 2.5's GDS (32bbc067, which this release keeps byte for byte), its tables side by side (``make kit-deck``, 4, 1 and 3 threads), while the release run and CI ran beside it:

.. code-block:: text

   table    seconds  exit  markers  rules
   main        3410     0      780  Pad.fR 748 (M2 419, M3 61, M4 61, M5 61, TM1 61, TM2 85), metal1_pin_Offgrid 32
   density      687     0        0
   extra       8839     0      584  Pad.kR 576, Pad.d1R 8

The counts by rule and by cell equal those on release 2.3's GDS. All 748 ``Pad.fR`` markers lie in the top cell within 147 um of the die's edge, where each bond pad abuts its pad cell; the core starts 340 um in. ``Pad.d1R`` lies in the bond pad cell, ``Pad.kR`` in the bond pad's own drawing and ``metal1_pin_Offgrid`` in the SRAMs' ``RM_IHPSG13_1P_BLDRV``. The deck found no fill or density marker, and none in the project's wiring. The recommended pad rules stay, since moving the bond pads changes the base layers. Nothing is waived.

After the release
=================

These commits change checks, not the chip, and CI ran them as noted in the README:

- The case generator refuses a sample within a pass of the previous one while a lag runs (see the last section).
- ``make wide-system`` (in CI) runs the system testbench's twelve runs on the RTL built with eight and with ten lanes, from the cases that the model writes for each width. ``code_en_lanes`` at both widths and ``crosscode_groups`` at ten are left out, because the generator stops on their own purpose checks, which are written for six lanes (at eight lanes ``code_en_lanes`` finds codes 0, 10, 18 and 19 declared twice; at ten lanes ``crosscode_groups`` finds code 21 undeclared). Every run passed at both widths. The runner failed, as it must, on a copy of the eight-lane cases with one compared word of ``r1_bins`` changed (``1 misses in run r1_bins,r3_crosscode``).

Failed or unchecked
===================

- Release 2.5's power misses stand: the clock network draws 6.47 mW against 6.42 and 6.31 mW, and the workload 69.52 mW against 69.34 and 69.18 mW.
- Three chip mutants survive sign-off's check: ``serial_mult``'s step counter held at zero, ``meas_active`` stuck at 1, and the fold's test of an entry that holds the code stuck at 0 (control). Each is described in the README.
- At the release the sample times were probed by a script run once. After it, the case generator refuses a sample within a pass of the previous one while a lag runs (``test_model.py`` sees it refuse two samples 200 cycles apart), and every case still matches its committed files. The interface's 20-period spacing itself is not checked, since the cases break it on purpose where the design takes the samples.
- The new ``resets`` frames and ``track_update_reset`` depend on measured timing: the reset lands at a fixed time in the frame, and ``RST_CORR`` lands between target 2's association and target 3's.
