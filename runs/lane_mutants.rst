=======================
Lane bench and mutants
=======================

The lane's sign-off took its main bench from the chip: ``merano_tb`` with ``corr_lane`` standing as lane 0 of the core. Inside the chip the lanes are clocked through every reset, so a lane register that lost its reset behaves the same there. The lane-alone bench ``lane_tb`` with its single ``gated_reset`` run was listed as an extra bench, and an extra bench does not count at a release. The release run (run lane_release) therefore failed on the lane's control mutants:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 282 s
           fail control: 66.667 % (at least 70), 2 of 3 caught (0 others proved equivalent)
           note: survivor 1 (all): rtl/clock_gate.v:8: u_clock_gate.test_en stuck at 1 at pin SCE of u_clock_gate.u_cell
           note: survivor 10 (all): rtl/corr_lane.v:48: ctl_stage2 is never reset
           note: survivor 17 (all): rtl/corr_lane.v:67: first is never reset
           note: survivor 90 (control): rtl/corr_lane.v:91: res_valid is never reset

Fix
===

``tb/lane_tb.sv`` was rewritten as the lane's main bench, from the MERANO-TRK specification (Lane chain, Latency stages), the Integration document (corr_lane), the Interface document (Resets) and the front end's timing notes (Pass timing). It holds a model of the lane: two chain stages for the 96-bit word, the template field and ``{last, first}``, the field passed on shifted down by one with a zero at the top, eight 20-bit sums that load on ``first`` and add or subtract by template bit 0 in every enabled cycle, and a result register that shows the sums on ``last`` and is zero in every other cycle. A register changes only at a rising edge with ``clk_en`` high. ``rst_n`` clears the control bits and the result at once, whether the clock runs or not. Every output is compared with the model at every falling edge of ``clk``.

The documents give no reset value for the word, the template field or the sums. The model therefore stops judging them at a reset and starts again once they have been refilled, or once a ``first`` has loaded the sums. A result from a pass that a reset cut is judged by ``res_valid`` alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
   * - ``workload``
     - 12 passes of 255 chips and an idle cycle, back to back, with random words and template fields; prints ``FIGURE result_latency_cycles``
   * - ``stream``
     - 100 passes of 1 to 255 chips, back to back or with gaps of up to 5 cycles, one word in eight at the extremes of 12 bits, then 400 cycles of free control bits and six one-chip passes in a row
   * - ``full_scale``
     - six passes of 255 chips with every component at -2,048, 2,047 or both, added and subtracted, so the sums reach 522,240 in magnitude
   * - ``clock_gate``
     - 80 passes with ``clk_en`` low in 15% to 85% of the cycles and other values on the inputs while it is low, then the gate closed in and around the cycle of a result
   * - ``gated_reset``
     - eight times a result showing with one-chip passes behind it, the clock gated, ``rst_n`` low and released while still gated, then the clock back on; a reset with the clock running in the middle of a pass, and resets shorter than a cycle in the cycle of a result

Every run starts with ``rst_n`` low for four cycles with the clock running, and ends with ``BENCH PASS`` or ``BENCH FAIL: N misses``. The five runs take under 0.2 s together in sign-off's two-state build. ``designs/lane.json`` now names ``lane_tb`` as the bench, without the chip's files or an instance path, and the extra bench is gone from ``signoff/lane.toml``. The design's goal figure is ``bench_result_latency_cycles``, which the workload run measures as 3: the cycles from ``last`` at the lane's inputs to ``res_valid``, two chain stages and the result register.

Results
=======

Run lane_bench_1 took the bench before its last change. Its ``clock_gate`` run hit the watchdog of 40,000 cycles from one of gatesim's random starts, because that start drew several whole passes with the gate mostly closed. Passes of 255 chips are now drawn only with the clock running. Run lane_bench_3 took the committed bench:

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  coverage     3 of 3 items passed, 7 s
   PASS  bench        8 of 8 items passed, 7 s
   PASS  mutants      2 of 2 items passed, 9 s
           note: survivor 17 (all): rtl/corr_lane.v:67: first is never reset
           note: control: the draw gave only 3 of 20 mutants that are not equivalent
   PASS  gatesim      10 of 10 items passed, 12 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Run lane_release
     - Run lane_bench_3
   * - mutants, all draw
     - 90% (27 of 30)
     - 96.7% (29 of 30)
   * - mutants, control draw
     - 66.7% (2 of 3)
     - 100% (3 of 3)
   * - lines
     - 100% (36 of 36)
     - 100% (36 of 36)
   * - branches
     - 100% (8 of 8)
     - 100% (8 of 8)
   * - gate-level runs
     - 6 of 6
     - 10 of 10

Without ``--release`` an extra bench counts too, but the lane has none now, so these scores are the release scores.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Caught by
   * - 90, ``res_valid`` is never reset
     - a result showing while the clock is gated stays on ``res_valid`` through the reset
     - ``gated_reset``
   * - 1, ``test_en`` stuck at 1 at pin SCE of the clock gate
     - the lane is clocked while ``clk_en`` is low
     - ``gated_reset``, and ``clock_gate`` on a copy of the RTL with this change
   * - 10, ``ctl_stage2`` is never reset
     - the control bits at ``ctl_out`` survive a reset while the clock is gated, and give a result after it
     - ``gated_reset``
   * - 17, ``first`` is never reset
     - a ``first`` taken before a gated reset loads the sums at the first enabled edge after it
     - not caught

Mutant 17 changes only the sums that follow a reset and precede the next ``first``, which the documents leave undefined, so a bench written from them can't tell it apart. Judging it would mean requiring that a reset keep the sums, which no document states.

A copy of ``corr_lane`` without the reset of ``res_valid`` was built with the same bench. Its ``gated_reset`` run failed with ``MISS: 211.433 ns: cycle 25: res_valid cleared as rst_n falls with the clock gated`` and ended in ``BENCH FAIL: 49 misses``, while the other four runs passed. In the simulator's four-state mode the same copy failed at cycle 2 with ``res_valid x, expected 0``, and the RTL passed every run.

Not checked
===========

``scan_en`` and ``test_mode`` stay at 0, and ``scan_out`` is not compared, because the final netlist's chain drives it. The lane's ``power_mw`` now comes from the ``workload`` run instead of lane 0 in the chip's workload, and the recorded bench figures of the lane in ``runs/signoff.csv`` are those of the chip bench, so the next whole run of the lane must be recorded again.
