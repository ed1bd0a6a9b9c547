========================
Detector and report port
========================

``detector`` applies the rules of :doc:`../specification` (Detection) to each lane result, keeps the per-code state in ``u_peak``, and hands declarations to ``rpt_port`` and ``meas_assoc``. ``rpt_port`` sends the reports of :doc:`../interface` (Report port). This page records how both are built and the choices that those pages leave open.

``detector`` has the parameter ``LANES``, which ``merano_core`` passes down. It does not use ``cfg_groups``, because every pass brings its group on ``pass_group``. Its submodules are ``det_cross_code`` (lag maxima and cross-code flag) and ``det_meas_queue`` (measurement requests).

Result pipeline
===============

.. list-table::
   :header-rows: 1

   * - Edge
     - Registers
   * - 2
     - absolute values of the eight sums, and for each channel whether ``|I| > |Q|``; lane, code, bin, lag and slot of the result
   * - 3
     - four magnitudes; threshold ``T`` of the code
   * - 4
     - channel sum ``S``; new-peak decision
   * - 5
     - word 0 of the code updated in its entry; ``det_valid`` and the report fields

The absolute values are taken before the input register, where the lane result path has time to spare, so that the magnitude stage holds only the swap and two additions. They are 19 bits wide because a pass sum never exceeds 255 x 2048 = 522,240 in magnitude. ``T`` is computed in the magnitude stage from the noise level fetched with word 0, beside the magnitudes and off the latency path.

The results of a pass are counted: the ``n``-th ``res_valid_or`` pulse of a pass is lane ``n``, code ``pass_group x LANES + n``. A code above 63 is counted and otherwise ignored. Two passes can be in flight, which is all that the front end produces, and a third ``pass_start`` fails an assertion. The timestamp of a pass declaration is ``ts - 4`` in the cycle before edge 5, which is the lane's cycle 0.

Per-code state in u_peak
========================

Each lane has an entry that holds word 0 of its code for the next pass, with the declaration decision and the cross-code flag. From release 1.2 the entry also holds the code's enable bit from ``CODE_EN``, read in the cycle in which word 0 is read from ``u_peak`` for a pass or the sweep, so a sweep report's timestamp is the cycle of that read. ``det_valid``, which makes the report and the ``DETECTION`` event, is the declaration ANDed with that bit; the measurement request and the write-back of word 0 are as for an enabled code. A lane's entry is fetched for a pass only after it has been written back from the previous one. A code is therefore never read while its write-back is pending, even when ``GROUPS`` is 1 and a pass revisits the codes of the one before. Two assertions check this and that every entry is loaded before its result reaches the input register.

Each result with a live code also takes a slot at edge 2 that holds its 160-bit channel data. The slot is freed at edge 4 unless the result is a new peak, in which case words ``4 c + 1`` to ``4 c + 3`` are written one a cycle. Slot writes come first on the port, so that a slot whose last word is written in a cycle can take the result of that cycle. Lane ``i`` of a pass then needs its slot from cycle ``1 + 2 i`` to cycle ``6 + 3 i`` at the latest, and four slots (five at ten lanes) cover a pass in which every lane holds a new peak. An assertion checks that a slot is always free.

.. list-table::
   :header-rows: 1

   * - Priority
     - Access of the single port
   * - 1
     - clear after reset, 256 writes of zero
   * - 2
     - channel data of a new peak, words 1 to 3
   * - 3
     - write-back of word 0 from an entry
   * - 4
     - read of words 0 to 3 for the oldest measurement request
   * - 5
     - read of word 0 for a pass, the sweep or the per-ping clear

A pass needs at most ``3 LANES`` slot writes, ``LANES`` write-backs, ``LANES`` fetches and four reads for each declaration, 90 of its 256 cycles at ten lanes.

Declarations
============

A declaration of a bin-2 pass is decided when word 0 is fetched, about 250 cycles before the result, from the valid bit and ``L - Lp >= H``. At edge 5 the pipeline reports it with the fetched bin, lag and sum, and the new-peak decision at edge 4 treats the declared peak as not held.

The cross-code flag is formed at the fetch, one lag a cycle. ``det_cross_code`` keeps the largest sum and its code of the lag being computed, and stores them for the last eight lags computed, in order, once a result of the next lag arrives (or before the sweep), already multiplied by ``XFRAC`` and shifted right by 8. The threshold multiplier does this in the cycle after that result, in which it has no threshold to compute. A tie keeps the code of the earlier pass. The per-ping clear empties the memory.

Each entry keeps its lag, and a lookup counts an entry only for that lag. A lag that was never computed therefore has no largest sum and sets no flag. This covers the lag before the window's first, lags skipped after ``OVERRUN`` or while ``CORR_EN`` is 0, and the lag after the window's last, which the sweep looks up for a peak held at that lag.

A peak can be declared long after the lags around it have left the memory, when ``GROUPS`` leaves the code's group out in between. A lag whose highest computed code is below that of the lag stored before it leaves the codes in between out, and at that store the memory holds the eight lags from six before the last lag that computed them to the lag after it, which is every lag that their held peaks can need. A fold then reads word 0 of each of these codes, compares a held peak with the lag maxima as a declaration would, and writes a flag that it finds into bit 62 of word 0, where it stays until the peak is declared or replaced, or the per-ping clear. A declaration's flag is bit 62 ORed with its own compare.

The fold takes the fetch when no pass waits for it, one code at a time (a read, a compare of three cycles and, if the bit changes, a write-back at the priority of an entry's), so a pass that starts meanwhile waits for at most one code. It must end before the next lag is stored, which overwrites the oldest of the eight, and an assertion checks this. A lag computes at least three passes, 768 cycles. With every group but the first left out and every one of their codes holding a peak, the detector bench measured the fold at 459 cycles for 58 codes at six lanes and 458 for 54 at ten, ending 309 cycles before the next store. A code whose word 0 is in an entry is passed over, because its group is being computed again, and its next bin-2 pass declares it while the lags are held. The sweep waits for a pending fold.

Measurement requests
====================

A declaration pushes a record of its code and flag into the queue as soon as the fetch has made it, so a request can reach ``meas_assoc`` before its report. The queue holds ``MEAS_DEPTH`` records, 8 at six and eight lanes and 19 at ten. At six lanes the oldest record's words 0 to 3 are read from ``u_peak`` into the output registers (bin, lag and sum from word 0, channel data from words 1 to 3), and ``meas_valid`` is then held until ``meas_ready``. At eight and ten lanes each record keeps its own copy of the words, as described below. ``MEAS_OVERFLOW`` is set, and the declaration is not measured, in two cases:

- the queue is full when the declaration is made;
- the record's code holds a new peak before the record's words have been read, which would overwrite them.

The depth covers the burst in which the bin-2 passes of all ``G = ceil(64 / LANES)`` groups declare every code. These passes follow each other 256 cycles apart, and ``meas_assoc`` starts a measurement every 31 cycles (:doc:`measurement`, Measurement timing), the first within 31 cycles of the first declaration. When pass ``p`` (counted from 0) starts, ``min(LANES (p + 1), 64)`` declarations have been made at most, counting all of pass ``p`` at once, and at least ``floor(256 p / 31)`` measurements have started and left the queue. The queue therefore never holds more than

.. code-block:: text

   max over p < G of  min(LANES (p + 1), 64) - floor(256 p / 31)

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - ``G``
     - Largest term
     - At pass
     - ``MEAS_DEPTH``
   * - 6
     - 11
     - 6
     - 0
     - 8
   * - 8
     - 8
     - 8
     - 0 to 3
     - 8
   * - 10
     - 7
     - 19
     - 5
     - 19

The depth stays at 8 where the bound allows it, so the six-lane chip keeps its queue. A depth that is not a power of two wraps its pointers by compare. The bound assumes that ``meas_assoc`` takes only measurements during the burst, as it does while the window is open. The close-out sweep is not covered, because it declares a code every 5 cycles.

A record must also be read before its own pass holds a new peak of its code, which writes the code's words with the lane's result about 250 cycles after the fetch that declared it. With the queue busy from the burst's first declaration, the record of lane ``i`` in pass ``p`` is read when the measurement before it starts, about ``31 (LANES p + i)`` cycles after that declaration, against the new peak's write about ``256 p + 250 + 2 i`` cycles after it. The wait is longest at pass 0, lane ``LANES - 1`` wherever ``31 LANES`` is below 256. The detector bench's burst, in which every code is declared and held again by its pass, measured the smallest margin between the last read of a declared peak's words and its new peak's write as 108 cycles at six lanes and 38 at eight, little more than one measurement. At ten lanes ``31 LANES`` exceeds 256, and from the second pass on a record waits longer than its pass.

At eight and ten lanes each record therefore keeps its peak's words: bin, lag and sum from the fetched word 0, and the channel data, which the queue reads from words 1 to 3 in the order of the records as soon as the port allows, a few cycles after the push. The record is then measured from its copy, and a new peak of its code no longer drops it once the copy has been read. The copy takes 198 bits a record (1,584 registers at eight lanes and 3,762 at ten), so the six-lane chip reads the words at the head.

Close-out sweep
===============

The sweep starts after ``close_sweep`` once no pass is in flight, every entry has been written back and no slot is in use. The largest sum of the last lag is scaled first. Word 0 of codes 0 to 63 is then read in order, and each held peak is declared with the ``SWEEP`` bit, its cross-code flag and the timestamp of the cycle in which its word 0 was read. A declaration takes 5 cycles and any other code 3, so 64 declarations end about 340 cycles after ``close_sweep``. The sweep does not wait for either queue: reports and requests that find their queue full are lost with ``RPT_OVERFLOW`` and ``MEAS_OVERFLOW``. The valid bits are left for the per-ping clear.

``sweep_done`` is a one-cycle pulse after the sweep has ended and ``meas_assoc`` has taken every queued request, so that ``corr_sched`` can wait for ``meas_idle`` after it.

Clears
======

After a reset all 256 words are written with zero, one a cycle. ``clear_done`` rises after the last write and stays high until the next reset. On ``ping_clear`` the detector waits until it is idle (a pending sweep goes first), empties the lag memory, reads word 0 of every code and writes it back with the valid bit cleared if it was set, keeping the noise level. This takes at most 256 cycles.

Report port
===========

The output station is loaded at the end of every cycle with an odd timestamp (``rpt_phase`` 1), and ``rpt_data`` and ``rpt_valid`` load the station at the next rising edge of ``clk_rpt``. A pass declaration arrives in cycle 5, an odd one, so its first word is on the pads at edge 7. A sweep declaration can arrive in an even cycle and is then queued until the next station load.

.. list-table::
   :header-rows: 1

   * - Order
     - Word loaded into the station
   * - 1
     - next word of the report in progress
   * - 2
     - first word of the oldest queued detection report
   * - 3
     - first word of a detection report that arrives in that cycle
   * - 4
     - first word of the waiting track report
   * - 5
     - zero, with ``rpt_valid`` low

The queue holds eight detection reports besides the one being sent, each as flags, bin, code, timestamp, lag and sum (78 bits). A queued report leaves the queue when its first word is loaded, and a declaration in that same cycle finds the freed place. A declaration that finds eight reports waiting is lost and sets ``RPT_OVERFLOW``. A track report takes its first word from ``trk_rpt_words`` and copies words 1 to 7 into the record register (112 bits, of which a detection report uses 78) as it starts, in the same cycle. Words 1 to 7 are sent from that copy, so a report leaves whole with the words that it started with even if ``RST_TRK`` clears the tracker meanwhile. ``trk_rpt_ready`` is a pulse in the cycle after its last word is loaded. ``rst_rpt_n`` empties the queue and clears the report in progress and the output registers. It also gates ``rpt_data`` and ``rpt_valid`` after their registers, so the pads are 0 from the moment it falls, also in a simulation that starts with it low, where the registers take it only at the first edge of ``clk_rpt``. ``clk_rpt`` runs while ``rst_core_n`` is low (:doc:`top_notes`, Clocks and resets).

Assertions
==========

The assertions are compiled only outside synthesis (``SYNTHESIS`` undefined). They are disabled while ``rst_n`` is low and until a reset has been held for two core cycles, because the state before the first reset is arbitrary. A random start can leave the detector running from any state until ``rst_n``, or hold its reset low for a single cycle while the lanes behind their clock gates keep their power-up state. The assertion on a third ``pass_start`` also fired while ``rst_core_n`` was low. It was right to, because ``rst_corr_n`` followed ``rst_core_n`` only through a register that the simulator had not yet cleared, and every block reset is therefore also taken from ``rst_core_n`` directly (:doc:`top_notes`, Resets in simulation).

Size
====

Each unit synthesised alone at the slow corner with every register kept as written (``make unit-size``, ``runs/unit_size.txt``), and the detector again with clock gates inferred for groups of four or more registers with an enable:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Area (um2)
     - Cells with clock gates
     - Area with clock gates (um2)
   * - ``detector``, 6 lanes
     - 14,821
     - 2,438
     - 233,900
     - 12,548
     - 221,100
   * - ``detector``, 8 lanes
     - 22,924
     - 4,185
     - 378,000
     - 18,255
     - 349,800
   * - ``detector``, 10 lanes
     - 36,020
     - 6,798
     - 603,800
     - 26,876
     - 546,100
   * - ``rpt_port``
     - 3,452
     - 787
     - 63,900
     -
     -

The registers are mostly storage that the rules demand at the worst case: one entry per lane, the slots for a pass in which every lane holds a new peak, the 205-bit measurement output, the lag memory of eight lags and the eight queued reports, and at eight and ten lanes the copies of the measurement records. Registers with an enable cost a multiplexer each unless their clock is gated, so clock gating saves 15% of the cells at six lanes and 25% at ten.

Unit tests
==========

``tests/unit/detect`` holds two testbenches. ``tb_detector`` runs ``u_peak`` as ``sram_1p`` on the PDK's behavioural model and drives passes as the front end does, with lane ``i`` of a pass ``OFFSET`` + ``2 i`` cycles after ``pass_start``, and compares every declaration, its cycle at edge 5, every report word and every measurement request with a model of the rules. It covers a held peak declared after ``HOLD`` lags, a stronger bin in the lag that ends a hold, cross-code flags from codes in earlier and later groups, ``GROUPS`` = 1, ``GROUPS`` written between lags so that a code's group is left out of more than eight lags while it holds its peak (declared by a pass or by the sweep, with lags not computed, with the group brought back inside the hold, with the group left out of a single lag, with every group but the first left out, and two controls whose flag must stay clear), the ``HOLD`` limits, a new peak in every lane of every pass, the burst of every group measured by ``meas_assoc``, also with bin-2 passes that hold a new peak of the codes that they declare, in which every declaration must be measured with the declared peak's words and no ``MEAS_OVERFLOW``, the sweep, the per-ping clear, a correlator reset in the middle of a lag, and the exact seven-cycle path to the pads. CI runs it at six, eight and ten lanes. ``tb_rpt_port`` compares the port cycle by cycle with a model of the order above, with bursts that overflow the queue, track reports and report-port resets in the middle of a report.
