==========================
Mutant survivors after 2.0
==========================

Sign-off's mutant check left four survivors on the RTL freeze of release 2.0: three at the chip and one at the lane. Each is answered below by a test in a bench that the check runs, or by a proof that it changes no output. The RTL is unchanged, and so are the locked benches and cases.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - chip 18
     - ``serial_mult``'s step count ``count + 4'd1`` becomes ``count + 4'd0``, so ``busy`` never falls
     - proved to change no output
   * - chip 22
     - ``meas_active`` stuck at 1 in ``cg_meas_en_d``, so the measurement unit's gate stays open
     - not proved; bounded check only
   * - chip 30
     - ``sync_q1`` of the SPI request synchroniser (``u_spi_regs.u_sync_req``) without reset
     - proved to change no output in func mode, and in test mode for resets that span a clock edge
   * - lane 17
     - ``first`` is never reset
     - caught by the new bench ``lane_reset_tb``

The proofs run with ``make mutant-proofs`` (50 s). Every copy of the RTL that they change is written under ``build/ci/mutants``.

Lane's first without reset
==========================

A ``first`` that has reached the lane's own copy of the control bits when ``rst_n`` falls is kept by the mutant, and the sums load at the first enabled edge after the reset. The documents give the sums no value between a reset and the next ``first``, so the main bench stops judging them there (Lane bench and mutants, Fix).

The new bench does not need that value. ``rst_n`` clears the control bits at once, so a ``first`` taken before a reset can't act after it, and whatever the sums hold after a reset they must be the same whether a ``first`` was in the lane or not. ``tests/lane/lane_reset_tb.sv`` runs each cut pass twice with the same words and template fields: a pass loaded by ``first``, one more chip that carries ``first`` in one copy and not in the other, a reset with the clock gated (or with it running, for two edges), and a continuation without ``first`` that ends on ``last``. The two results must be equal. Twelve pairs run with each kind of reset, in 0.002 s.

The bench is an extra bench of ``signoff/lane.toml``, because ``tb/lane_tb.sv`` is locked and the lane's design file allows one bench top. An extra bench does not count at a release, so mutant 17 still counts as a survivor under ``--release``.

On a copy of ``corr_lane`` without the reset of ``first``, the bench failed in every pair:

.. code-block:: text

   MISS: 466.704 ns: cycle 56: res_out ff8df005dbff2acff544ff0480028eff7ff0035e after a reset that met a first, fe5c000807fe6b5ff3470116601944fdd97ffa94 without it (clock gated)
   MISS: 816.732 ns: cycle 98: res_out 007ba00bb8fefe00135c00cd4ff0fa00f9000ff9 after a reset that met a first, 0087001974ff4ef00e39011fbfed0b0146c01598 without it (clock running)
   BENCH FAIL: 24 misses

It passed on the RTL in sign-off's two-state build and in the simulator's four-state mode. Run lane_after:

.. code-block:: text

   17,all,caught,lane_reset_tb.test=cut_pass,rtl/corr_lane.v:67: first is never reset

Multiplier step count
=====================

``meas_assoc`` loads the multiplier at ``cand_count`` 0, 12, 24 and so on to 84, and reads the product only at ``cand_count`` 12, 24 and so on to 96, in the candidate phase. Each read therefore comes exactly 12 cycles after a load, when 11 steps have been made. The mutant goes on stepping after the eleventh, but a load always comes first.

The proof has two parts:

- ``meas_assoc`` with the product replaced by a free input outside the cycles that read it is equal to ``meas_assoc`` as written. The equivalence checker proves each form against a netlist of the other, both ways, for the RTL and for the mutant (``tools/equiv.sh rtl``, registers free). A copy that leaves cycle 24 out of the reading cycles is found not equal.
- In that masked form, a copy of the mutant's multiplier beside the real one, on the same inputs, gives the same product in every reading cycle. This is a property proof (SymbiYosys, k-induction of depth 3), with the step counts of both multipliers and ``cand_count`` bound as invariants. With the mutant's copy stopping after 10 steps it does not pass.

A direct proof of the mutated RTL against the reference was tried first and ended without an answer after 12 minutes, with no relation found between the registers. So was a miter of the two RTL copies in ABC (``dprove``, then ``pdr`` for 15 minutes).

SPI request synchroniser
========================

The mutant's first stage loads ``cmd_req`` at every edge of ``clk`` and keeps its value through a reset until the next edge. ``cmd_req`` is ``cmd_req_q & clock_seen_q``, and ``clock_seen_q`` is cleared by the same core reset, so every edge inside a reset loads 0. In func mode the core reset is released only at an edge of the synchroniser ``u_sync_core``, and so the two first stages hold the same value wherever the reset is released, and ``sync_q2`` can't tell them apart.

The proof places the mutant's stage as a plain register beside ``sync_q1`` in a copy of ``spi_regs``, with ``clk_rst`` and ``spi_regs`` together and every other input free, and proves that the two stages are equal whenever the core reset is high. The clocks are modelled apart (SymbiYosys, ``multiclock on``, k-induction of depth 12).

.. list-table::
   :header-rows: 1

   * - Mode
     - Inputs
     - Result
   * - func, ``test_mode`` 0
     - any timing of ``rst_n``, the clocks and every other input
     - proved
   * - test, ``test_mode`` 1
     - every reset spans a rising edge of ``clk``
     - proved
   * - test, ``test_mode`` 1
     - a reset shorter than a clock period, or with ``clk`` stopped
     - not equal at the register: the mutant's stage keeps a 1 from before the reset
   * - func, with ``clock_seen_q`` unreset (fault)
     - any
     - not proved, as it must be

In test mode the core reset comes straight from the pad. The specification asks for ``rst_n`` of at least 500 ns with the clock running (Clocks, modes and resets, Resets), which gives the edge the proof assumes. A shorter reset in test mode makes the core see one extra request edge, and whether any output shows it was not checked.

Measurement gate held open
==========================

The gate's enable must be 1 in every cycle at whose end a register of the unit can change, and the cycle behaviour at every port is that of the same RTL with the gates held open (MERANO-TRK specification, Clock gates). The mutant is that copy for the measurement unit. The lock-step run and the gate's unit bench show it in simulation; no proof was completed.

The proof that was tried puts ``meas_assoc`` twice beside one enable register: once behind the enable and once on ``clk``, on the same inputs, with its outputs compared. It needs these facts about the other units:

- ``meas_valid`` implies ``u_detector.meas_pending`` in the same cycle and in the one before (``det_meas_queue``)
- ``assoc_req`` rises only after a cycle of ``u_imm_tracker.assoc_next`` (``trk_sequencer``)
- ``ping_clear`` follows a cycle of ``window_write`` (``corr_sched``)
- the SRAM's read data change only after a cycle with ``A_MEN`` high

The first three were proved on their own sources by k-induction, and were not proved on a copy with the fact changed. The fourth was read from the kit's model. These proofs and the harness are not in the repository, because the main proof did not close.

Under these, a bounded check from the reset and a start of zeros found no difference in the first 288 cycles (ABC ``bmc3``, 20 minutes). That covers the clear sequence after the reset, but no association, which starts later. PDR reached frame 342 in 40 minutes without a result, and a search for an inductive set of register equalities between the two copies ended with the multiplier's and the root's registers dropped, because their relation to ``cand_count`` is not an equality. An earlier form of the check, without the same-cycle fact about ``meas_valid``, gave a difference at cycle 262, which that fact removes.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (runs chip_before, lane_before)
     - After (runs chip_after, lane_after)
   * - chip mutants, all draw
     - 90% (27 of 30)
     - 90% (27 of 30)
   * - chip mutants, control draw
     - 100% (20 of 20)
     - 100% (20 of 20)
   * - chip survivors
     - 18, 22, 30
     - 18, 22, 30 (18 and 30 proved to change no output)
   * - lane mutants, all draw
     - 96.7% (29 of 30)
     - 100% (30 of 30); 96.7% by the main bench alone, which binds at a release
   * - lane mutants, control draw
     - 100% (3 of 3)
     - 100% (3 of 3)
   * - chip bench runs, together
     - 63 s
     - 60 s (the same runs)
   * - lane bench runs, together
     - 0.15 s
     - 0.15 s, and 0.002 s for ``lane_reset_tb``

Both levels passed ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` in each run. The draw did not move. Sign-off still counts 18 and 30 as survivors, because its own proof gives up after about a minute.

What failed or went unchecked
=============================

- Mutant 22 has no proof. The chip's bench can't see it, since no output changes.
- Mutant 30 in test mode with a reset that spans no clock edge, and with ``test_mode`` changing while the reset is low.
- Mutant 17 is caught only outside a release, as long as the lane's main bench is locked.
- The chip's bench runs still take about 60 s together against sign-off's 40 s. No run was added.
- The property proofs of mutants 18 and 30 start in reset, so the state before the first reset is not covered. They hold for the unit with every other input free, which covers the chip.
