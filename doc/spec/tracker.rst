===========
IMM tracker
===========

``imm_tracker`` keeps one track for each of the 64 targets. Each Cartesian axis of a track is filtered on its own by an interacting multiple model (IMM) filter with two constant-velocity models: model 1 with low process noise and model 2 with high process noise. One ping is the time step, so velocities are in lags per ping and the transition matrix ``F = [[1, 1], [0, 1]]`` needs no multiplier. The measurement of an axis is the position that ``meas_assoc`` returns for it (``H = [1, 0]``).

All arithmetic runs on one pipelined multiply-accumulate engine, which multiplies a 24-bit operand by 12 bits of the other in each cycle, with eight registers, a register for one track word, two special-function units and a microprogram. The microprogram below defines the arithmetic to the bit, and the reference model (class ``Tracker`` of the Python model) executes the same program, so the RTL matches it in every report, every track word and every association request.

Numbers are integers. ``x >> s`` on a signed value rounds toward minus infinity. ``round_shift(x, s)`` is ``(x + 2^(s-1)) >> s`` for ``s > 0`` and ``x`` for ``s = 0``, so halves round up.

Filter
======

Each axis of a track holds, for model ``j`` (1 or 2), the position ``p_j``, the velocity ``v_j`` and the symmetric covariance with entries ``a_j`` (position variance), ``b_j`` (covariance of position and velocity) and ``e_j`` (velocity variance), and the probability ``mu`` of model 1. The probability of model 2 is ``1 - mu``. A ping runs two halves for every active track: the predict half before association and the update half after it.

Predict half
------------

With ``P`` the switch probability (register ``P_SWITCH``), the predicted model probabilities are

.. code-block:: text

   c1 = mu + P - 2 P mu
   c2 = 1 - c1

and the mixing weights, the probability that the other model was in force, are ``w1 = P (1 - mu) / c1`` and ``w2 = P mu / c2``, with ``u_j = 1 - w_j`` and ``s_j = w_j u_j``. With ``dp = p2 - p1`` and ``dv = v2 - v1`` the mixed states are

.. code-block:: text

   model 1:  p = u1 p1 + w1 p2    v = u1 v1 + w1 v2
             a = u1 a1 + w1 a2 + s1 dp^2
             b = u1 b1 + w1 b2 + s1 dp dv
             e = u1 e1 + w1 e2 + s1 dv^2
   model 2:  the same with w2 on model 1's values and u2 on model 2's, and s2

Each mixed model is then predicted with the piecewise-constant acceleration noise ``q Q`` with ``Q = [[1/4, 1/2], [1/2, 1]]`` and ``q`` = ``Q_LOW`` for model 1 and ``Q_HIGH`` for model 2:

.. code-block:: text

   p' = p + v          v' = v
   a' = a + 2 b + e + q/4
   b' = b + e + q/2
   e' = e + q

The combined prediction and the squared gate of the axis are

.. code-block:: text

   pred = c1 p1' + c2 p2'
   var  = c1 (a1' + (p1' - pred)^2) + c2 (a2' + (p2' - pred)^2)
   gate = GATE_K2 (var + R)

with ``R`` the measurement variance (register ``R_MEAS``). The predicted states, covariances and ``c1`` replace the stored ones, and ``pred`` and ``gate`` are stored beside them for association.

Update half
-----------

With the measurement ``z`` of the axis, each model ``j`` is updated from its predicted values:

.. code-block:: text

   n = z - p      S = a + R      K0 = a / S      K1 = b / S
   p' = p + K0 n  = (R/S) p + K0 z
   v' = v + K1 n
   a' = (R/S) a   b' = (R/S) b   e' = e - K1 b

The likelihood of model ``j`` is ``L_j = exp(-d_j / 2) / sqrt(S_j)`` with ``d_j = n_j^2 / S_j``. The engine forms the base-2 logarithm of the likelihood ratio,

.. code-block:: text

   D = log2(L1 / L2) = (log2(e) / 2) (d2 - d1) + (log2(S2) - log2(S1)) / 2

and the new probability of model 1 is

.. code-block:: text

   mu = c1 / (c1 + c2 2^-D)

limited to the range ``2^-10`` to ``1 - 2^-10`` so that neither model is ever lost. ``D`` is clamped to the range -11 to +11 before the power is taken, which only changes a probability that the limit would set anyway. The reported position of the axis is the combined estimate ``mu p1' + (1 - mu) p2'``.

Approximations
--------------

Three steps are approximated, and the reference model contains exactly these approximations.

- Reciprocals and inverse square roots start from a 48-entry table on the normalised argument and take two Newton steps on the engine, which gives about 20 bits.
- ``log2(S)`` is taken from a 48-entry table on the same normalised argument, with an error of at most 0.045 in the logarithm (1.6% in the likelihood ratio).
- ``2^-x`` is taken from a 64-entry table of the fraction of ``x``, with an error of at most 0.55%.

On a target that turns, the reported positions stay within 0.1 lag and the model probability within 0.015 of a floating-point IMM fed with the same measurements (the tracker's model check in the unit tests).

Track life
----------

A track starts when ``meas_assoc`` finds a measurement for an inactive target. Both models are set to the measured position with zero velocity, ``a = INIT_VAR``, ``b = 0``, ``e = INIT_VVAR`` and ``mu = 1/2``. The stored prediction becomes the measurement and the stored gate 0.

When an active track gets no measurement in its gate, it coasts: the predicted states and covariances stand, and the probabilities are the mixed ones (``mu = c1``). The reported position is the stored prediction. The miss count then increments, and the track is dropped when the count reaches ``MISS_MAX`` (values 0 and 1 both drop a track at its first miss). A measurement sets the miss count to 0. A dropped target keeps its last words and starts again with its next measurement.

Parameters
==========

The parameters are registers 0x18 to 0x1F, delivered as ``cfg_trk`` with register 0x18 in bits 15:0. They must be static while a ping's tracking runs. ``Fn`` means ``n`` fraction bits.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Format
     - Reset
     - Meaning
   * - 0x18
     - ``Q_LOW``
     - unsigned F6
     - 0x0040 (1.0)
     - acceleration noise ``q`` of model 1, (lag/ping^2)^2
   * - 0x19
     - ``Q_HIGH``
     - unsigned F6
     - 0x1900 (100.0)
     - acceleration noise ``q`` of model 2
   * - 0x1A
     - ``R_MEAS``
     - unsigned F0
     - 0x0100 (256)
     - measurement variance ``R`` of each axis, lag^2
   * - 0x1B
     - ``P_SWITCH``
     - bits 14:0, F15
     - 0x0666 (0.05)
     - switch probability ``P`` of the Markov chain, at most 0.5
   * - 0x1C
     - ``GATE_K2``
     - bits 14:0, F4
     - 0x0100 (16.0)
     - squared gate in units of the innovation variance
   * - 0x1D
     - ``INIT_VAR``
     - unsigned F0
     - 0x0100 (256)
     - position variance of a new track, lag^2
   * - 0x1E
     - ``MISS_MAX``
     - bits 3:0
     - 0x0004
     - consecutive misses that drop a track
   * - 0x1F
     - ``INIT_VVAR``
     - unsigned F0
     - 0x09C4 (2500)
     - velocity variance of a new track, (lag/ping)^2, values above 8191 give 8191.999

``R_MEAS`` should be at least 4, because the position variance has four fraction bits and a smaller ``R`` leaves the gains coarse.

Number formats
==============

Every value in the register file is 24-bit two's complement. Results saturate and never wrap.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Range
   * - position ``p``, ``pred``, ``z``, innovation ``n``
     - F8, lags
     - +-32,768 lags
   * - velocity ``v``
     - F7, lags/ping, stored as 16 bits
     - +-256 lags/ping
   * - position variance ``a``, ``S``, ``var``
     - F4, lag^2
     - 0 to 524,287
   * - covariance ``b``
     - F7, lag^2/ping
     - +-65,536
   * - velocity variance ``e``
     - F10, (lag/ping)^2
     - 0 to 8,191
   * - probabilities ``mu``, ``c``, ``w``, ``u``, ``s``
     - F15
     - 0 to 1
   * - gain ``K0`` and ``R/S``
     - F23
     - 0 to 1
   * - gain ``K1``
     - F20, 1/ping
     - +-8
   * - gate
     - F16, lag^2, 40 bits unsigned
     - 0 to 16,777,216

The ranges cover the design case with margin. Ranges reach 16,000 lags (position bound 32,768). At 2 m/s and a 3 s ping a target moves 96 lags a ping, against the velocity bound of 256. A position standard deviation of 724 lags and a velocity standard deviation of 90 lags/ping fit the variances, far above what a converged track or ``MISS_MAX`` pings of coasting reach with the reset parameters. Beyond these bounds the values saturate and the track stays consistent, but it is no longer optimal.

Track words
===========

Each target has 16 words of 64 bits. Words 0 to 7 of target ``t`` are at address ``8 t + w`` of ``u_trk0``, and words 8 to 15 at address ``8 t + w - 8`` of ``u_trk1``. The SPI reads word ``w`` of target ``t`` at ``TRK_ADDR = 16 t + w``. Axis ``k`` (0 for x, 1 for y, 2 for z) uses words ``5 k`` to ``5 k + 4``.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 63:48
     - Bits 47:24
     - Bits 23:0
   * - ``5 k``
     - ``v1``
     - ``p2``
     - ``p1``
   * - ``5 k + 1``
     - ``v2``
     - ``a2``
     - ``a1``
   * - ``5 k + 2``
     - ``mu`` (``c1`` after the predict half)
     - ``b2``
     - ``b1``
   * - ``5 k + 3``
     - zero
     - ``e2``
     - ``e1``
   * - ``5 k + 4``
     - gate bits 39:24
     - gate bits 23:0
     - ``pred``

Word 15 is the status word. It is the only word of an inactive target that the tracker reads, and the clear sequence writes it to zero.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - active
   * - 3:1
     - zero
   * - 7:4
     - miss count
   * - 11:8
     - flags of the last update, as bits 11:8 of the track report's word 0
   * - 15:12
     - zero
   * - 31:16
     - ping count of the last update
   * - 63:32
     - zero

Between the predict half and the update half of a target the words hold the predicted values. A target that was never started has undefined words apart from its status.

Ping sequence
=============

``trk_start`` starts a ping's tracking when the clear sequence has ended and no ping runs. It is ignored otherwise. ``trk_busy`` is high from the cycle after ``trk_start`` until the ping's last report has been taken with ``trk_rpt_ready``, or until the update half of target 63 has ended where no report is left. The ping count (16 bits, modulo 65536, zero after reset) increments at ``trk_start``.

The targets are processed in this order:

1. Predict half of target 0, then its association request.
2. For ``t`` = 0 to 63: if ``t < 63``, the predict half of target ``t + 1``; wait for the association of target ``t``; the update half of target ``t`` and its report; if ``t < 63``, the association request of target ``t + 1``.

So ``meas_assoc`` associates target ``t`` while the engine runs the predict half of target ``t + 1``. The predict half of a target reads its status word and, for an active target, runs the predict program on the three axes, which stores the prediction and the gate of each axis in word ``5 k + 4``. For the association request the hold program loads these into ``assoc_pred_*`` and ``assoc_gate_*``, or the clear program sets them to 0 for an inactive target. ``assoc_req`` is then raised with ``assoc_target`` and ``assoc_active`` and held until ``assoc_done``. Bits 6:0 of each ``assoc_gate_*`` repeat bit 7, which holds because a gate is ``2^8`` times an integer unless it is limited to ``2^40 - 1``.

``assoc_found``, ``assoc_x``, ``assoc_y`` and ``assoc_z`` are captured with ``assoc_done`` into the sequencer's own registers, and the update half reads only these. ``RST_CORR`` clears the outputs of ``meas_assoc``, so a reset after ``assoc_done`` leaves the target's update whole. A reset before ``assoc_done`` restarts the association after the candidate clear, which finds no candidate, so the target coasts, as do the targets associated after it.

.. list-table::
   :header-rows: 1

   * - Active
     - Found
     - Update half
     - Status written
     - Report flags
   * - 1
     - 1
     - update program on each axis
     - miss count 0
     - updated (bit 8)
   * - 1
     - 0
     - coast program on each axis
     - miss count + 1, inactive if it reaches ``MISS_MAX``
     - coast (bit 9), and dropped (bit 11) if it was dropped
   * - 0
     - 1
     - start program on each axis
     - active, miss count 0
     - started (bit 10)
   * - 0
     - 0
     - none
     - none
     - no report

The miss count saturates at 15. Every status write also records the flags and the ping count.

Reports
-------

A target that was active before or after its update half gets a track report (:doc:`../interface`, Track report), which includes a dropped track. Words 1 to 6 carry the reported position of each axis and word 7 the ping count. The update, coast and start programs write the reported position of each axis into the register behind ``assoc_pred`` of that axis, which holds no request at that time, and the sequencer raises ``trk_rpt_valid`` after the status write. Word 0 is taken from the sequencer's registers of the update. The next association request waits until the report has been taken, so the report stays unchanged while ``trk_rpt_valid`` is high.

End of the ping
---------------

``ev_ping_done`` is pulsed in the cycle after the one in which the status word of target 63 is written, or after the one in which its update half is found to have nothing to write (cycle ``D``). ``track_cycles`` is loaded in the same cycle with ``D - W``, where ``W`` is the cycle of the last ``window_close``, and holds until the next ping's end or ``RST_TRK``. The count saturates at 2^32 - 1.

Clear and track reads
---------------------

After ``rst_n`` and after ``RST_TRK`` the tracker writes 0 to the status word of every target, one a cycle in target order, and then holds ``clear_done`` high.

A track read from ``spi_regs`` is served in the first cycle in which the engine and the sequencer make no access of their own. The clear sequence gives way to a waiting read. No program makes more than two accesses in a row, so ``spi_trk_ack`` is pulsed at most six cycles after the request. The read data come straight from the SRAM and are valid only in the cycle of ``spi_trk_ack``, two cycles after the read is made. During a ping a read returns the word as it stands between two of the tracker's own accesses.

Engine
======

Pipeline
--------

The engine issues at most one slot a cycle. A multiply-accumulate instruction takes one slot for each 12-bit slice of operand B that it multiplies, the low slice first, and each slot passes these stages, counted from its issue in cycle 0:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - instruction register, sources into the operand registers (A 24 bits, the slice of B 13 bits)
   * - 1
     - multiplier, 37-bit product
   * - 2
     - accumulator, 50 bits, with the high slice's product weighted ``2^12``
   * - 3
     - shift of the write-back, taking the exponent term read in cycle 0 of the last slot
   * - 4
     - rounding, limit, write to the destination

Operand B of a product is split as ``B = L + 2^12 H`` with ``L`` unsigned (bits 11:0) and ``H`` signed (bits 23:12). A constant takes only the slices that are not zero, so it issues one slot; every other source issues two, in consecutive cycles. The first product after a write-back, and the first of a program, clears the accumulator.

Between any two instructions the engine can wait up to 7 cycles, given by the wait field of the first one, and the program contains no other stall. The assembler of the reference model places every instruction at the earliest cycle at which its operands can be read and at which its own results land after every earlier read and write of the same register or field.

.. list-table::
   :header-rows: 1

   * - Producer
     - Result
     - Readable from cycle
   * - multiply-accumulate with write-back
     - register, field of the memory register, report position
     - 5 after its last slot
   * - ``norm``
     - ``nm``, ``ns``, ``nl``, exponent register
     - 2
   * - ``exp2``
     - ``ex``
     - 2
   * - ``load``
     - ``ml``, ``mh``, ``mt``
     - 3

A store hands the memory register to the SRAM in cycle 1, and ``hold`` reads it in cycle 0. A program ends with ``end``, which is placed where every write of the program, including its stores, is complete. The engine then runs the same program on the next axis, whose first instruction issues two cycles after ``end``, and after axis 2 it signals the sequencer.

Memory register
---------------

The memory register holds one track word. A ``load`` fills it from word ``w`` of the current axis, a write-back can replace one of its fields, and a ``store`` writes it to word ``w``, so a program changes a word in place. It is also the SRAM's write data, and the sequencer loads it with the status word before each status write.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Read as
     - Written as
   * - ``ml``
     - 23:0
     - 24-bit signed
     - the limited result
   * - ``mh``
     - 47:24
     - 24-bit signed
     - the limited result
   * - ``mt``
     - 63:48
     - 16-bit signed
     - the limited result saturated to 16 bits
   * - ``mg``
     - 63:24
     - 
     - the gate, the result limited to 0 to 2^40 - 1

Instructions
------------

An instruction is 27 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 26:24
     - class: 0 ``mac``, 1 ``norm``, 2 ``exp2``, 3 ``load``, 4 ``store``, 5 ``hold``, 6 ``end``, 7 ``nop``
   * - 23:21
     - wait: idle cycles after this instruction
   * - 20:16
     - source A
   * - 15:11
     - source B
   * - 10
     - ``mac``: negate the product
   * - 9:5
     - ``mac``: destination. ``load``, ``store``: word 0 to 4 of the axis. ``norm``: set ``k`` in bit 5
   * - 4:0
     - ``mac``: write-back mode, 0 for none

``mac`` multiplies sources A and B (24-bit signed), negates the product if asked, and either loads it into the accumulator or adds it. A write-back mode from 1 up is an entry of the program's table of modes, each a shift ``s``, an exponent term ``x`` (none, ``E[k]`` or ``E[k] >> 1``) and a limit. After the last slot the result ``r = round_shift(acc, s - x)`` is formed and written:

- a register, ``ml`` or ``mh`` receives ``r`` saturated to 24 bits, or limited to 0 to 2^23 - 1 (``pos``), or to 32 to 32,736 (``prob``, ``2^-10`` to ``1 - 2^-10`` in F15);
- ``mt`` receives that value saturated to 16 bits, and ``mg`` receives ``r`` limited to 0 to 2^40 - 1;
- ``rpt`` receives the limited value as the reported position of the current axis.

The program never has ``s - x`` outside 0 to 34, and no sum leaves the 50-bit accumulator.

.. list-table::
   :header-rows: 1

   * - Code
     - Destination
   * - 0 to 7
     - ``r0`` to ``r7``
   * - 8, 9, 10, 11
     - ``ml``, ``mh``, ``mt``, ``mg``
   * - 12
     - ``rpt``

``norm`` normalises source A into set ``k`` (0 or 1). ``exp2`` computes ``ex`` from source A. ``load`` and ``store`` move word ``w`` of the current axis. ``hold`` loads bits 23:0 of the memory register into ``assoc_pred`` and bits 63:31 into ``assoc_gate`` bits 39:7 of the current axis.

Sources
-------

Codes 0 to 7 read the registers on either port, through one read port each.

.. list-table::
   :header-rows: 1

   * - Code
     - Port A
     - Port B
   * - 8
     - ``ml``
     - ``mt``
   * - 9
     - ``mh``
     - ``ns0``
   * - 10
     - ``mt``
     - ``ns1``
   * - 11
     - ``nm0``
     - ``psw``
   * - 12
     - ``nm1``
     - ``k2s``
   * - 13, 14
     - ``ns0``, ``ns1``
     - 0, 1
   * - 15, 16
     - ``nl0``, ``nl1``
     - 2, 4
   * - 17
     - ``ex``
     - 8
   * - 18
     - ``z``
     - 16
   * - 19, 20
     - ``qlo``, ``qhi``
     - 64, 4096
   * - 21
     - ``rm``
     - 32768
   * - 22
     - ``psw``
     - 47274
   * - 23
     - ``ivar``
     - 2^17
   * - 24
     - ``ivv``
     - 2^21
   * - 25
     - 32768
     - 2^22
   * - 26
     - 0
     - 3 x 2^21

Other codes read 0.

.. list-table::
   :header-rows: 1

   * - Name
     - Value
   * - ``ml``, ``mh``, ``mt``
     - fields of the memory register
   * - ``nmk``, ``nsk``, ``nlk``
     - normalisation set ``k``: mantissa, seed, logarithm
   * - ``ex``
     - result of ``exp2``
   * - ``z``
     - the captured ``assoc_x``, ``assoc_y`` or ``assoc_z`` of the current axis
   * - ``qlo``, ``qhi``
     - ``Q_LOW``, ``Q_HIGH``
   * - ``rm``
     - ``R_MEAS << 4`` (``R`` in F4)
   * - ``psw``
     - ``P_SWITCH`` bits 14:0
   * - ``k2s``
     - ``GATE_K2`` bits 14:0 ``<< 8`` (F12)
   * - ``ivar``
     - ``INIT_VAR << 4`` (F4)
   * - ``ivv``
     - ``INIT_VVAR << 10`` limited to 2^23 - 1 (F10)

The constant 47274 is ``log2(e) / 2`` in F16. One table serves ``ns`` and ``nl`` of both sets, so an instruction reads them from one set only.

Normalisation
-------------

``norm`` takes ``X = max(A, 1)`` and finds the even shift ``n`` (0 to 22) that puts the leading one of ``X << n`` in bit 22 or 23, so ``m = (X << n) / 2^24`` lies in ``[1/4, 1)``. With ``i = (X << n) >> 18`` (16 to 63) it sets

.. code-block:: text

   E[k] = n
   nm   = (X << n) >> 1                      m in F23
   ns   = SEED[i]                            about 1/sqrt(m) in F21
   nl   = ((24 - n) << 17) + LOG[i]          about log2(X) in F17

   SEED[i] = floor(2^21 / sqrt((i + 0.5) / 64) + 0.5)
   LOG[i]  = floor(2^17 log2((i + 0.5) / 64) + 0.5)

.. code-block:: text

   SEED
   16:  4130265  4010522  3900623  3799291  3705467  3618267  3536948  3460875
   24:  3389509  3322384  3259095  3199290  3142660  3088936  3037876  2989266
   32:  2942918  2898661  2856343  2815825  2776985  2739708  2703893  2669447
   40:  2636285  2604329  2573507  2543755  2515011  2487220  2460330  2434294
   48:  2409068  2384610  2360882  2337848  2315476  2293734  2272593  2252026
   56:  2232008  2212514  2193522  2175011  2156961  2139352  2122169  2105392

   LOG
   16:  -256325  -245199  -234691  -224736  -215279  -206273  -197676  -189453
   24:  -181573  -174008  -166734  -159730  -152975  -146454  -140150  -134050
   32:  -128140  -122410  -116847  -111444  -106191  -101080   -96104   -91255
   40:   -86527   -81915   -77412   -73015   -68717   -64514   -60403   -56380
   48:   -52440   -48581   -44799   -41091   -37454   -33886   -30385   -26946
   56:   -23570   -20252   -16992   -13786   -10635    -7535    -4485    -1483

For ``X`` in F``f``, ``1/X = y 2^(n - 45 + f)`` where ``y`` (F21) is the reciprocal of ``m``, and ``1/sqrt(X) = r 2^(n/2 - 33 + f/2)`` where ``r`` (F21) is the inverse square root of ``m``. The programs refine the seed with two Newton steps each:

.. code-block:: text

   reciprocal:           t = (nm y) >> 23 rounded
                         y = (2^22 y - t y) >> 21 rounded       starting from y = ns^2 >> 21
   inverse square root:  h = ((nm r) >> 23 rounded) r >> 21 rounded
                         r = (3 x 2^21 r - h r) >> 22 rounded   starting from r = ns

and the exponent term of a later write-back applies ``2^n`` or ``2^(n/2)``.
Power of two
------------

``exp2`` takes source A as ``D`` in F16 and computes ``ex``, which is ``2^-(D + 11)`` in F23:

.. code-block:: text

   x  = min(max(D + 11 x 2^16, 0), 22 x 2^16)
   ex = EXP[(x >> 10) & 63] >> (x >> 16)

   EXP[f] = floor(2^23 2^(-(f + 0.5) / 64) + 0.5)

.. code-block:: text

   EXP
    0:  8343305  8253431  8164525  8076577  7989576  7903512  7818376  7734156
    8:  7650844  7568429  7486902  7406253  7326473  7247553  7169482  7092253
   16:  7015855  6940280  6865520  6791564  6718406  6646035  6574444  6503624
   24:  6433567  6364265  6295709  6227892  6160805  6094441  6028792  5963850
   32:  5899607  5836057  5773191  5711002  5649483  5588627  5528427  5468874
   40:  5409964  5351688  5294039  5237012  5180599  5124794  5069589  5014980
   48:  4960959  4907519  4854656  4802361  4750630  4699457  4648834  4598757
   56:  4549219  4500215  4451739  4403785  4356347  4309421  4263000  4217079

Microprogram
============

The ROM holds six programs, each run once for every axis with the axis selecting the words, the measurement and the report position. The predict program mixes, predicts, forms the prediction and gate and stores the five words. The update program updates both models and the probability and stores words 0 to 3. The coast program copies the stored prediction to the report position. The start program initialises a track. The hold and clear programs load the association request. Registers and the memory register do not carry values from one program to the next.

.. list-table::
   :header-rows: 1

   * - Program
     - Entry
     - Cycles an axis
   * - predict
     - 0
     - 282
   * - update
     - 150
     - 209
   * - coast
     - 241
     - 8
   * - start
     - 244
     - 35
   * - hold
     - 261
     - 4
   * - clear
     - 264
     - 7

The programs compute the arithmetic of the filter exactly, with some sums written differently from the formulas above:

- A weight ``1 - w`` multiplies as the two terms ``ONE x - w x``, and ``c2`` as ``ONE - c1``, where ``ONE`` is 1.0 in F15.
- The mixed velocities and ``nc1`` are sums taken across a ``load``, because their terms lie in two words.
- The predict program reads ``c1`` back from the top field of word ``5 k + 2`` after storing it there, and the update program forms ``n1`` twice.

The programs store only probabilities between ``2^-10`` and ``1 - 2^-10`` in that field (the limited ``mu``, ``c1`` of such a probability, and 1/2 at a track's start). For those no difference above saturates and ``c1`` fits 16 bits, so every result equals that of the formulas.

Each line of the listing gives the address, the instruction word in hexadecimal, the wait and the operation. ``acc >> s`` stands for ``round_shift``, and ``e0`` and ``e1`` are the exponent registers. The modes at the head are the write-back modes in the order of their codes.

.. The listing is written by tests/unit/track/gen_rom.py from the model's program, as is the ROM.

.. code-block:: text
   :name: microprogram

   modes
       1  >> 0
       2  >> 0 pos
       3  >> 1
       4  >> 3
       5  >> 4
       6  >> 6 pos
       7  >> 8
       8  >> 12
       9  >> 15
      10  >> 15 pos
      11  >> 16
      12  >> 17 pos
      13  >> 21
      14  >> 22
      15  >> 22 - e0
      16  >> 22 - e1
      17  >> 23
      18  >> 23 pos
      19  >> 27 - e0/2
      20  >> 27 - e1/2
      21  >> 28 - e0
      22  >> 28 - e1
      23  >> 30 - e0
      24  >> 30 - e1
      25  >> 34 - e0 prob

   predict
       0  3400040  2  load w2
       1  00aa800  0  acc = mt * 32768
       2  016a800  0  acc += psw * 32768
       3  0164400  0  acc -= psw * mt
       4  0964409  4  acc -= psw * mt; r0 = acc >> 15
       5  1000000  0  norm0 r0
       6  0197000  0  acc = 32768 * 1
       7  0807401  4  acc -= r0 * 1; r0 = acc >> 0
       8  1000020  0  norm1 r0
       9  00d480d  0  acc = ns0 * ns0; r0 = acc >> 21
      10  00e502d  0  acc = ns1 * ns1; r1 = acc >> 21
      11  3400000  2  load w0
      12  0097000  0  acc = mh * 1
      13  0087441  0  acc -= ml * 1; r2 = acc >> 0
      14  00b0071  0  acc = nm0 * r0; r3 = acc >> 23
      15  00c0891  0  acc = nm1 * r1; r4 = acc >> 23
      16  00a7400  0  acc = -mt * 1
      17  3400020  2  load w1
      18  00a70a1  0  acc += mt * 1; r5 = acc >> 0
      19  000c800  0  acc = r0 * 4194304
      20  003040d  0  acc -= r3 * r0; r0 = acc >> 21
      21  001c800  0  acc = r1 * 4194304
      22  0240c2d  1  acc -= r4 * r1; r1 = acc >> 21
      23  02b0071  1  acc = nm0 * r0; r3 = acc >> 23
      24  00c0891  0  acc = nm1 * r1; r4 = acc >> 23
      25  000c800  0  acc = r0 * 4194304
      26  003040d  0  acc -= r3 * r0; r0 = acc >> 21
      27  001c800  0  acc = r1 * 4194304
      28  0040c2d  0  acc -= r4 * r1; r1 = acc >> 21
      29  3000040  0  load w2
      30  020a800  1  acc = r0 * 32768
      31  0004409  0  acc -= r0 * mt; r0 = acc >> 15
      32  0414029  2  acc = r1 * mt; r1 = acc >> 15
      33  0005817  0  acc = r0 * psw; r0 = acc >> 30 - e0
      34  0015838  0  acc = r1 * psw; r1 = acc >> 30 - e1
      35  3000060  0  load w3
      36  0052865  0  acc = r5 * r5; r3 = acc >> 4
      37  000a800  0  acc = r0 * 32768
      38  0000489  0  acc -= r0 * r0; r4 = acc >> 15
      39  008a800  0  acc = ml * 32768
      40  0080400  0  acc -= ml * r0
      41  0090000  0  acc += mh * r0
      42  003208a  0  acc += r3 * r4; r4 = acc >> 15 pos
      43  001a800  0  acc = r1 * 32768
      44  0010cc9  0  acc -= r1 * r1; r6 = acc >> 15
      45  009a800  0  acc = mh * 32768
      46  0090c00  0  acc -= mh * r1
      47  0080800  0  acc += ml * r1
      48  003306a  0  acc += r3 * r6; r3 = acc >> 15 pos
      49  0047000  0  acc = r4 * 1
      50  0539102  2  acc += qlo * 16; ml = acc >> 0 pos
      51  0037000  0  acc = r3 * 1
      52  0149122  0  acc += qhi * 16; mh = acc >> 0 pos
      53  07a6941  3  acc = 0 * 0; mt = acc >> 0
      54  4000060  0  store w3
      55  3000040  0  load w2
      56  00228a7  0  acc = r2 * r5; r5 = acc >> 8
      57  000a800  0  acc = r0 * 32768
      58  00004c9  0  acc -= r0 * r0; r6 = acc >> 15
      59  008a800  0  acc = ml * 32768
      60  0080400  0  acc -= ml * r0
      61  0090000  0  acc += mh * r0
      62  00530c9  0  acc += r5 * r6; r6 = acc >> 15
      63  001a800  0  acc = r1 * 32768
      64  0010ce9  0  acc -= r1 * r1; r7 = acc >> 15
      65  009a800  0  acc = mh * 32768
      66  0090c00  0  acc -= mh * r1
      67  0080800  0  acc += ml * r1
      68  00538a9  0  acc += r5 * r7; r5 = acc >> 15
      69  0068800  0  acc = r6 * 8
      70  0047000  0  acc += r4 * 1
      71  0338904  1  acc += qlo * 8; ml = acc >> 3
      72  0058800  0  acc = r5 * 8
      73  0037000  0  acc += r3 * 1
      74  0148924  0  acc += qhi * 8; mh = acc >> 3
      75  00aa800  0  acc = mt * 32768
      76  016a800  0  acc += psw * 32768
      77  0164400  0  acc -= psw * mt
      78  0764549  3  acc -= psw * mt; mt = acc >> 15
      79  4000040  0  store w2
      80  3000020  0  load w1
      81  0021048  0  acc = r2 * r2; r2 = acc >> 12
      82  000a800  0  acc = r0 * 32768
      83  00004e9  0  acc -= r0 * r0; r7 = acc >> 15
      84  008a800  0  acc = ml * 32768
      85  0080400  0  acc -= ml * r0
      86  0090000  0  acc += mh * r0
      87  08238ea  4  acc += r2 * r7; r7 = acc >> 15 pos
      88  0079800  0  acc = r7 * 64
      89  0069000  0  acc += r6 * 16
      90  0047000  0  acc += r4 * 1
      91  0138086  0  acc += qlo * 4; r4 = acc >> 6 pos
      92  001a800  0  acc = r1 * 32768
      93  0010cc9  0  acc -= r1 * r1; r6 = acc >> 15
      94  009a800  0  acc = mh * 32768
      95  0090c00  0  acc -= mh * r1
      96  0080800  0  acc += ml * r1
      97  082304a  4  acc += r2 * r6; r2 = acc >> 15 pos
      98  0029800  0  acc = r2 * 64
      99  0059000  0  acc += r5 * 16
     100  0037000  0  acc += r3 * 1
     101  0148046  0  acc += qhi * 4; r2 = acc >> 6 pos
     102  00a0000  0  acc = mt * r0
     103  3400000  2  load w0
     104  00aa800  0  acc += mt * 32768
     105  00a0469  0  acc -= mt * r0; r3 = acc >> 15
     106  00a0800  0  acc = mt * r1
     107  3400020  2  load w1
     108  00aa800  0  acc += mt * 32768
     109  00a0ca9  0  acc -= mt * r1; r5 = acc >> 15
     110  0047101  0  acc = r4 * 1; ml = acc >> 0
     111  0427121  2  acc = r2 * 1; mh = acc >> 0
     112  0657141  3  acc = r5 * 1; mt = acc >> 0
     113  4000020  0  store w1
     114  3400040  2  load w2
     115  00a70c1  0  acc = mt * 1; r6 = acc >> 0
     116  3400000  2  load w0
     117  008a800  0  acc = ml * 32768
     118  0080400  0  acc -= ml * r0
     119  0090009  0  acc += mh * r0; r0 = acc >> 15
     120  0080800  0  acc = ml * r1
     121  009a800  0  acc += mh * 32768
     122  0090c29  0  acc -= mh * r1; r1 = acc >> 15
     123  0007000  0  acc = r0 * 1
     124  0437901  2  acc += r3 * 2; ml = acc >> 0
     125  0017000  0  acc = r1 * 1
     126  0057921  0  acc += r5 * 2; mh = acc >> 0
     127  0637141  3  acc = r3 * 1; mt = acc >> 0
     128  4000000  0  store w0
     129  0083000  0  acc = ml * r6
     130  009a800  0  acc += mh * 32768
     131  0093409  0  acc -= mh * r6; r0 = acc >> 15
     132  0687000  3  acc = ml * 1
     133  0007421  0  acc -= r0 * 1; r1 = acc >> 0
     134  0097000  0  acc = mh * 1
     135  0407461  2  acc -= r0 * 1; r3 = acc >> 0
     136  0010828  0  acc = r1 * r1; r1 = acc >> 12
     137  0031868  0  acc = r3 * r3; r3 = acc >> 12
     138  0043000  0  acc = r4 * r6
     139  0013000  0  acc += r1 * r6
     140  002a800  0  acc += r2 * 32768
     141  0023400  0  acc -= r2 * r6
     142  003a800  0  acc += r3 * 32768
     143  083342a  4  acc -= r3 * r6; r1 = acc >> 15 pos
     144  0017000  0  acc = r1 * 1
     145  0957022  4  acc += rm * 1; r1 = acc >> 0 pos
     146  0016161  0  acc = r1 * k2s; mg = acc >> 0
     147  0607101  3  acc = r0 * 1; ml = acc >> 0
     148  4200080  1  store w4
     149  6000000  0  end

   update
     150  3400020  2  load w1
     151  0087000  0  acc = ml * 1
     152  0157002  0  acc += rm * 1; r0 = acc >> 0 pos
     153  0097000  0  acc = mh * 1
     154  0557022  2  acc += rm * 1; r1 = acc >> 0 pos
     155  1200000  1  norm0 r0
     156  1010020  0  norm1 r1
     157  00b4811  0  acc = nm0 * ns0; r0 = acc >> 23
     158  00c5031  0  acc = nm1 * ns1; r1 = acc >> 23
     159  3000000  0  load w0
     160  0327000  1  acc = z * 1
     161  0087441  0  acc -= ml * 1; r2 = acc >> 0
     162  0127000  0  acc = z * 1
     163  0097461  0  acc -= mh * 1; r3 = acc >> 0
     164  000480d  0  acc = r0 * ns0; r0 = acc >> 21
     165  001502d  0  acc = r1 * ns1; r1 = acc >> 21
     166  02dd000  1  acc = ns0 * 6291456
     167  0004c0e  0  acc -= r0 * ns0; r0 = acc >> 22
     168  00ed000  0  acc = ns1 * 6291456
     169  021542e  1  acc -= r1 * ns1; r1 = acc >> 22
     170  02b0091  1  acc = nm0 * r0; r4 = acc >> 23
     171  02c08b1  1  acc = nm1 * r1; r5 = acc >> 23
     172  024008d  1  acc = r4 * r0; r4 = acc >> 21
     173  00508ad  0  acc = r5 * r1; r5 = acc >> 21
     174  000d000  0  acc = r0 * 6291456
     175  004040e  0  acc -= r4 * r0; r0 = acc >> 22
     176  001d000  0  acc = r1 * 6291456
     177  0250c2e  1  acc -= r5 * r1; r1 = acc >> 22
     178  020008d  1  acc = r0 * r0; r4 = acc >> 21
     179  00108ad  0  acc = r1 * r1; r5 = acc >> 21
     180  0020013  0  acc = r2 * r0; r0 = acc >> 27 - e0/2
     181  0430834  2  acc = r3 * r1; r1 = acc >> 27 - e1/2
     182  000000b  0  acc = r0 * r0; r0 = acc >> 16
     183  081082b  4  acc = r1 * r1; r1 = acc >> 16
     184  001b000  0  acc = r1 * 47274
     185  000b400  0  acc -= r0 * 47274
     186  0109800  0  acc += nl1 * 64
     187  08f9c07  4  acc -= nl0 * 64; r0 = acc >> 8
     188  2000000  0  exp2 r0
     189  015200f  0  acc = rm * r4; r0 = acc >> 22 - e0
     190  0152830  0  acc = rm * r5; r1 = acc >> 22 - e1
     191  3400040  2  load w2
     192  0082055  0  acc = ml * r4; r2 = acc >> 28 - e0
     193  00928d6  0  acc = mh * r5; r6 = acc >> 28 - e1
     194  02970e1  1  acc = mh * 1; r7 = acc >> 0
     195  0081400  0  acc = -ml * r2
     196  3400060  2  load w3
     197  008b90c  0  acc += ml * 131072; ml = acc >> 17 pos
     198  009b800  0  acc = mh * 131072
     199  0063d2c  0  acc -= r6 * r7; mh = acc >> 17 pos
     200  07a6941  3  acc = 0 * 0; mt = acc >> 0
     201  4000060  0  store w3
     202  3400020  2  load w1
     203  008208f  0  acc = ml * r4; r4 = acc >> 22 - e0
     204  00928b0  0  acc = mh * r5; r5 = acc >> 22 - e1
     205  0080112  0  acc = ml * r0; ml = acc >> 23 pos
     206  0090932  0  acc = mh * r1; mh = acc >> 23 pos
     207  00ac000  0  acc = mt * 2097152
     208  066194d  3  acc += r6 * r3; mt = acc >> 21
     209  4000020  0  store w1
     210  3400040  2  load w2
     211  00aa000  0  acc = mt * 4096
     212  011a800  0  acc += ex * 32768
     213  091446b  4  acc -= ex * mt; r3 = acc >> 16
     214  1230000  1  norm0 r3
     215  00d486d  0  acc = ns0 * ns0; r3 = acc >> 21
     216  0080111  0  acc = ml * r0; ml = acc >> 23
     217  0090931  0  acc = mh * r1; mh = acc >> 23
     218  00b18d1  0  acc = nm0 * r3; r6 = acc >> 23
     219  063c800  3  acc = r3 * 4194304
     220  0861c6d  4  acc -= r6 * r3; r3 = acc >> 21
     221  00b18d1  0  acc = nm0 * r3; r6 = acc >> 23
     222  063c800  3  acc = r3 * 4194304
     223  0861c6d  4  acc -= r6 * r3; r3 = acc >> 21
     224  08a1879  4  acc = mt * r3; r3 = acc >> 34 - e0 prob
     225  0637141  3  acc = r3 * 1; mt = acc >> 0
     226  4000040  0  store w2
     227  3000000  0  load w0
     228  0327000  1  acc = z * 1
     229  00874c1  0  acc -= ml * 1; r6 = acc >> 0
     230  0080000  0  acc = ml * r0
     231  0122111  0  acc += z * r4; ml = acc >> 23
     232  0090800  0  acc = mh * r1
     233  0122931  0  acc += z * r5; mh = acc >> 23
     234  00ac000  0  acc = mt * 2097152
     235  062314d  3  acc += r2 * r6; mt = acc >> 21
     236  4000000  0  store w0
     237  0081800  0  acc = ml * r3
     238  009a800  0  acc += mh * 32768
     239  0891d89  4  acc -= mh * r3; rpt = acc >> 15
     240  6000000  0  end

   coast
     241  3400080  2  load w4
     242  0887181  4  acc = ml * 1; rpt = acc >> 0
     243  6000000  0  end

   start
     244  01a6961  0  acc = 0 * 0; mg = acc >> 0
     245  0727101  3  acc = z * 1; ml = acc >> 0
     246  4000080  0  store w4
     247  0727121  3  acc = z * 1; mh = acc >> 0
     248  4000000  0  store w0
     249  0177101  0  acc = ivar * 1; ml = acc >> 0
     250  0777121  3  acc = ivar * 1; mh = acc >> 0
     251  4000020  0  store w1
     252  0187101  0  acc = ivv * 1; ml = acc >> 0
     253  0787121  3  acc = ivv * 1; mh = acc >> 0
     254  4000060  0  store w3
     255  01a6961  0  acc = 0 * 0; mg = acc >> 0
     256  01a6901  0  acc = 0 * 0; ml = acc >> 0
     257  0797143  3  acc = 32768 * 1; mt = acc >> 1
     258  4000040  0  store w2
     259  0927181  4  acc = z * 1; rpt = acc >> 0
     260  6000000  0  end

   hold
     261  3400080  2  load w4
     262  5000000  0  hold
     263  6000000  0  end

   clear
     264  01a6961  0  acc = 0 * 0; mg = acc >> 0
     265  09a6901  4  acc = 0 * 0; ml = acc >> 0
     266  5000000  0  hold
     267  6000000  0  end

Cycle budget
============

A target with an active track and a measurement takes 3 x 282 cycles of the predict program, 3 x 209 of the update program, 3 x 4 of the hold program and about 35 cycles of program starts and sequencing, about 1,520 cycles in all. With every target updated, a ping's tracking takes about 97,200 cycles after ``trk_start``, which is 89% of the 108,800 cycles allowed in the specification (Throughput budgets). A coasting target takes about 920 cycles, a new track about 150 cycles and a target that starts no track about 40. The last two wait for their own association as well, because no predict half overlaps it.

.. list-table::
   :header-rows: 1

   * - Load (unit testbench, 64 targets)
     - ``track_cycles``
   * - every target started
     - about 19,400
   * - every target updated
     - 97,300 to 97,600

The testbench figures include 200 cycles from ``window_close`` to ``trk_start`` and an association time drawn at random from 2 to 301 cycles for each target, which changes the total from run to run.

Size
====

Synthesis at the slow corner (1.08 V, 125 C), with the technology LEF, every register kept as written and none stored as its complement, gives about 8,100 cells, 936 of them registers. The tracker meets a clock of 7.833 ns with the same cells, which leaves 0.5 ns of the 8.333 ns period to the layout. Kept apart, the units have these sizes:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - ``trk_engine`` without the units below
     - 3,411
     - 606
   * - ``mac_engine``
     - 1,898
     - 90
   * - ``trk_norm``
     - 786
     - 66
   * - ``trk_program``
     - 765
     - 0
   * - ``trk_sequencer``
     - 591
     - 134
   * - ``trk_exp2``
     - 456
     - 11
   * - ``imm_tracker`` without the units above
     - 447
     - 29

About 110 cells of ``imm_tracker`` are buffers that copy one signal to several output ports (``trk0_din`` and ``trk1_din``, the sign bits of the report words, the low bits of the gates), which the chip's synthesis, with the ports gone, does not need.
