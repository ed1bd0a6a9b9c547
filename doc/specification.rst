==========================
MERANO-TRK specification
==========================

MERANO-TRK is a standalone tracker for an ultra-short-baseline (USBL) acoustic positioning system. It takes 12-bit complex baseband from a four-element hydrophone array at 12 kS/s per channel, correlates it against 64 transponder codes of 255 BPSK chips at 6 kchip/s in three Doppler bins, declares arrivals, measures their range and direction, and updates 64 tracks with an interacting-multiple-model (IMM) filter after each listening window. The chip is built in IHP SG13G2 with a 120 MHz core clock, so one sample period is 10,000 core cycles.

The ports, registers and report words are specified in :doc:`interface`. The module boundaries and the signals between units are in :doc:`integration`.

Levels and sizes
================

.. list-table::
   :header-rows: 1

   * - Level
     - Top module
     - Copies
     - Estimate (cells)
     - Synthesis (cells)
     - Planned (cells)
   * - chip
     - ``merano_chip`` (pad ring, seal ring, fill, ``merano_core``)
     - 1
     - 18,000
     - 51,493, run ``release_1.1`` (51,460 at the first synthesis)
     - 52,000
   * - lane
     - ``corr_lane`` (hardened)
     - ``LANES``
     - 1,600
     - 1,678, run ``release_1.1``
     - 3,200

``LANES`` is a parameter of ``merano_chip`` and ``merano_core``. It is 6, 8 or 10, because the lanes stand in two rows, and it is chosen at the first synthesis so that the cells of all levels together come nearest 31,000. Every choice came out at more than twice that figure, and six lanes came nearest, so ``LANES`` is 6 and the planned sizes are corrected to those measured at six lanes. The chip level's figure leaves out the cells inside the lanes. ``corr_lane`` has no parameters, so every copy is the same macro. ``G = ceil(64 / LANES)`` is the number of code groups.

Data flow
=========

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Clock
   * - ``cnv_port``
     - Captures converter words on the rising edge of ``cnv_clk``, assembles the eight words of one sample instant into a 96-bit word and passes it to the core domain through a held register and a toggle synchroniser.
     - ``clk_cnv``, ``clk_core``
   * - ``hist_writer``
     - Forms the pair sum of consecutive samples, writes it to the sample history and requests one lag.
     - ``clk_core``
   * - ``corr_sched``
     - Window, blanking and lag sequencing, pass order, history and template addresses, lane clock enables.
     - ``clk_core``
   * - ``doppler_rot``
     - Rotates each chip's 96-bit word into the pass's Doppler bin.
     - ``clk_core``
   * - ``corr_lane``
     - Accumulates one code over the 255 chips of a pass on all four channels.
     - ``clk_core``
   * - ``detector``
     - Magnitude, channel sum, noise level and threshold, peak hold, declaration, cross-code flag, first report word.
     - ``clk_core``
   * - ``meas_assoc``
     - Channel phases, direction cosines and range of each arrival; candidate store; after the window, rejection, gating and the multipath choice.
     - ``clk_core``
   * - ``imm_tracker``
     - Two constant-velocity models per axis for each of 64 targets on one multiply-accumulate engine.
     - ``clk_core``
   * - ``rpt_port``
     - Report queue and formatter, 16-bit words on the 60 MHz report clock.
     - ``clk_core``, ``clk_rpt``
   * - ``spi_regs``
     - SPI slave and register file, template and track access, interrupt.
     - ``clk_spi``, ``clk_core``
   * - ``clk_rst``
     - Test clock multiplexers, report clock divider, reset synchronisers and block resets.
     - all

SRAMs, clock gates, clock multiplexers and synchronisers are instantiated only inside wrapper modules (``sram_1p``, ``clock_gate``, ``clock_mux``, ``sync_bit``, ``sync_reset``).

Sample path
===========

Converter words
---------------

A sample instant is eight words on consecutive rising edges of ``cnv_clk``, in the order channel 0 I, channel 0 Q, channel 1 I and so on to channel 3 Q. ``cnv_frame`` is high on the first word only, and ``cnv_ping`` is read on that word. The assembled word packs component ``j = 2 c + q`` (channel ``c``, ``q`` = 0 for I and 1 for Q) in bits ``[12 j + 11 : 12 j]``, two's complement. A word whose ``cnv_chan`` and ``cnv_iq`` differ from the expected order, or a new frame before the eighth word, drops the sample and sets the event ``TAG_ERROR``.

Pair sum and history
--------------------

Each component of sample ``n`` is summed with the same component of sample ``n - 1`` and halved with rounding, ``p = (x[n] + x[n-1] + 1) >>> 1``, which always fits 12 bits. The sample before the first one after a reset of the correlator is taken as zero. The 96-bit pair sum is written to the history at the write pointer, which then increments modulo 512. ``u_hist0`` holds bits 63 to 0 and ``u_hist1`` bits 95 to 64 in its low half; the high half of ``u_hist1`` is written with zeros.

The history is read in every cycle of a pass except the last, so the write waits for cycle 255 of the running pass, or is made at once when no pass runs. The sample counter saturates at 510; no lag starts before it reaches 510 after a reset of the correlator.

Correlation schedule
====================

A lag is computed for each sample written inside the listening window once the blanking count has expired. Its index ``L`` is the sample's position in the window (the ping sample has ``L = 0``). Its reference address ``newest`` is the history address of that sample and stays fixed for the whole lag.

A lag is ``3 x G`` passes of 256 cycles, in the order bin-major, group-minor: pass ``(b, g)`` for ``b`` = 0, 1, 2 and, inside each bin, ``g`` = 0 to ``G - 1``. Bins 0, 1 and 2 are the Doppler offsets -1, 0 and +1. In pass ``(b, g)`` lane ``i`` correlates code ``c = g x LANES + i``; codes above 63 are idle and their results are ignored. Passes follow each other without a gap, and each starts on a cycle whose timestamp is even.

In cycle ``k`` of a pass (``k`` = 0 to 254) the history is read at ``(newest - 508 + 2 k) mod 512`` and the templates at address ``k``. Cycle 255 is idle. A lag at eight lanes therefore takes 6,144 cycles, plus the fill of the lane chain, against the 10,000 cycles of a sample period.

Register ``GROUPS`` can limit a lag to its first ``GROUPS`` groups, for a system with fewer transponders; a lag then takes ``3 x GROUPS`` passes in the same order. The throughput figures below are for all groups.

A sample written while a lag is still running starts no lag of its own: its lag is skipped, and the event ``OVERRUN`` is set. The history is still written.

Doppler rotation
----------------

The step ``d`` is register ``DOPPLER_STEP``. In bin ``b`` the chip ``k`` of a pass is rotated by ``exp(-j theta)`` with ``theta = 2 pi phase / 65536`` and ``phase = ((b - 1) x d x k) mod 65536``. The angle index is ``a = phase[15:8]`` and the table holds ``C[a] = round(2047 cos(2 pi a / 256))`` and ``S[a] = round(2047 sin(2 pi a / 256))``, rounding halves away from zero. Each channel's ``(I, Q)`` becomes

.. code-block:: text

   I' = sat12((I C + Q S + 1024) >>> 11)
   Q' = sat12((Q C - I S + 1024) >>> 11)

where ``sat12`` clamps to -2048 to 2047. In bin 1 the phase is zero and the word passes unchanged.

Lane chain
----------

The rotated word and the template bits travel through the lanes as a chain with two register stages in each lane, so lane ``i`` runs its pass ``2 i`` cycles after lane 0. The chain carries the 96-bit word, the template field and two control bits: ``first`` on chip 0 and ``last`` on chip 254. Template bit ``j`` of the field entering lane ``i`` belongs to lane ``i + j``; each lane uses bit 0 and passes the field shifted down by one, with a zero entering at the top.

A template bit of 0 adds the word to the lane's eight 20-bit accumulators (I and Q of four channels), and a bit of 1 subtracts it. On ``first`` the accumulators load the signed word; on ``last`` the final sums go to the result register, which drives ``res_out`` for exactly one cycle with ``res_valid`` high. ``res_out`` is zero in every other cycle, so the detector takes the OR of all lanes. 255 chips of at most 2,048 fit 20 bits, so the sums never wrap.

Detection
=========

Latency stages
--------------

Cycle 0 is the last accumulation of a pass in a lane. The first word of a report declared from that pass leaves on the east pads at the ``clk_rpt`` edge that starts cycle 7, for every lane.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 1
     - lane result register, driven on ``res_out`` in the lane's slot
   * - 2
     - detector input register, after the OR of all lanes' ``res_out``
   * - 3
     - four magnitudes
   * - 4
     - channel sum, compared with the threshold and the held peak
   * - 5
     - declaration and first report word
   * - 6
     - transport station in ``rpt_port``
   * - 7
     - ``rpt_data`` output register (``clk_rpt``)

Because passes start on even timestamps and each lane is two cycles behind the one before it, cycle 0 always has an even timestamp, and edge 7 is a rising edge of ``clk_rpt``.

Magnitude, noise and threshold
------------------------------

For each channel, with ``A = |I|`` and ``B = |Q|`` of the 20-bit sums, the magnitude is ``max(A, B) + ((3 x min(A, B)) >> 3)``. The channel sum ``S`` is the sum of the four magnitudes, 22 bits unsigned.

Each code keeps a noise level ``N`` (22 bits). In every pass of the code, after the comparisons below, ``N = N + ((S - N) >>> NSHIFT)`` with the difference taken as a signed 23-bit value and the shift arithmetic (rounding toward minus infinity). The threshold of a pass is ``T = (max(N, NOISE_MIN x 64) x THR) >> 4``, with ``N`` as held before the pass. ``THR`` and ``NOISE_MIN`` are read when the code's result is compared.

Peak hold and declaration
-------------------------

Each code holds at most one peak: a valid bit, the sum ``P``, its lag ``Lp``, its bin ``bp`` and its 160-bit channel data. In each pass of code ``c`` at lag ``L`` with sum ``S``:

1. In a bin-2 pass, if a peak is held and ``L - Lp >= H``, the peak is declared and the valid bit cleared. ``H`` is register ``HOLD`` limited to the range 2 to 6, so that the lags that the cross-code flag needs are still among the eight kept.
2. Then, if ``S > T`` and either no peak is held or ``S > P``, the pass's result becomes the held peak with ``Lp = L`` and ``bp = b``.

The declaration is made no earlier than the second lag after the peak was held, so that the sums of every code and bin at lags ``Lp - 1``, ``Lp`` and ``Lp + 1`` are complete when the cross-code flag is formed.

For each lag computed, ``M`` is the largest channel sum over all codes and bins of that lag, and the detector keeps it with its code. A declared peak is flagged as cross-code if, at any lag ``l`` from ``Lp - 1`` to ``Lp + 1``, the code with the largest sum is another code and ``P < (M[l] x XFRAC) >> 8``. This holds however many lags the declaration comes after the peak, as it can when ``GROUPS`` leaves the code's group out in between.

When the lag with the window's last sample has ended, a close-out sweep reads every code's word 0 in code order and declares each peak still held, whatever its hold count. Sweep declarations carry the flag ``SWEEP`` and the timestamp of the sweep's read.

Each declaration makes one detection report and one measurement request to ``meas_assoc``. A declaration while the measurement queue is full is still reported, but it is not measured, and the event ``MEAS_OVERFLOW`` is set.

Code enables
------------

From release 1.2 (``VERSION`` bits 15:8 at 0x02), registers ``CODE_EN0`` to ``CODE_EN3`` enable each code, and all are enabled after ``rst_n``. A disabled code is still declared and measured, and its arrivals keep their candidate slots, so that association can still reject its ghosts in the other codes. Its declarations make no detection report and set no ``DETECTION`` event, and association gives its target no arrival.

The detector reads the enable bit of a code when it fetches the code's word 0, for a pass or for the close-out sweep, and keeps it in the lane's entry beside the declaration decision. The declaration then gains one AND term. A vector taken at the start of a pass would not serve, because the next pass starts before the current one makes its declarations. ``meas_assoc`` reads the bit of a target when its association starts. The interface document gives the outcome of a write that meets a fetch or a running association (Code enables).

Measurement and association
===========================

The arithmetic of ``meas_assoc`` (phase, direction cosines, range, candidate slots, rejection, gating and the multipath choice) is specified in :doc:`spec/measurement`.

Tracking
========

The IMM filter, its fixed-point formats, the multiply-accumulate engine and the microprogram are specified in :doc:`spec/tracker`.

Listening window and ping sequence
==================================

1. The window opens at the sample whose frame word has ``cnv_ping`` high. A ping marker is ignored while a window is open or tracking runs, and sets the event ``OVERRUN``.
2. During the first ``BLANKING`` samples no lag is computed. The per-ping fields (the valid bit in ``u_peak``, every slot of ``u_cand``) are cleared in this interval, so ``BLANKING`` must be at least 1. The noise levels are kept across pings.
3. Samples ``L = BLANKING`` to ``WINDOW_LEN - 1`` each start a lag. The window closes at the history write of sample ``WINDOW_LEN - 1``.
4. The last lag completes, then the close-out sweep, then the measurement of every queued declaration.
5. Association and tracking run for targets 0 to 63. The event ``PING_DONE`` is set when target 63's update has been written.

Memories
========

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
   * - ``u_hist0``, ``u_hist1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - sample history, 512 pair sums of 96 bits
   * - ``u_tmpl``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - word ``k`` holds chip ``k`` of all 64 codes, code ``c`` in bit ``c``
   * - ``u_peak``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - per code ``c``, words ``4 c`` to ``4 c + 3``: peak state and held channel data
   * - ``u_cand``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - per code ``c``, words ``4 c`` to ``4 c + 3``: four arrival slots
   * - ``u_trk0``, ``u_trk1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 64 targets of 16 words

Every macro has ``A_DLY`` tied to 1 and its BIST inputs tied off. The read data of a macro is valid in the cycle after its read and holds until the next read.

Peak state word (``u_peak`` word ``4 c``)
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - valid bit of the held peak
   * - 62:60
     - zero
   * - 59:58
     - bin ``bp``
   * - 57:44
     - lag ``Lp``
   * - 43:22
     - held sum ``P``
   * - 21:0
     - noise level ``N``

Words ``4 c + 1`` to ``4 c + 3`` hold the 160-bit channel data of the held peak, bits 63:0, 127:64 and 159:128 (the last word's high half is zero). The channel data packs the sums of component ``j = 2 channel + q`` in bits ``[20 j + 19 : 20 j]``.

Clear sequence
--------------

After ``rst_n`` and after each block reset, a clear sequence writes every word that is read before it is written: all of ``u_peak`` and ``u_cand`` after a reset of the correlator, and the status word of every target after a reset of the tracker. The history and the templates are not cleared; the correlator starts no lag until 510 samples have been written. No port accepts a transfer until the clear sequences that follow ``rst_n`` have ended (register ``STATUS.READY``).

Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Notes
   * - ``clk_core``
     - port ``clk``
     - 8.333 ns (func), 40 ns (shift)
     - every register in shift mode
   * - ``clk_cnv``
     - port ``cnv_clk``
     - 125 ns
     - asynchronous to ``clk_core``
   * - ``clk_spi``
     - port ``spi_sclk``
     - 100 ns
     - asynchronous, runs only during a transfer
   * - ``clk_rpt``
     - ``clk_core`` gated in every second cycle by the divider
     - 16.667 ns
     - report output registers
   * - ``clk_rpt_out``
     - generated on port ``rpt_clk``
     - 16.667 ns
     - falling-edge register loading the inverse of the divider

The divider is reset by the synchronised ``rst_n`` alone. It is low in reset and toggles at every core edge after it, so it equals bit 0 of the timestamp and ``clk_rpt`` rises at the start of every cycle with an odd timestamp. ``corr_sched`` and ``rpt_port`` take the phase from the divider, so no block reset moves the phase of ``rpt_clk`` or of the pass ends. ``rpt_clk`` rises 12.5 ns after each word change at the pads.

The modes are func and shift. In shift, ``test_mode`` and ``scan_en`` are 1, every clock is replaced by ``clk`` through a clock multiplexer, the reset synchronisers are bypassed and every clock gate is enabled. Full scan has eight chains: chain ``i`` enters on ``cnv_data[i]`` and leaves on ``rpt_data[i]``. ``test_mode`` is static in each mode.

Resets
------

``rst_n`` is asserted asynchronously and released through a two-register synchroniser in each domain with a running clock. The timestamp counter is 0 in the cycle that starts at the second rising edge of ``clk`` after ``rst_n`` rises, and counts every core cycle. The SPI shift logic is held in reset while ``spi_cs_n`` is high, and after ``rst_n`` until ``spi_cs_n`` has been high, except in test mode. Register ``CTRL`` gives separate block resets, each held while its bit is 1:

.. list-table::
   :header-rows: 1

   * - Block reset
     - Logic reset
     - Also cleared
   * - ``RST_CNV``
     - ``cnv_port`` in both domains
     - a partly assembled sample is dropped
   * - ``RST_CORR``
     - ``hist_writer``, ``corr_sched``, ``doppler_rot``, the lanes, ``detector``, ``meas_assoc``
     - window closed, sample counter zero, ``u_peak`` and ``u_cand`` cleared after release
   * - ``RST_TRK``
     - ``imm_tracker``
     - every target's status cleared after release
   * - ``RST_RPT``
     - ``rpt_port`` apart from the divider
     - report queue emptied, ``rpt_valid`` low

The minimum length of ``rst_n`` is 500 ns, four periods of ``cnv_clk``, the slowest running clock. A block reset lasts from one register write to the next, at least one SPI frame (2.4 us), which is longer than any pipeline, synchroniser or handshake that it clears. A transfer between clocks that a reset cuts is lost whole: a converter sample is dropped, an SPI write is not made, an SPI read returns zero.

Clock gates
-----------

Each lane has its own clock gate, enabled by ``lane_en``, and ``clk_rpt`` comes from a gate that the divider enables. Five more gates in ``merano_core`` each stop the clock of one unit while it has no work. They are ``clock_gate`` instances (``sg13g2_slgcp_1``) with ``scan_en`` as their test enable, and the gated clock drives the unit's ``clk`` port. The SRAMs stay on ``clk_core``, because the macros have their own enables.

The enable of each gate is a register on ``clk_core`` in ``merano_core``, set asynchronously by the unit's block reset, so that every gate is open while its unit is in reset and in the first cycle after it. Its D input is the OR of the terms in the table below, so that the register is 1 in every cycle at whose end a register of the unit can change. Because the register's output in a cycle enables the edge at the end of that cycle, each term must be true one cycle before the edge it is needed for. A term either shows work already held in a unit, or announces an event a cycle ahead, from the next-state logic of the source or from a register that precedes the event by one cycle. The cycle behaviour at every port is exactly that of the same RTL with the gates held open.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enable register (set by)
     - Open conditions (D input)
   * - ``u_cg_trk``
     - ``imm_tracker``: sequencer, engine, operand, program and SRAM port registers, the cycle counter
     - ``cg_trk_en_q`` (``rst_trk_n``)
     - ``u_imm_tracker.active`` (sequencer state not ``STATE_IDLE``, ``spi_pending``, ``spi_read_1`` or ``spi_read_2``), ``window_write``, ``window_closed``, ``spi_trk_start``, ``spi_trk_req``
   * - ``u_cg_meas``
     - ``meas_assoc`` with its CORDIC, multiplier and root
     - ``cg_meas_en_q`` (``rst_corr_n``)
     - ``u_meas_assoc.active`` (state not ``ST_IDLE``, or ``clear_pending``), ``u_detector.meas_pending``, ``window_write``, ``ping_clear``, ``u_imm_tracker.assoc_next``, ``assoc_req``
   * - ``u_cg_rot``
     - ``doppler_rot``
     - ``cg_rot_en_q`` (``rst_corr_n``)
     - ``hist_ren``, ``rot_valid``, ``rot_valid_d``
   * - ``u_cg_det``
     - ``detector`` with ``det_cross_code`` and ``det_meas_queue``
     - ``cg_det_en_q`` (``rst_corr_n``)
     - ``u_detector.active``, ``lag_busy``, ``window_write``, ``ping_clear``, ``window_closed``
   * - ``u_cg_rptq``
     - ``rpt_port`` on ``clk``: queue, report formatter, transport station, ``trk_rpt_ready``, ``ev_rpt_overflow``
     - ``cg_rptq_en_q`` (``rst_rpt_n``)
     - ``u_rpt_port.active`` (``report_busy``, queue not empty, or ``station_valid``), ``u_detector.declare_next``, ``det_valid``, ``u_imm_tracker.report_next``, ``trk_rpt_valid``

The terms from ``corr_sched``, ``spi_regs`` and the units are these:

.. list-table::
   :header-rows: 1

   * - Signal
     - Source
     - High while
   * - ``window_write``
     - ``corr_sched``
     - a history write is pending (``write_pending``) in the open window or with the ping marker (``pair_ping``); it announces ``ping_clear`` and ``window_close``
   * - ``window_closed``
     - ``corr_sched``
     - ``window_state`` is ``WIN_CLOSING``, ``WIN_SWEEP``, ``WIN_MEAS`` or ``WIN_HANDOFF``, from ``window_close`` until ``trk_start`` or the return to idle
   * - ``lag_busy``
     - ``corr_sched``
     - ``lag_request`` or ``lag_active``, which covers every ``pass_start`` of the lag
   * - ``spi_trk_start``
     - ``spi_regs``
     - the command decoded in this cycle sets ``spi_trk_req`` at the next edge
   * - ``u_detector.active``
     - ``detector``
     - a pass started whose results or prefetch are outstanding, a pipeline stage valid, an entry not ``ENTRY_FREE``, a slot busy, the fetch machine not idle, ``reset_clear``, a sweep or per-ping clear requested, ``sweep_drain``, ``sweep_done``, ``det_valid`` or a measurement queued
   * - ``u_detector.meas_pending``
     - ``detector``
     - the measurement queue holds a declaration, is loading one, or holds ``meas_valid``
   * - ``u_detector.declare_next``
     - ``detector``
     - D input of ``det_valid``: the declaration decision at edge 4 of an enabled code, or a sweep declaration
   * - ``u_imm_tracker.assoc_next``, ``u_imm_tracker.report_next``
     - ``trk_sequencer``
     - state ``STATE_ASSOC`` or ``STATE_REPORT``, which set ``assoc_req`` or ``trk_rpt_valid`` at the next edge
   * - ``rot_valid_d``
     - ``merano_core``
     - ``rot_valid`` of the previous cycle

A history read (``hist_ren``) is followed by ``rot_valid`` in the next cycle, and the rotator's capture and two rotation stages take the chip in that cycle and the two after it. The tracker's gate stays open from the window's close until tracking starts, although the tracker is idle there, because the cycle counter behind ``TRACK_CYCLES`` counts from ``window_close``. Because the gates are open in reset, the registers without reset (the report queue's records during ``RST_RPT``, for example) load there as they would on an ungated clock. The divider, the ``rpt_clk`` register and the ``rpt_data`` and ``rpt_valid`` output registers are outside every unit gate.

Parameter ``UNIT_GATES_OPEN`` of ``merano_chip`` and ``merano_core`` (0 unless set) holds the ``en`` input of all five gates at 1 when it is 1. At 0 it adds no logic.

Synthesis adds a bank gate (``sg13g2_slgcp_1``, test enable ``scan_en``) to every group of at least four registers with a common load enable, inside and outside the unit gates. Synchronisers and reset synchronisers, the converter capture registers on ``clk_cnv``, the SPI shift logic on ``clk_spi``, the divider, the ``rpt_clk`` register and the report output registers are not gated.

Synthesis gates no group whose enable reads a register of another clock, so the core side of the two crossings takes its enables from core registers alone. In ``spi_regs`` the command is copied into the core domain in the cycle in which it starts, and the register file loads from that copy one cycle later. In that cycle the register values that leave ``spi_regs``, and those that its reads return, are taken from the copy, so every write and every read acts in the same core cycle as with a direct load. The sample registers of ``cnv_port`` (``smp_word`` and ``smp_ping``) load on every transfer, including one that carries a tag error, and ``hist_writer`` reads them only with ``smp_valid``.

Throughput budgets
==================

A lag takes ``3 x G x 256`` cycles plus the chain fill of ``2 x LANES + 4`` cycles: 6,164 at eight lanes, 8,464 at six and 5,400 at ten, against 10,000 cycles a sample. After the window closes, the last lag, the close-out sweep (about 300 cycles) and the measurement of the last declarations come first. The engine then runs the predict half of target ``t + 1`` before the update half of target ``t``, while ``meas_assoc`` associates target ``t + 1`` against the stored prediction. At 1,700 cycles a target, 64 tracks take 108,800 cycles, and the worst case at six lanes is 8,464 + 300 + 108,800 = 117,564 cycles, under the 120,000 of the requirement.

Floorplan
=========

The die is square, and the core is sized for 52% utilization, which is the cell area of all levels and the SRAMs over the core area, measured after placement. The plan's estimate (about 750,000 um2 of cells and 880,000 um2 of SRAMs) gave a core of about 1,770 um and a die of about 2,450 um. The whole RTL at six lanes has more cells, so the core is sized from the design placed at RTL freeze:

.. list-table::
   :header-rows: 1

   * - Part
     - Area (um2)
   * - chip-level cells
     - 887,539
   * - six lanes (6 x 47,496)
     - 284,976
   * - SRAMs (four of 784.48 x 191.34 um, three of 784.48 x 118.78 um)
     - 879,951
   * - core at 52%
     - 3,947,050

The core is 1,987.20 x 1,988.28 um (3,951,110 um2). Around it come 20 um for the core ring, the 180 um pad cells, the 70 um bond pads and 70 um for the seal ring, so the die is 2,668 um square (7,118,224 um2). The west and east edges carry 22 pads each, 1,760 um of pad cells within the 2,028 um between the corner cells, so the pad ring does not set the die.

.. list-table::
   :header-rows: 1

   * - Region
     - Content
   * - south-west
     - ``u_hist0`` (MX, pins north) flush with the core's south edge, ``u_hist1`` (R0, pins south) above it; the capture row and write registers in the channel between them
   * - south-east
     - ``u_tmpl`` (MX, pins north) flush with the south edge; ``spi_regs`` in the gap beside the south pads
   * - north row
     - ``u_trk0`` and ``u_trk1`` (R0, pins south) flush with the north edge; ``imm_tracker`` in the channel below them
   * - second row
     - ``u_cand`` (R0, pins south, west) and ``u_peak`` (R0, pins south, east)
   * - middle band
     - ``cnv_port`` beside the west pads, ``doppler_rot`` and ``corr_sched`` at the history channel's east end, the lane array, the detector at the array's east end, ``rpt_port`` beside the east pads, ``meas_assoc`` under ``u_cand``

The lanes stand in two rows of ``LANES / 2`` with the detector channel between them. Lanes 0 to 3 run west to east in the lower row (R0) and lanes 4 to 7 east to west in the upper row (R180), so the chain is a U and every ``res_out`` faces the channel. Each lane is 283.68 x 283.50 um, routed on Metal2 to Metal4, with its supply pins on TopMetal1. At the plan's 260 um the lane was 70% full after placement, too dense for three routing layers beside the supply via stacks. Signals use Metal1 to Metal5; TopMetal1 and TopMetal2 carry power. Metal5 straps over each SRAM cross its Metal4 supply pins.

The static IR drop limit of 2% per rail is shared as 1.6% at the chip level and 0.4% inside a lane.

Implementation risks
====================

Six parts of the requirements were known risks for the layout. The table gives how the design meets each and the figures of the release run ``release_1.1`` at commit ``dd047d9``. Setup slack is sign-off's at ``slow_1p08V_125C`` and hold slack at ``fast_1p32V_m40C``, both with sign-off's parasitics. Bus latencies and slacks are those of :doc:`bus_plan`.

.. list-table::
   :header-rows: 1

   * - Risk
     - How it is met
     - Figure, run ``release_1.1``
   * - The 96-bit sample word and the 64-bit template word leave SRAMs pinned at the core's south edge and must reach every lane.
     - ``doppler_rot`` registers the history's read data in a capture row in the channel between ``u_hist0`` and ``u_hist1``, and ``corr_sched`` captures the template word and narrows it to the 10-bit field. Both then travel lane to lane through two registers in each lane, so the data inputs of each lane are driven by its neighbour alone.
     - Sample word setup +0.329 ns (into the rotator's capture row), hold +0.171 ns. Template word setup +1.736 ns, hold +0.125 ns. Latency 5 cycles to lane 0 and 15 to lane 5.
   * - The 960 result bits of six lanes converge on the detector.
     - A lane drives ``res_out`` only in its own slot and zero otherwise, so the detector takes the OR of all lanes. Both rows of lanes face the 80 um detector channel with their ``res_out`` pins, and the results are registered at the lane's output and at the detector's input.
     - Setup +0.548 ns into ``u_detector.in_order[1]``, hold +0.132 ns. Timed flat with each lane's netlist and parasitics, the chip's worst setup is +0.215 ns (``u_meas_assoc.big_q``, away from the lanes).
   * - The detection path must reach the east pads within seven cycles.
     - ``rpt_port`` stands beside the east pads. The first report word passes the detector's declaration registers, the transport station and the output registers (edges 5 to 7 in Latency stages). The last two load on every second edge, in phase with the pass ends.
     - Setup +0.444 ns on the path, and +4.49 ns at ``rpt_data`` with the host's 7.5 ns of setup.
   * - The SRAM strips split the core.
     - The SRAMs stand in two bands along the south and north edges, at the west and east ends of the core, which leaves a gap of about 418 um at its middle for the wires between the halves. The units that read an SRAM sit in the channel beside it (the capture row between the history SRAMs, ``imm_tracker`` under the track SRAMs, ``meas_assoc`` under ``u_cand``).
     - Routed with no marker. Setup +0.271 ns from a ``u_trk0`` read, hold +0.059 ns into ``u_cand``'s address, the chip's worst hold in both modes.
   * - The tracker's multiply-accumulate must close at 1.08 V.
     - One pipelined engine serves the whole filter. It multiplies a 24-bit operand by a 12-bit slice of the other in each cycle, with the product, accumulation, shift and rounding in stages of their own (:doc:`spec/tracker`, Engine).
     - Setup +0.572 ns inside the engine at the slow corner (the multiplier into its product register), +0.307 ns from a track SRAM read into it. All 64 tracks in 43,420 cycles against 120,000.
   * - Pass and report latency must be fixed.
     - Passes follow each other without a gap from even timestamps, and each lane runs two cycles behind the one before it, so every pass ends on an even timestamp and every report leaves at a ``clk_rpt`` edge. The stages from a lane's result to the pads are fixed, and no block reset moves the divider's phase.
     - Every lag 8,464 cycles and every report 7 cycles in the testbench, the least equal to the most. The routed netlist passes the same runs from four start states.
