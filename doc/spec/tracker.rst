===========
IMM tracker
===========

``imm_tracker`` keeps one track for each of the 64 targets. Each Cartesian axis of a track is filtered on its own by an interacting multiple model (IMM) filter with two constant-velocity models: model 1 with low process noise and model 2 with high process noise. One ping is the time step, so velocities are in lags per ping and the transition matrix ``F = [[1, 1], [0, 1]]`` needs no multiplier. The measurement of an axis is the position that ``meas_assoc`` returns for it (``H = [1, 0]``).

All arithmetic runs on one pipelined 24 x 24 multiply-accumulate engine with a small register file, two special-function units and a microprogram. The microprogram below defines the arithmetic to the bit, and the reference model (class ``Tracker`` of the Python model) executes the same program, so the RTL matches it in every report and every track word.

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

On a target that turns, the reported positions stay within 0.1 lag and the model probability within 0.005 of a floating-point IMM fed with the same measurements (the tracker's model check in the unit tests).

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
     - velocity variance of a new track, (lag/ping)^2, limited to 8191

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

``trk_start`` starts a ping's tracking when the clear sequence has ended and no ping runs. It is ignored otherwise. ``trk_busy`` is high from the cycle after ``trk_start`` until the ping's last report has been loaded. The ping count (16 bits, modulo 65536, zero after reset) increments at ``trk_start``.

The targets are processed in this order:

1. Predict half of target 0, then its association request.
2. For ``t`` = 0 to 63: wait for the association of target ``t``; if ``t < 63``, the predict half of target ``t + 1`` and its association request; the update half of target ``t``; its report.

So ``meas_assoc`` associates target ``t + 1`` while the engine runs the update half of target ``t``. The predict half of a target reads its status word. For an active target it runs the predict program on the three axes, which also loads the stored prediction and gate of each axis into ``assoc_pred_*`` and ``assoc_gate_*``. For an inactive target these are 0. ``assoc_req`` is then raised with ``assoc_target`` and ``assoc_active`` and held until ``assoc_done``. ``assoc_found`` and ``assoc_x``, ``assoc_y`` and ``assoc_z`` are captured with ``assoc_done`` and kept for the target's update half.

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

A target that was active before or after its update half gets a track report (:doc:`../interface`, Track report), which includes a dropped track. Words 1 to 6 carry the reported position of each axis and word 7 the ping count. The sequencer waits until the output register is free, loads the report and goes on with the next target while the report is held with ``trk_rpt_valid`` until ``trk_rpt_ready``.

End of the ping
---------------

``ev_ping_done`` is pulsed in the cycle after the one in which the status word of target 63 is written, or after the one in which its update half is found to have nothing to write (cycle ``D``). ``track_cycles`` is loaded in the same cycle with ``D - W``, where ``W`` is the cycle of the last ``window_close``, and holds until the next ping's end. The count saturates at 2^32 - 1. ``trk_busy`` falls when target 63's report, if any, has been loaded into the output register.

Clear and track reads
---------------------

After ``rst_n`` and after ``RST_TRK`` the tracker writes 0 to the status word of every target, one a cycle in target order, and then holds ``clear_done`` high.

A track read from ``spi_regs`` is served in the first cycle in which the engine and the sequencer make no access of their own. The clear sequence gives way to a waiting read. No program makes more than five accesses in a row, so a read is served within eight cycles of its request, and ``spi_trk_ack`` is pulsed with ``spi_trk_rdata`` three cycles after the read is made. During a ping a read returns the word as it stands between two of the tracker's own accesses.

Engine
======

Pipeline
--------

The engine issues at most one instruction a cycle. A multiply-accumulate instruction passes these stages, counted from its issue in cycle 0:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - instruction register, operand selection into the operand registers
   * - 1
     - multiplier, first half (partial products)
   * - 2
     - multiplier, second half (48-bit product)
   * - 3
     - accumulator (52 bits)
   * - 4
     - write-back shift and rounding, reading the exponent register
   * - 5
     - saturation, write to the destination

A result can be read by an instruction issued 6 cycles after the one that writes it. Between any two instructions the engine can wait up to 7 cycles, given by the wait field of the first one, and the program contains no other stall. The assembler of the reference model places every instruction at the earliest cycle at which its operands can be read. It adds a wait where an instruction would otherwise read an operand too early, or where a normalisation would change an exponent register before an earlier write-back has read it.

.. list-table::
   :header-rows: 1

   * - Producer
     - Result
     - Readable from cycle
   * - multiply-accumulate with write-back
     - register, ``stt``, ``gate``, report position
     - 6
   * - ``norm``
     - ``nm``, exponent register
     - 2
   * - ``norm``
     - ``ns``, ``nl``
     - 3
   * - ``exp2``
     - ``ex``
     - 2
   * - ``load``
     - ``ml``, ``mh``, ``mt``
     - 3

A store reads its register operands and ``stt`` or ``gate`` in its issue cycle. The engine accesses the track memory in the cycle after a ``load`` or ``store`` issues. A program ends with ``end``, which is placed where every write of the program, including its stores, is complete. The engine then runs the same program on the next axis, whose first instruction issues two cycles after ``end``, and after axis 2 it signals the sequencer.

Instructions
------------

An instruction is 40 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 39:37
     - class: 0 ``mac``, 1 ``norm``, 2 ``exp2``, 3 ``load``, 4 ``store``, 5 ``end``, 6 ``nop``
   * - 36:34
     - wait: idle cycles after this instruction
   * - 33:28
     - source A
   * - 27:22
     - source B
   * - 21
     - ``mac``: clear, the accumulator takes the product alone
   * - 20
     - ``mac``: negate the product
   * - 19
     - ``mac``: write back after this product
   * - 18:14
     - ``mac``: destination register 0 to 23. ``load``, ``store``: word 0 to 4 of the axis
   * - 13:12
     - ``mac``: destination kind, 0 register, 1 ``stt``, 2 ``gate``, 3 report position. ``store``: form
   * - 11:6
     - ``mac``: write-back shift ``s``
   * - 5:4
     - ``mac``: exponent term, 0 none, 1 ``E[k]``, 2 ``E[k] >> 1``
   * - 3
     - ``norm``: set ``k`` written. ``mac``: exponent register ``k`` read
   * - 2:1
     - ``mac``: limit, 0 none, 1 non-negative, 2 probability
   * - 0
     - zero

``mac`` multiplies sources A and B (24-bit signed), negates the product if asked, and either loads it into the accumulator or adds it. With the write-back bit, the result ``r = round_shift(acc, s - x)`` is formed, where ``x`` is the exponent term, and written to the destination:

- a register receives ``r`` saturated to 24 bits, or limited to 0 to 2^23 - 1 (non-negative), or to 32 to 32,736 (probability, ``2^-10`` to ``1 - 2^-10`` in F15), as the limit field says;
- ``stt`` receives the limited 24-bit result saturated to 16 bits;
- ``gate`` receives ``r`` limited to 0 to 2^40 - 1;
- the report position of the current axis receives the limited 24-bit result.

The program never has ``s - x`` outside 0 to 47, and never accumulates more than four products, so the 52-bit accumulator cannot overflow.

``norm`` normalises source A into set ``k`` (0 or 1). ``exp2`` computes ``ex`` from source A. ``load`` reads a word of the current axis into the memory data register. ``store`` writes a word of the current axis in one of three forms:

.. list-table::
   :header-rows: 1

   * - Form
     - Bits 63:48
     - Bits 47:24
     - Bits 23:0
   * - 0
     - ``stt``
     - source B
     - source A
   * - 1
     - zero
     - source B
     - source A
   * - 2
     - ``gate`` bits 39:24
     - ``gate`` bits 23:0
     - source A

Form 2 also loads source A into ``assoc_pred`` and ``gate`` into ``assoc_gate`` of the current axis. Only the predict program uses it.

Sources
-------

Operand A and operand B each select from their own set of sources, and the assembler orders the factors of every product so that each port finds its own. A code from 32 up that is outside a port's set reads 0, and codes 24 to 31 are not used.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Value
     - Port
   * - 0 to 23
     - ``r0`` to ``r23``
     - register file
     - A, B
   * - 32, 33, 34
     - ``ml``, ``mh``, ``mt``
     - memory data bits 23:0, 47:24 and 63:48 (sign-extended)
     - A
   * - 35, 36, 37
     - ``nm0``, ``ns0``, ``nl0``
     - normalisation set 0: mantissa, seed, logarithm
     - A (``ns0`` also B)
   * - 38, 39, 40
     - ``nm1``, ``ns1``, ``nl1``
     - normalisation set 1
     - A (``ns1`` also B)
   * - 41
     - ``ex``
     - result of ``exp2``
     - B
   * - 42
     - ``z``
     - measurement of the current axis
     - A
   * - 43
     - ``qlo``
     - ``Q_LOW``
     - A
   * - 44
     - ``qhi``
     - ``Q_HIGH``
     - A
   * - 45
     - ``r4``
     - ``R_MEAS << 4`` (``R`` in F4)
     - A
   * - 46
     - ``psw``
     - ``P_SWITCH`` bits 14:0
     - A
   * - 47
     - ``k2s``
     - ``GATE_K2`` bits 14:0 ``<< 8`` (F12)
     - B
   * - 48
     - ``ivar``
     - ``INIT_VAR << 4`` (F4)
     - A
   * - 49
     - ``ivv``
     - ``INIT_VVAR << 10`` limited to 2^23 - 1 (F10)
     - A
   * - 50
     - constant 0
     - 0
     - A, B
   * - 51 to 57
     - constants
     - 1, 2, 4, 8, 16, 64, 4096
     - B
   * - 58
     - constant 32768
     - 1.0 in F15
     - A, B
   * - 59 to 63
     - constants
     - 2^17, 2^21, 2^22, 3 x 2^21, 47274
     - B

The constant 47274 is ``log2(e) / 2`` in F16.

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

The ROM holds four programs, each run once for every axis with the axis selecting the words, the measurement and the report position. The predict program mixes, predicts, forms the prediction and gate and stores the five words. The update program updates both models and the probability and stores words 0 to 3. The coast program copies the stored prediction to the report position. The start program initialises a track. Registers do not carry values from one program to the next.

.. list-table::
   :header-rows: 1

   * - Program
     - Entry
     - Cycles an axis
   * - predict
     - 0
     - 188
   * - update
     - 128
     - 175
   * - coast
     - 225
     - 9
   * - start
     - 228
     - 14

Each line of the listing gives the address, the instruction word in hexadecimal, the wait and the operation. ``acc >> s`` stands for ``round_shift``, and ``e0`` and ``e1`` are the exponent registers.

.. code-block:: text

   predict
     0  6800008000  2  load w2
     1  022ce80000  0  acc = mt * 1; r0 = acc >> 0
     2  020ce84000  0  acc = ml * 1; r1 = acc >> 0
     3  021ce88000  0  acc = mh * 1; r2 = acc >> 0
     4  6800000000  2  load w0
     5  000ea00000  0  acc = r0 * 32768
     6  02ee800000  0  acc += psw * 32768
     7  02e0100000  0  acc -= psw * r0
     8  02e018c3c0  0  acc -= psw * r0; r3 = acc >> 15
     9  020ce90000  0  acc = ml * 1; r4 = acc >> 0
    10  021ce94000  0  acc = mh * 1; r5 = acc >> 0
    11  022ce98000  0  acc = mt * 1; r6 = acc >> 0
    12  6000004000  0  load w1
    13  03ace00000  0  acc = 32768 * 1
    14  000cd9c000  0  acc -= r0 * 1; r7 = acc >> 0
    15  03ace00000  0  acc = 32768 * 1
    16  003cda0000  0  acc -= r3 * 1; r8 = acc >> 0
    17  020cea4000  0  acc = ml * 1; r9 = acc >> 0
    18  021cea8000  0  acc = mh * 1; r10 = acc >> 0
    19  022ceac000  0  acc = mt * 1; r11 = acc >> 0
    20  600000c000  0  load w3
    21  2430000000  1  norm0 r3
    22  020ceb0000  0  acc = ml * 1; r12 = acc >> 0
    23  021ceb4000  0  acc = mh * 1; r13 = acc >> 0
    24  2080000008  0  norm1 r8
    25  005ce00000  0  acc = r5 * 1
    26  004cdb8000  0  acc -= r4 * 1; r14 = acc >> 0
    27  00bce00000  0  acc = r11 * 1
    28  006cdbc000  0  acc -= r6 * 1; r15 = acc >> 0
    29  02492c0540  0  acc = ns0 * ns0; r16 = acc >> 21
    30  0679ec4540  1  acc = ns1 * ns1; r17 = acc >> 21
    31  04e3ac8300  1  acc = r14 * r14; r18 = acc >> 12
    32  00e3ecc200  0  acc = r14 * r15; r19 = acc >> 8
    33  00f3eb8100  0  acc = r15 * r15; r14 = acc >> 4
    34  02342bc5c0  0  acc = nm0 * r16; r15 = acc >> 23
    35  02646d05c0  0  acc = nm1 * r17; r20 = acc >> 23
    36  0d0f600000  3  acc = r16 * 4194304
    37  00f41d4540  0  acc -= r15 * r16; r21 = acc >> 21
    38  011f600000  0  acc = r17 * 4194304
    39  0d445bc540  3  acc -= r20 * r17; r15 = acc >> 21
    40  06356c05c0  1  acc = nm0 * r21; r16 = acc >> 23
    41  0263ec45c0  0  acc = nm1 * r15; r17 = acc >> 23
    42  095f600000  2  acc = r21 * 4194304
    43  01055d0540  0  acc -= r16 * r21; r20 = acc >> 21
    44  00ff600000  0  acc = r15 * 4194304
    45  0d13dc0540  3  acc -= r17 * r15; r16 = acc >> 21
    46  04752bc3c0  1  acc = r7 * r20; r15 = acc >> 15
    47  0c0429c3c0  3  acc = r0 * r16; r7 = acc >> 15
    48  06e3e80790  1  acc = psw * r15; r0 = acc >> 30 - e0
    49  02e1ebc798  0  acc = psw * r7; r15 = acc >> 30 - e1
    50  0bace00000  2  acc = 32768 * 1
    51  000cd9c000  0  acc -= r0 * 1; r7 = acc >> 0
    52  03ace00000  0  acc = 32768 * 1
    53  0cfcdc0000  3  acc -= r15 * 1; r16 = acc >> 0
    54  0401ec43c0  1  acc = r0 * r7; r17 = acc >> 15
    55  00f42d03c0  0  acc = r15 * r16; r20 = acc >> 15
    56  0041e00000  0  acc = r4 * r7
    57  00500d43c0  0  acc += r5 * r0; r21 = acc >> 15
    58  0043e00000  0  acc = r4 * r15
    59  00540903c0  0  acc += r5 * r16; r4 = acc >> 15
    60  0061e00000  0  acc = r6 * r7
    61  00b00943c0  0  acc += r11 * r0; r5 = acc >> 15
    62  0063e00000  0  acc = r6 * r15
    63  00b40983c0  0  acc += r11 * r16; r6 = acc >> 15
    64  0091e00000  0  acc = r9 * r7
    65  00a0000000  0  acc += r10 * r0
    66  01244ac3c2  0  acc += r18 * r17; r11 = acc >> 15 pos
    67  0093e00000  0  acc = r9 * r15
    68  00a4000000  0  acc += r10 * r16
    69  01250a43c2  0  acc += r18 * r20; r9 = acc >> 15 pos
    70  0011e00000  0  acc = r1 * r7
    71  0020000000  0  acc += r2 * r0
    72  01344a83c0  0  acc += r19 * r17; r10 = acc >> 15
    73  0013e00000  0  acc = r1 * r15
    74  0024000000  0  acc += r2 * r16
    75  01350843c0  0  acc += r19 * r20; r1 = acc >> 15
    76  00c1e00000  0  acc = r12 * r7
    77  00d0000000  0  acc += r13 * r0
    78  00e44803c2  0  acc += r14 * r17; r0 = acc >> 15 pos
    79  00c3e00000  0  acc = r12 * r15
    80  00d4000000  0  acc += r13 * r16
    81  00e50883c2  0  acc += r14 * r20; r2 = acc >> 15 pos
    82  015ce00000  0  acc = r21 * 1
    83  005d09c000  0  acc += r5 * 2; r7 = acc >> 0
    84  004ce00000  0  acc = r4 * 1
    85  006d090000  0  acc += r6 * 2; r4 = acc >> 0
    86  00be200000  0  acc = r11 * 64
    87  00adc00000  0  acc += r10 * 16
    88  000cc00000  0  acc += r0 * 1
    89  02bd4ac182  0  acc += qlo * 4; r11 = acc >> 6 pos
    90  009e200000  0  acc = r9 * 64
    91  001dc00000  0  acc += r1 * 16
    92  002cc00000  0  acc += r2 * 1
    93  02cd4a4182  0  acc += qhi * 4; r9 = acc >> 6 pos
    94  00ada00000  0  acc = r10 * 8
    95  000cc00000  0  acc += r0 * 1
    96  02bd8a80c0  0  acc += qlo * 8; r10 = acc >> 3
    97  001da00000  0  acc = r1 * 8
    98  002cc00000  0  acc += r2 * 1
    99  02cd8840c0  0  acc += qhi * 8; r1 = acc >> 3
   100  000ce00000  0  acc = r0 * 1
   101  02bdc80002  0  acc += qlo * 16; r0 = acc >> 0 pos
   102  002ce00000  0  acc = r2 * 1
   103  02cdc88002  0  acc += qhi * 16; r2 = acc >> 0 pos
   104  0031e00000  0  acc = r3 * r7
   105  00810b03c0  0  acc += r8 * r4; r12 = acc >> 15
   106  145ce81000  5  acc = r5 * 1; stt = acc >> 0
   107  8071000000  0  store w0 {stt, r4, r7}
   108  007ce00000  0  acc = r7 * 1
   109  00ccd94000  0  acc -= r12 * 1; r5 = acc >> 0
   110  004ce00000  0  acc = r4 * 1
   111  00ccd90000  0  acc -= r12 * 1; r4 = acc >> 0
   112  146ce81000  5  acc = r6 * 1; stt = acc >> 0
   113  80b2404000  0  store w1 {stt, r9, r11}
   114  0051698300  0  acc = r5 * r5; r6 = acc >> 12
   115  0041294300  0  acc = r4 * r4; r5 = acc >> 12
   116  143ce81000  5  acc = r3 * 1; stt = acc >> 0
   117  80a0408000  0  store w2 {stt, r1, r10}
   118  800080d000  0  store w3 {0, r2, r0}
   119  0032e00000  0  acc = r3 * r11
   120  0031800000  0  acc += r3 * r6
   121  0082400000  0  acc += r8 * r9
   122  14814803c2  5  acc += r8 * r5; r0 = acc >> 15 pos
   123  000ce00000  0  acc = r0 * 1
   124  16dcc80002  5  acc += r4 * 1; r0 = acc >> 0 pos
   125  140be82000  5  acc = r0 * k2s; gate = acc >> 0
   126  84cc812000  1  store w4 {gate, r12}
   127  a000000000  0  end

   update
   128  6800004000  2  load w1
   129  020ce80000  0  acc = ml * 1; r0 = acc >> 0
   130  021ce84000  0  acc = mh * 1; r1 = acc >> 0
   131  022ce88000  0  acc = mt * 1; r2 = acc >> 0
   132  6800000000  2  load w0
   133  000ce00000  0  acc = r0 * 1
   134  02dcc8c002  0  acc += r4 * 1; r3 = acc >> 0 pos
   135  001ce00000  0  acc = r1 * 1
   136  02dcc90002  0  acc += r4 * 1; r4 = acc >> 0 pos
   137  020ce94000  0  acc = ml * 1; r5 = acc >> 0
   138  021ce98000  0  acc = mh * 1; r6 = acc >> 0
   139  022ce9c000  0  acc = mt * 1; r7 = acc >> 0
   140  6000008000  0  load w2
   141  2030000000  0  norm0 r3
   142  2040000008  0  norm1 r4
   143  02ace00000  0  acc = z * 1
   144  005cd8c000  0  acc -= r5 * 1; r3 = acc >> 0
   145  02ace00000  0  acc = z * 1
   146  006cd90000  0  acc -= r6 * 1; r4 = acc >> 0
   147  020cea0000  0  acc = ml * 1; r8 = acc >> 0
   148  021cea4000  0  acc = mh * 1; r9 = acc >> 0
   149  022cea8000  0  acc = mt * 1; r10 = acc >> 0
   150  600000c000  0  load w3
   151  02392ac5c0  0  acc = nm0 * ns0; r11 = acc >> 23
   152  0269eb05c0  0  acc = nm1 * ns1; r12 = acc >> 23
   153  020ceb4000  0  acc = ml * 1; r13 = acc >> 0
   154  021ceb8000  0  acc = mh * 1; r14 = acc >> 0
   155  03ace00000  0  acc = 32768 * 1
   156  00acdbc000  0  acc -= r10 * 1; r15 = acc >> 0
   157  00b92c0540  0  acc = r11 * ns0; r16 = acc >> 21
   158  00c9eac540  0  acc = r12 * ns1; r11 = acc >> 21
   159  0e4fa00000  3  acc = ns0 * 6291456
   160  01091b0580  0  acc -= r16 * ns0; r12 = acc >> 22
   161  027fa00000  0  acc = ns1 * 6291456
   162  0cb9dc0580  3  acc -= r11 * ns1; r16 = acc >> 22
   163  06332ac5c0  1  acc = nm0 * r12; r11 = acc >> 23
   164  0e642c45c0  3  acc = nm1 * r16; r17 = acc >> 23
   165  04b32c8540  1  acc = r11 * r12; r18 = acc >> 21
   166  01142ac540  0  acc = r17 * r16; r11 = acc >> 21
   167  08cfa00000  2  acc = r12 * 6291456
   168  01231c4580  0  acc -= r18 * r12; r17 = acc >> 22
   169  010fa00000  0  acc = r16 * 6291456
   170  0cb41b0580  3  acc -= r11 * r16; r12 = acc >> 22
   171  05146ac540  1  acc = r17 * r17; r11 = acc >> 21
   172  00c32c0540  0  acc = r12 * r12; r16 = acc >> 21
   173  00346c86e0  0  acc = r3 * r17; r18 = acc >> 27 - e0/2
   174  04432c46e8  1  acc = r4 * r12; r17 = acc >> 27 - e1/2
   175  0402eb0590  1  acc = r0 * r11; r12 = acc >> 22 - e0
   176  00142cc598  0  acc = r1 * r16; r19 = acc >> 22 - e1
   177  02d2ed0590  0  acc = r4 * r11; r20 = acc >> 22 - e0
   178  02d42d4598  0  acc = r4 * r16; r21 = acc >> 22 - e1
   179  0082ed8710  0  acc = r8 * r11; r22 = acc >> 28 - e0
   180  00942ac718  0  acc = r9 * r16; r11 = acc >> 28 - e1
   181  0124ac0400  0  acc = r18 * r18; r16 = acc >> 16
   182  15146c8400  5  acc = r17 * r17; r18 = acc >> 16
   183  012fe00000  0  acc = r18 * 47274
   184  010fd00000  0  acc -= r16 * 47274
   185  028e000000  0  acc += nl1 * 64
   186  165e1c0200  5  acc -= nl0 * 64; r16 = acc >> 8
   187  4100000000  0  exp2 r16
   188  0055200000  0  acc = r5 * r20
   189  02a30945c0  0  acc += z * r12; r5 = acc >> 23
   190  0065600000  0  acc = r6 * r21
   191  02a4c985c0  0  acc += z * r19; r6 = acc >> 23
   192  00052b05c2  0  acc = r0 * r20; r12 = acc >> 23 pos
   193  00156805c2  0  acc = r1 * r21; r0 = acc >> 23 pos
   194  00ae600000  0  acc = r10 * 4096
   195  14fa484400  5  acc += r15 * ex; r1 = acc >> 16
   196  2010000000  0  norm0 r1
   197  00852845c0  0  acc = r8 * r20; r1 = acc >> 23
   198  00956bc5c0  0  acc = r9 * r21; r15 = acc >> 23
   199  00dee00000  0  acc = r13 * 131072
   200  01621b4442  0  acc -= r22 * r8; r13 = acc >> 17 pos
   201  00eee00000  0  acc = r14 * 131072
   202  00b25a0442  0  acc -= r11 * r9; r8 = acc >> 17 pos
   203  02492a4540  0  acc = ns0 * ns0; r9 = acc >> 21
   204  007f201000  0  acc = r7 * 2097152
   205  1560c81540  5  acc += r22 * r3; stt = acc >> 21
   206  8051800000  0  store w0 {stt, r6, r5}
   207  002f201000  0  acc = r2 * 2097152
   208  14b1081540  5  acc += r11 * r4; stt = acc >> 21
   209  80c0004000  0  store w1 {stt, r0, r12}
   210  80d200d000  0  store w3 {0, r8, r13}
   211  02326805c0  0  acc = nm0 * r9; r0 = acc >> 23
   212  109f600000  4  acc = r9 * 4194304
   213  1402588540  5  acc -= r0 * r9; r2 = acc >> 21
   214  0230a805c0  0  acc = nm0 * r2; r0 = acc >> 23
   215  102f600000  4  acc = r2 * 4194304
   216  140098c540  5  acc -= r0 * r2; r3 = acc >> 21
   217  14a0e80894  5  acc = r10 * r3; r0 = acc >> 34 - e0 prob
   218  000ce81000  0  acc = r0 * 1; stt = acc >> 0
   219  03ace00000  0  acc = 32768 * 1
   220  0c0cd88000  3  acc -= r0 * 1; r2 = acc >> 0
   221  8013c08000  0  store w2 {stt, r15, r1}
   222  0050203000  0  acc = r5 * r0
   223  14608833c0  5  acc += r6 * r2; rpt = acc >> 15
   224  a000000000  0  end

   coast
   225  6800010000  2  load w4
   226  160ce83000  5  acc = ml * 1; rpt = acc >> 0
   227  a000000000  0  end

   start
   228  02ace80000  0  acc = z * 1; r0 = acc >> 0
   229  032ca84000  0  acc = 0 * 0; r1 = acc >> 0
   230  030ce88000  0  acc = ivar * 1; r2 = acc >> 0
   231  031ce8c000  0  acc = ivv * 1; r3 = acc >> 0
   232  03ace81040  0  acc = 32768 * 1; stt = acc >> 1
   233  02ace83000  0  acc = z * 1; rpt = acc >> 0
   234  8400001000  1  store w0 {0, r0, r0}
   235  8420805000  1  store w1 {0, r2, r2}
   236  8010408000  0  store w2 {stt, r1, r1}
   237  8030c0d000  0  store w3 {0, r3, r3}
   238  8400411000  1  store w4 {0, r1, r0}
   239  a000000000  0  end

Cycle budget
============

A target with an active track and a measurement takes 3 x 188 cycles of the predict program, 3 x 175 of the update program and about 25 cycles of sequencing, about 1,115 cycles in all. With every target updated, a ping's tracking takes about 71,300 cycles after ``trk_start``, which is 66% of the 108,800 cycles allowed in the specification (Throughput budgets). A coasting target takes about 600 cycles, and a new track about 55 cycles. A target that starts no track takes 8 cycles. The last two wait for their own association as well, because no update half of the previous target overlaps it.

.. list-table::
   :header-rows: 1

   * - Load (unit testbench, 64 targets)
     - ``track_cycles``
   * - every target started
     - about 11,300
   * - every target updated
     - 71,300 to 71,600

The testbench figures include 200 cycles from ``window_close`` to ``trk_start`` and an association time drawn at random from 2 to 301 cycles for each target, which changes the total from run to run.
