======================================
Correlator front end, timing and rules
======================================

This page records the fixed latencies of ``cnv_port``, ``hist_writer``, ``corr_sched``, ``doppler_rot`` and ``corr_lane``, and the choices made in them where :doc:`../specification` and :doc:`../integration` leave room.

Pass timing
===========

Cycle ``P`` is the cycle of a pass's first history read, in which ``pass_start`` is high. Its timestamp is always even, because ``corr_sched`` starts a lag only where ``rpt_phase`` is 0 in that cycle and passes follow each other every 256 cycles. Chip ``k`` (0 to 254) then moves through the front end as follows.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Chip ``k``
   * - ``P + k``
     - history read at ``(newest - 508 + 2 k) mod 512``, template read at ``k``
   * - ``P + 1 + k``
     - read data at the macro outputs; ``rot_valid``, ``rot_bin``, ``rot_k``, ``rot_first``, ``rot_last``
   * - ``P + 2 + k``
     - capture registers of ``doppler_rot`` (word and coefficient digits) and of the template word
   * - ``P + 3 + k``
     - sum registers of ``doppler_rot``; the pass's template bits selected
   * - ``P + 4 + k``
     - ``rot_word``, ``lane_tpl`` and ``lane_ctl`` at lane 0's inputs
   * - ``P + 5 + 2 i + k``
     - first register stage of lane ``i``
   * - ``P + 6 + 2 i + k``
     - second register stage of lane ``i``, which feeds the accumulators

Cycle ``P + 255`` is idle on the history port and may hold a history write. The read data of both macros goes straight into capture registers, because their access time at the slow corner is about 5.2 ns.

The last accumulation of a pass in lane ``i`` (cycle 0 of the detection latency table) is cycle ``P + 260 + 2 i``, which is even. The lane's result register drives ``res_out`` with ``res_valid`` high in cycle ``P + 261 + 2 i``, so the detector sees lane 0's result 261 cycles after ``pass_start`` and each following lane 2 cycles later. ``pass_bin``, ``pass_group`` and ``pass_lag`` are loaded with ``pass_start`` and hold until the next one. The results of a pass end before those of the next pass begin for every allowed ``LANES``.

Every lane runs its accumulators in every enabled cycle. Lanes whose code is above 63 receive template bits of 0 and produce results that the detector ignores.

Lag timing
==========

A lag of ``N = 3 x GROUPS`` passes starts in cycle ``P0``. Its last pass starts in ``P0 + 256 (N - 1)``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Timing
   * - ``lane_en``
     - high from cycle ``P0 + 4`` to the cycle of the last lane's last result, both included
   * - ``lag_done``
     - high in the cycle of the last lane's last result, ``P0 + 256 N + 2 LANES + 3``
   * - ``lag_cycles``
     - loaded at the end of that cycle with ``256 N + 2 LANES + 4``, the cycles from the first read to the last result, both counted
   * - ``close_sweep``
     - two cycles after the ``lag_done`` of the window's last lag

The chain fill in this implementation is therefore ``2 LANES + 4`` cycles: 6,164 cycles a lag at eight lanes, 8,464 at six and 5,400 at ten.

A lag is counted as running from the history write that requests it to its ``lag_done``, both included. The first read follows the write by one or two cycles, whichever has an even timestamp.

History writes and the window
=============================

``cnv_port`` raises ``smp_valid`` two to four core cycles after the ``cnv_clk`` edge that takes the eighth word, depending on the phase of the two clocks. ``hist_writer`` raises ``pair_valid`` one cycle after ``smp_valid``. ``corr_sched`` writes the pair sum two cycles after ``pair_valid`` when no pass runs, or else in cycle 255 of the running pass. ``hist_din`` is ``pair_word`` itself, which ``hist_writer`` holds until its next pulse. Samples inside a window and during its last lag are at least 20 converter periods (300 core cycles) apart, longer than a pass, so each pair sum is written before the next sample replaces it.

The window logic acts on each history write:

- A ping marker opens the window only while no window is open, no close-out is in progress and ``trk_busy`` is low. Otherwise the marker is ignored, ``ev_overrun`` is pulsed and the sample counts as an ordinary one.
- ``ping_clear`` and ``window_close`` are high in the cycle of the write itself. ``st_window`` is high from the ping sample's write up to the cycle before the write of the window's last sample.
- A sample at position ``L`` requests a lag if ``L`` is at least ``BLANKING``, ``CORR_EN`` is 1 and the sample counter is 510 after the write. If a lag is running at that moment, the lag is skipped and ``ev_overrun`` is pulsed.
- ``WINDOW_LEN`` of 0 closes the window at the ping sample and starts no lag.

After ``window_close`` the scheduler waits until no lag runs, pulses ``close_sweep``, waits for the ``sweep_done`` pulse and then for ``meas_idle``. It then pulses ``trk_start`` if ``TRK_EN`` is 1, and keeps refusing ping markers for one more cycle, so ``imm_tracker`` must raise ``trk_busy`` in the cycle after ``trk_start``. ``detector`` must pulse ``sweep_done`` only after its last sweep declaration has been taken by ``meas_assoc``, and ``meas_idle`` must be low from the cycle after that hand-over.

``GROUPS`` of 0 acts as 1 and values above ``G`` act as ``G``. The scheduler registers the value, and it must not change during a lag.

Template access
===============

A template request is served only while ``CORR_EN`` is 0 and no lag is running. The scheduler answers a request seen in cycle ``t`` as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Answer
   * - refused
     - ``spi_tmpl_refused`` high in cycle ``t + 1``
   * - write
     - macro write in ``t + 1``, ``spi_tmpl_ack`` high in ``t + 3``
   * - read
     - macro read in ``t + 1``, ``spi_tmpl_ack`` and ``spi_tmpl_rdata`` in ``t + 3``

``spi_tmpl_rdata`` changes only on a read that is made. The scheduler ignores ``spi_tmpl_req`` in the cycle of the pulse, so the request must be low from the cycle after it. ``tmpl_din`` is ``spi_tmpl_wdata`` itself. No lag starts while a template access is in progress.

Doppler rotation
================

The phase of a chip is computed in ``doppler_rot``'s capture stage as the previous chip's phase plus the step ``(b - 1) d mod 65536``, with the phase set to 0 where ``rot_k`` is 0. The step is loaded at chip 0 of each pass.

``doppler_table`` holds the rounded cosine ``c`` and sine ``s`` of the 64 angles of the first quadrant and is generated by ``tests/unit/front/gen_doppler_table.py``. The angle ``a = phase[15:8]`` is split into the quadrant ``a[7:6]`` and the fine angle ``a[5:0]``, which addresses the table. Because the rounding is symmetric, the folded values below equal the specification's table for every angle, and the generator checks this before it writes the file.

.. list-table::
   :header-rows: 1

   * - Quadrant
     - ``C[a]``
     - ``S[a]``
   * - 0
     - ``c``
     - ``s``
   * - 1
     - ``-s``
     - ``c``
   * - 2
     - ``-c``
     - ``-s``
   * - 3
     - ``s``
     - ``-c``

Each channel is rotated with three products in place of four:

.. code-block:: text

   I' = sat12(((I + Q) C + Q (S - C) + 1024) >>> 11)
   Q' = sat12(((I + Q) C - I (S + C) + 1024) >>> 11)

which is the specification's formula rearranged, so the words are the same for every input. The coefficients ``C``, ``S - C`` and ``-(S + C)`` are formed once per chip in the capture stage and registered as radix-4 (Booth) digits, six for ``C`` and seven for the two others, whose top digit is never two. A negative coefficient inverts the sign of each digit. In the first pipeline stage each channel forms ``(I + Q) C + 1024`` once and adds it to each of the other two products. Since ``|I C + Q S + 1024|`` is at most ``2 x 2048 x 2047 + 1024``, below ``2^23``, the sums are formed modulo ``2^24`` and bits 23 to 11 are registered. The second stage saturates them into ``rot_word``.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Reset
   * - ``phase``, ``step``
     - 16 each
     - yes
   * - ``capture`` (word)
     - 96
     - no
   * - ``cos_digits``, ``cross_q_digits``, ``cross_i_digits``
     - 18, 20, 20
     - no
   * - ``sum_i``, ``sum_q`` (four channels)
     - 8 x 13
     - no
   * - ``rot_word``
     - 96
     - no

In bin 1 the capture stage loads the digits of ``C = 2048`` and ``S = 0``, so that the word passes unchanged. ``C = 2047`` would move components above 1024 in magnitude by one, so the value 2048 is needed for the behaviour that the specification states, and the digits can hold it where a 12-bit coefficient cannot. Bins 0 and 2 always use the table, also where their phase is 0.

Converter port
==============

A frame word with the expected tag starts a new sample. A word with a wrong tag, or a frame word that arrives while a sample is incomplete, ends the sample and makes one error transfer. If the frame word that cuts a sample also has a wrong tag, both samples are dropped under that single transfer. Words after a wrong tag are ignored until the next frame word.

Each finished sample or error loads the held register (word, ping and error flag) and inverts the toggle on the same ``cnv_clk`` edge. In the core domain a change of the synchronised toggle loads ``smp_word`` and ``smp_ping`` and pulses ``smp_valid``, or pulses ``ev_tag_error`` for an error. The held register stays stable for at least one ``cnv_clk`` period (15 core cycles) after each toggle, which is longer than the three core cycles the toggle needs to pass its synchroniser. The paths from the held register into the core domain need no synchronisers of their own. The constraints bound them to two core periods, because the word is taken two core edges after the synchroniser's first register takes its toggle.
