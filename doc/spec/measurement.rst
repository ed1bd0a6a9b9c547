===========================
Measurement and association
===========================

``meas_assoc`` turns each declaration of the detector into an arrival with a range and two direction cosines, and stores it in one of four slots of its code in ``u_cand``. After the window it serves the tracker one target at a time: it rejects cross-code peaks and own-code sidelobes, applies the track's gate and hands back the earliest arrival that is left as a position in the array's axes.

Numbers are integers. ``>>>`` is an arithmetic right shift, which rounds toward minus infinity, and ``>>`` is a right shift of a non-negative value. ``wrap16(v)`` is ``v`` reduced modulo 65536 and read as a signed 16-bit number. The reference model (class ``Measurement`` of the Python model) follows this section exactly, and the RTL matches it in every output and in every slot word.

Array and axes
==============

The four hydrophones stand at the corners of a square of side ``d = lambda / 2`` (``lambda`` the wavelength at the carrier) in the x-y plane.

.. list-table::
   :header-rows: 1

   * - Channel
     - x
     - y
   * - 0
     - ``+d/2``
     - ``+d/2``
   * - 1
     - ``-d/2``
     - ``+d/2``
   * - 2
     - ``-d/2``
     - ``-d/2``
   * - 3
     - ``+d/2``
     - ``-d/2``

The z axis is the cross product of x and y and points away from the array into the water that it faces, so every arrival has ``z >= 0``. The directions assume that the baseband phase of a channel is larger at an element that the wave reaches earlier. With the opposite I/Q convention of the converter, x and y change sign.

For a plane wave from the direction with cosines ``(ux, uy, uz)``, the phase of channel 0 leads that of channel 1 by ``pi ux``. In binary angle (65536 for a full turn) that difference is ``32768 ux``, so a phase difference read as a signed 16-bit number is the direction cosine in Q1.15.

Measurement
===========

Declaration
-----------

A declaration carries the code ``c``, the lag of the peak ``Lp`` (14 bits), its bin (2 bits), the sum ``P`` (22 bits, unsigned), the cross-code flag and the 160-bit channel data. Component ``j = 2 channel + q`` (``q`` = 0 for I, 1 for Q) is the 20-bit two's complement value in bits ``[20 j + 19 : 20 j]``.

Phase
-----

Each channel's phase ``phi`` is the angle of ``(I, Q)`` found by a vectoring CORDIC. The vector is scaled by 4 and turned into the right half-plane, with the angle accumulator ``z`` in units of ``2^-20`` of a turn:

.. list-table::
   :header-rows: 1

   * - Condition
     - ``x``
     - ``y``
     - ``z``
   * - ``I >= 0``
     - ``4 I``
     - ``4 Q``
     - 0
   * - ``I < 0``, ``Q >= 0``
     - ``4 Q``
     - ``-4 I``
     - 0x40000
   * - ``I < 0``, ``Q < 0``
     - ``-4 Q``
     - ``4 I``
     - 0xC0000

Then 13 steps, ``i`` = 0 to 12, each with the values of the previous step on the right:

.. code-block:: text

   if y >= 0:  x' = x + (y >>> i)   y' = y - (x >>> i)   z' = z + A[i]
   else:       x' = x - (y >>> i)   y' = y + (x >>> i)   z' = z - A[i]

``x`` and ``y`` are 24-bit signed and never overflow. ``z`` is kept modulo ``2^20``. The angle table is ``A[i] = round(2^20 atan(2^-i) / (2 pi))``:

.. list-table::
   :header-rows: 1

   * - ``i``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - ``A[i]``
     - 131072
     - 77376
     - 40884
     - 20753
     - 10417
     - 5213
     - 2607
   * - ``i``
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 
   * - ``A[i]``
     - 1304
     - 652
     - 326
     - 163
     - 81
     - 41
     - 

The phase is the binary angle ``phi = ((z + 8) >> 4) mod 65536``. The residual angle after the last step is below ``A[12]``, so the phase is within 4 of 65536 of the exact angle for channel amplitudes above 10,000, which is far below the phase noise at any usable signal-to-noise ratio.

Direction cosines
-----------------

With ``phi0`` to ``phi3`` the phases of channels 0 to 3:

.. code-block:: text

   cx = (wrap16(phi0 - phi1) + wrap16(phi3 - phi2) + 1) >>> 1
   cy = (wrap16(phi0 - phi3) + wrap16(phi1 - phi2) + 1) >>> 1

Both are signed 16-bit values in Q1.15 (-32768 is -1). Each is the mean of two parallel baselines, rounded half up, which lowers the phase noise.

Range
-----

The range in lags is ``R = max(0, Lp - 509 - TURN)``. Lag ``Lp`` ends the correlation window, whose first chip began 509 samples earlier, and ``TURN`` removes the transponder's turnaround. ``R`` is 14 bits unsigned.

Sum code
--------

The slot keeps the sum as a 12-bit code ``{e, m}`` with ``e = max(0, bits(P) - 8)`` and ``m = P >> e``, where ``bits(P)`` is the number of bits up to the highest 1 (``bits(0)`` = 0). The value of a code is ``v = m << e``. For ``e > 0``, ``m`` is at least 128, so codes compare as 12-bit unsigned numbers in the same order as their values. Every comparison of sums below uses ``v``.

Slot word
---------

Code ``c`` owns words ``4 c`` to ``4 c + 3`` of ``u_cand``. A cleared slot is all zeros.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 63
     - valid
     - 1 when the slot holds an arrival
   * - 62
     - cross-code flag of the detector
     - 
   * - 61:60
     - bin
     - 0 to 2
   * - 59:46
     - lag ``Lp``
     - 14 bits unsigned
   * - 45:30
     - ``cx``
     - Q1.15
   * - 29:14
     - ``cy``
     - Q1.15
   * - 13:10
     - sum exponent ``e``
     - 0 to 14
   * - 9:2
     - sum mantissa ``m``
     - 0 to 255
   * - 1:0
     - outcome of the last association
     - see below

.. list-table::
   :header-rows: 1

   * - Outcome
     - Meaning
   * - 0
     - kept, or not yet associated
   * - 1
     - rejected as cross-code, by the detector's flag or by the scan
   * - 2
     - rejected as an own-code sidelobe
   * - 3
     - outside the gate

Storing an arrival
------------------

The four slots of the code are read. If a slot is empty, the arrival is written to the lowest empty slot. If all four are valid, the event ``CAND_OVERFLOW`` is raised, and the weakest stored arrival is found (the smallest sum code, the lowest slot on a tie). The new arrival replaces it if its sum code is larger, and is dropped otherwise. A new slot word has outcome 0.

Association
===========

A request names target ``t``, whose code is ``t``, with ``assoc_active``, the prediction ``(px, py, pz)`` (24-bit signed, 8 fraction bits) and the squared gate ``(gx, gy, gz)`` (40-bit unsigned, in units of the position LSB squared, saturated by the tracker).

Rejection
---------

The valid slots of code ``t`` are the candidates. Each is tested in this order, and the first test that holds rejects it:

.. list-table::
   :header-rows: 1

   * - Step
     - Test
     - Outcome
   * - a
     - the detector flagged it cross-code
     - 1
   * - b
     - some valid slot of another code has ``|Lp - Lw| <= 508`` and ``256 * v < XFRAC * vw``
     - 1
   * - c
     - some other candidate of code ``t`` that passed a and b has ``|Lp - Lw| <= 508`` and ``256 * v < SFRAC * vw``
     - 2

``XFRAC`` is bits 7:0 and ``SFRAC`` bits 15:8 of register ``XFRAC``. ``Lw`` and ``vw`` are the lag and sum value of the other arrival. Step b scans all 256 slots of ``u_cand`` once and compares every valid slot of another code, whether or not that arrival would be rejected for its own target. Step c compares only candidates that passed a and b, so that a cross-code peak stored under code ``t`` cannot remove the code's own weaker arrival as a sidelobe. Because the fractions are below one, a candidate is never rejected by itself or by a weaker arrival.

Both checks span 508 lags because a correlation reads the history from ``newest - 508`` to ``newest``. A 255-chip code's own sidelobes and its cross-correlation with another code can peak at any offset at which the two 510-sample windows overlap, far from the other peak, and not only at the neighbouring lags that the detector's flag looks at.

Position
--------

For each candidate that passed a to c:

.. code-block:: text

   s  = 2^30 - cx^2 - cy^2
   cz = isqrt(s) if s > 0 else 0
   x  = (R * cx + 64) >>> 7
   y  = (R * cy + 64) >>> 7
   z  = (R * cz + 64) >> 7

``isqrt`` is the integer square root rounded down, so ``cz`` is 0 to 32768 in Q1.15. Positions are 24-bit two's complement in lags with 8 fraction bits, and never overflow because ``R`` is below ``2^14``.

Gate and choice
---------------

If ``assoc_active`` is 1, a candidate is inside the gate when ``(x - px)^2 <= gx``, ``(y - py)^2 <= gy`` and ``(z - pz)^2 <= gz``, with the differences and squares taken exactly (a difference of ``2^20`` or more in magnitude is always outside). A candidate outside gets outcome 3. If ``assoc_active`` is 0, there is no gate.

The chosen arrival is the candidate left with the smallest ``Lp``, the lowest slot on a tie; it is the direct path, and later arrivals of the same code are taken as multipath. ``assoc_found`` is 1 and ``assoc_x``, ``assoc_y`` and ``assoc_z`` carry its position. If no candidate is left, ``assoc_found`` is 0 and the position is zero. From release 1.2 the target's bit of ``CODE_EN`` is read when the request is taken, and for a disabled target ``assoc_found`` is 0 and the position zero whatever is left; the scan of the slots, the rejections and the cycles taken are those of an enabled target.

After the choice the outcomes of the four slots of code ``t`` are written back. Empty slots stay all zeros. The scan of later targets reads only the valid bit, lag and sum, so the write-back changes no other result.

Sequencing
==========

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Use
   * - two vectoring CORDIC units
     - ``cordic_vector``
     - channels 0 and 1, then channels 2 and 3; the quarter turn of the table above is a first step whose adders start from zero
   * - ratio compare
     - in ``meas_assoc``
     - one 8 by 8 product of the fraction and a mantissa, four comparators of 30 bits and four lag windows, one slot a cycle
   * - serial multiplier
     - ``serial_mult``
     - radix-4 Booth, 21 by 21 bits signed, 11 cycles a product
   * - square root
     - ``isqrt``
     - one root bit a cycle, 16 cycles
   * - slot ring
     - in ``meas_assoc``
     - the four slots of the target in registers that rotate, so that the slot being worked on is always at the head

Measurement timing
------------------

``meas_ready`` is high while the unit is idle. A declaration is taken in a cycle with ``meas_valid`` and ``meas_ready`` high, and the cycles below count from the one after it. Channels 0 and 1 go to the CORDIC units at once, and channels 2 and 3 wait in a register for the second pair.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0 to 13
     - quarter turn and 13 steps on channels 0 and 1
   * - 3 to 6
     - read requests for the code's four slots
   * - 9
     - choice of the slot, ``ev_cand_overflow``
   * - 14
     - channels 2 and 3 loaded
   * - 15 to 28
     - quarter turn and 13 steps on channels 2 and 3
   * - 29
     - direction cosines
   * - 30
     - slot write, ``meas_ready`` high again

A declaration therefore takes 31 cycles. The bin-2 passes of all groups follow each other, so up to 64 declarations can arrive within ``256 x G`` cycles, faster than they are measured at ten lanes. The detector's queue is sized for that burst at each lane count (:doc:`detect_notes`, Measurement requests). A close-out sweep adds 31 cycles for each declaration that it makes.

``meas_idle`` is a registered copy of the condition that ``meas_valid`` is low and no measurement runs. The last slot write is made in the first cycle in which it is high.

Association timing
------------------

``assoc_req`` is taken when the unit is idle and ``meas_valid`` is low. The request's inputs are read throughout the association and must hold until ``assoc_done``. ``assoc_done`` is a pulse, and ``assoc_found``, ``assoc_x``, ``assoc_y`` and ``assoc_z`` hold from it until the next request is taken. The unit ignores ``assoc_req`` in the cycle of ``assoc_done`` and in the next, so the tracker has one cycle to drop it.

A request that falls before ``assoc_done`` ends the association in that cycle, with no further write-back and no ``assoc_done``. Only ``RST_TRK`` drops a request early, and it clears the target, prediction and gate with it, so the association is lost whole. The outcomes already written back are only the record of an association and change no other result.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - request taken
     - 1
   * - reads of the target's four slots, then the scan of all 256, through a four-stage compare
     - 264
   * - sidelobe test, three cycles for each of the four slots
     - 12
   * - position and gate of a candidate that passed a to c
     - 97
   * - a slot that is empty or rejected
     - 1
   * - write-back of the four outcomes
     - 4
   * - worst case with four candidates, request to ``assoc_done``
     - 669
   * - no candidate
     - 285

The 669 cycles of a worst-case association fit in the 1,700 cycles that the tracker spends on the previous target. The 97 cycles of a candidate are eight products (``cx^2``, ``cy^2``, ``R cx``, ``R cy``, ``R cz`` and the three squared differences) of 12 cycles each and one cycle for the choice. The square root runs beside the products ``R cx`` and ``R cy``.

Clear
-----

``ping_clear`` writes zeros to all 256 slots, one a cycle. It waits for a running measurement or association to end, and no declaration or request is taken until it has ended. The same clear runs once after reset, and ``clear_done`` is high from its end until the next reset.
