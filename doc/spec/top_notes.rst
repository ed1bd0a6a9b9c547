===============================
Top level, clocks and registers
===============================

This page records the choices made in ``clk_rst``, ``spi_regs``, ``merano_core`` and ``merano_chip`` where :doc:`../integration` and :doc:`../interface` leave room.

Clocks and resets
=================

``clk_core`` is the ``clk`` pad net itself. The converter and SPI clocks pass through a ``clock_mux`` each and are replaced by ``clk`` while ``test_mode`` is 1.

The divider register and the timestamp counter are reset by ``rst_core_n`` only. ``clk_rpt`` is not taken from the divider's output but from a ``clock_gate`` on ``clk_core`` whose enable is the inverse of the divider, or 1 while ``rst_core_n`` is low. After reset it therefore rises with ``clk_core`` at the start of every cycle with an odd timestamp and is high for the first half of that cycle. The gate is used because a clock taken from a register output changes after the registers of the same ``clk_core`` edge in simulation, so the ``clk_rpt`` registers would take values one core cycle newer than the silicon does. The gated clock also belongs to the ``clk_core`` tree, so paths into the ``clk_rpt`` registers are ordinary ``clk_core`` paths. The gate's test enable is ``test_mode``, which makes ``clk_rpt`` equal to ``clk`` in test mode.

The ``rpt_clk`` output register is clocked on the falling edge of ``clk_core`` in both modes and loads the inverse of the divider, so ``rpt_clk`` rises 1.5 core cycles after ``clk_rpt``. It is reset to 0, and its first rising edge after reset comes in the middle of the cycle with timestamp 0.

``blk_rst`` carries ``CTRL`` bits 7 to 4, so bit 0 is ``RST_CNV`` and bit 3 is ``RST_RPT``. Bit 0 is also held at 1 until ``STATUS.READY`` is set, which keeps ``cnv_port`` in reset in both domains and drops converter words until the clear sequences after ``rst_n`` have ended.

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted
     - Released
   * - ``rst_core_n``
     - at once by ``rst_n``
     - just after the second rising edge of ``clk`` after ``rst_n`` rises
   * - ``rst_cnvc_n``, ``rst_corr_n``, ``rst_trk_n``, ``rst_rpt_n``
     - at once by ``rst_core_n``, one core edge after their ``blk_rst`` bit rises
     - one core edge after ``rst_core_n`` is released and the bit is 0
   * - ``rst_cnv_n``
     - at once with ``rst_cnvc_n``
     - on the second rising edge of ``clk_cnv`` after ``rst_cnvc_n`` is released
   * - ``rst_spi_n``
     - at once while ``rst_n`` is 0 or ``spi_cs_n`` is 1
     - when ``spi_cs_n`` falls, once ``spi_armed_q`` is set

``spi_armed_q`` is cleared by ``rst_core_n`` and set once ``spi_cs_n``, through the two-register synchroniser ``u_sync_select``, has been seen high, at the latest on the third core edge after ``spi_cs_n`` rises or ``rst_core_n`` is released. ``rst_spi_n`` is ``rst_n`` AND (``test_mode`` OR (NOT ``spi_cs_n`` AND ``spi_armed_q``)). A frame that ``rst_n`` cuts therefore stays in reset until ``spi_cs_n`` rises, and every edge of it after the reset is ignored. As long as the host keeps ``spi_cs_n`` high for at least 50 ns at a time (see SPI frame), the flag changes only while ``rst_n`` or ``spi_cs_n`` holds ``rst_spi_n`` low, so ``rst_spi_n`` is always released by ``spi_cs_n`` falling.

Each block reset is the AND of ``rst_core_n`` and its register, so a block is in reset whenever the core is, whatever value the register holds before its own clear takes effect. While ``test_mode`` is 1, every block reset equals ``rst_core_n``, which equals ``rst_n``, so that shifting never resets a block and the tester controls every asynchronous reset from the pad. ``rst_spi_n`` then ignores ``spi_cs_n``.

Resets in simulation
--------------------

A simulator applies an asynchronous clear on a falling edge of the reset, or at a clock edge while the reset is low. A reset that is low from the start of a simulation, or that is already low when ``rst_n`` falls, therefore clears only the registers whose clock runs. The RTL takes the measures below so that a start from any register state meets the rules of :doc:`../interface` (Resets) once ``rst_n`` falls.

.. list-table::
   :header-rows: 1

   * - Case
     - Measure
   * - block resets
     - taken from ``rst_core_n`` directly as well as from the block reset register
   * - ``clk_rpt`` registers
     - the gate of ``clk_rpt`` is open while ``rst_core_n`` is low, so the registers see a clock in reset
   * - ``rpt_data``, ``rpt_valid``, ``irq``
     - gated with the unit's reset after their registers
   * - SPI side, held in reset by ``spi_cs_n``
     - ``clock_seen_q`` in ``u_slave``, cleared by ``rst_core_n``, marks the first SPI edge after it (see SPI frame)
   * - detector assertions
     - enabled once a reset has been held for two core cycles (:doc:`detect_notes`)

Without these, a random start showed ``spi_miso`` carrying the power-up contents of the shift register in the first frame after ``rst_n``, a block left out of reset while ``rst_core_n`` was low (which fired a detector assertion), and ``rpt_valid`` and ``irq`` high during ``rst_n``.

One case remains open, the first SPI frame after a simulation that starts with ``rst_n`` low, described under SPI frame. The lanes gate their own clock with ``lane_en`` of ``corr_sched``, which is 1 while ``rst_corr_n`` is low, so a lane's clock runs through every reset and a lane whose reset is low from the start of a simulation still takes its reset values. The lane's own testbench (``tb/lane_tb.sv``) also resets the lane while its clock is gated.

SPI frame
=========

The SPI side counts the rising edges of a frame. The command byte is taken into the held command register at edge 8. A read raises the request at edge 8, and a write raises it at edge 24 together with the data. The request is a level that stays high until ``spi_cs_n`` rises, because the control registers of the SPI side are reset between frames. The held command register has no reset and keeps the last command until the next frame loads a new one. The core side synchronises it and starts the access on its rising edge.

``clock_seen_q`` is cleared by ``rst_core_n`` and set by every SPI edge. While it is 0, ``spi_miso`` and the request are held at 0, and an SPI edge loads the control registers with what their reset and that edge give (edge count 1, no request, an empty shift register). In the silicon this changes nothing, because ``rst_spi_n`` is low whenever ``rst_core_n`` is. In simulation it clears the SPI side for the first frame after ``rst_n`` although ``rst_spi_n`` was already low when ``rst_n`` fell. It needs a falling edge of ``rst_core_n``, so a two-state simulation that starts with ``rst_n`` low and the synchroniser at 0 can still show power-up values in the first frame. Clearing ``clock_seen_q`` from the ``rst_n`` pad would cover that case as well.

The core side answers a read by loading the read data into a held register and inverting the answer toggle. The SPI side synchronises the toggle, keeps the value it had at edge 8 as a reference, and at edge 16 loads the read data into the ``spi_miso`` shift register if the toggle differs from the reference. Otherwise the read returns zero.

Two limits follow from this, which the host and the units must meet:

- ``spi_cs_n`` must stay high for at least 50 ns between frames, so that the core side sees the request fall (three core cycles are enough), and for at least 50 ns after ``rst_n`` rises before the first frame, so that ``spi_armed_q`` is set (five core edges after ``rst_n`` rises).
- At 10 MHz the answer must reach the SPI synchroniser before edge 14. A track read that the tracker acknowledges within 67 core cycles of ``spi_trk_req`` is answered in time, which leaves three cycles above the 64 of :doc:`../interface` (Requests that meet). A later acknowledge makes the read return zero, and the SPI side does not hang.

A read frame that is cut after edge 8 still performs the read and its side effects (the ``TIMESTAMP_HI`` latch, a template or track read, the address increment after ``TMPL_D3`` or ``TRK_D3``).

Register access
===============

.. list-table::
   :header-rows: 1

   * - Case
     - Behaviour
   * - bits outside a register's fields (``CTRL`` bits 2 and 3, ``WINDOW_LEN`` bits 15:14 and so on)
     - not stored, read as 0
   * - ``GROUPS``, ``HOLD``
     - stored as written; the range rules are applied by the units
   * - ``TRK_D0`` to ``TRK_D3`` written
     - ignored; from release 2.3 ``ACCESS_ERROR``
   * - write to a read-only register or to an address outside the map (release 2.3)
     - nothing written, ``ACCESS_ERROR``; the term joins the template refusals in ``access_error``, from ``do_write`` and the command address outside the writable set
   * - template access while ``CORR_EN`` or ``RST_CORR`` is 1
     - refused in ``spi_regs`` without a request, ``ACCESS_ERROR``
   * - template access refused by ``corr_sched``
     - ``ACCESS_ERROR``
   * - refused write of ``TMPL_D3``
     - ``TMPL_D3`` takes the written value, the word is not written and ``TMPL_ADDR`` does not increment
   * - track read while ``RST_TRK`` is 1
     - returns zero without a request, ``TRK_D1`` to ``TRK_D3`` unchanged, no event
   * - ``STATUS.READY``
     - set in the first cycle in which the three ``clear_done`` inputs are all 1 after ``rst_core_n``, and kept until ``rst_n``
   * - ``STATUS.CLEARING``
     - 1 while any ``clear_done`` input is 0, which includes a held block reset
   * - tracker parameters 0x18 to 0x1F
     - all 16 bits stored and read back, reset values from :doc:`tracker`

``clear_done`` is taken to be a level that is 0 in reset and during a clear sequence and 1 after it. ``irq`` is a register, one core cycle after the ``EVENTS`` bit, gated with ``rst_core_n`` so that it is 0 for the whole reset.

``spi_regs`` ports
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk_spi``, ``rst_spi_n``, ``spi_mosi``, ``spi_miso``
     - 
     - SPI side
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - core side; ``rst_n`` is ``rst_core_n`` and also clears ``clock_seen_q`` of the SPI side, ``scan_en`` is not used
   * - ``cfg_corr_en``, ``cfg_trk_en``, ``cfg_doppler_step[15:0]``, ``cfg_window_len[13:0]``, ``cfg_blanking[13:0]``
     - out
     - ``CTRL`` bits 0 and 1, ``DOPPLER_STEP``, ``WINDOW_LEN``, ``BLANKING``
   * - ``cfg_thr[7:0]``, ``cfg_nshift[3:0]``, ``cfg_noise_min[15:0]``, ``cfg_hold[3:0]``
     - out
     - ``THRESH``, ``NOISE_MIN``, ``HOLD``
   * - ``cfg_xfrac[7:0]``, ``cfg_sfrac[7:0]``, ``cfg_turn[13:0]``, ``cfg_groups[3:0]``, ``cfg_trk[127:0]``
     - out
     - ``XFRAC`` bits 7:0 and 15:8, ``TURN``, ``GROUPS``, registers 0x18 to 0x1F
   * - ``blk_rst[3:0]``, ``irq``
     - out
     - block resets to ``clk_rst``, interrupt
   * - ``spi_tmpl_*``, ``spi_trk_*``
     - 
     - template and track access as in :doc:`../integration`
   * - ``st_window``, ``st_tracking``, ``st_hist_ready``
     - in
     - ``STATUS`` bits; ``st_tracking`` is ``trk_busy``
   * - ``ev_ping_done``, ``ev_detection``, ``ev_tag_error``, ``ev_overrun``, ``ev_rpt_overflow``, ``ev_cand_overflow``, ``ev_meas_overflow``
     - in
     - event pulses
   * - ``ts[31:0]``, ``lag_cycles[15:0]``, ``track_cycles[31:0]``
     - in
     - read-only values
   * - ``clear_done_det``, ``clear_done_meas``, ``clear_done_trk``
     - in
     - from ``detector``, ``meas_assoc`` and ``imm_tracker``

Core and chip
=============

Each ``sram_1p`` names its generate block ``g_macro`` for both sizes, so a macro's instance path is, for example, ``u_core/u_hist0/g_macro.u_macro`` in the flattened netlist.

Lane ``i`` takes its ``scan_in`` from ``scan_in[i mod 8]``, and its ``scan_out`` is left open in ``merano_core``. The net ``scan_chain_out[7:0]`` is tied to 0 and carries a keep attribute. The layout connects the ends of the stitched chains to it, and while ``test_mode`` is 1 it drives ``rpt_data[7:0]``. Note that synthesis folds the test-mode multiplexer on ``rpt_data[7:0]`` into an AND with ``test_mode`` unless the constant is kept.

The outputs ``rot_first``, ``rot_last`` and ``lag_done`` of ``corr_sched`` have no documented reader and are left open.

The data pads of ``merano_chip`` are plain ``input`` and ``output`` ports. The kit's behavioural pad model declares ``pad`` as ``inout``, which Verilator refuses on an input port, so benches use the pad models in ``tests/models/``, which also leave out the supply pins. The supply pins of every pad are left to global connection, and every pad instance carries a keep attribute.

Timing exceptions
=================

The func-mode constraints bound every path between asynchronous clocks by a maximum delay without clock latency and leave its hold to the receiving synchroniser or handshake.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Constraint
   * - ``rst_n`` pad
     - every register
     - at most one core period, no hold check
   * - core registers
     - ``irq`` pad
     - at most one core period, no hold check
   * - ``clk_cnv`` registers: the held sample (``held_word``, ``held_ping``, ``held_error``), the toggle and scan links
     - ``clk_core`` and ``clk_rpt`` registers
     - at most two core periods, no hold check; the word is taken two core edges after the synchroniser's first register takes its toggle
   * - ``clk_core`` and ``clk_rpt`` registers: the block reset into ``u_sync_cnv`` and scan links
     - ``clk_cnv`` registers
     - at most one core period, no hold check
   * - ``clk_spi`` registers: the held command (``cmd_read_q``, ``cmd_addr_q``, ``cmd_wdata_q``), the request toggle and scan links
     - ``clk_core`` and ``clk_rpt`` registers
     - at most two core periods, no hold check; the command is taken two core edges after the synchroniser's first register takes its request
   * - ``clk_core`` and ``clk_rpt`` registers: the answer data register, the answer toggle and scan links
     - ``clk_spi`` registers
     - at most one core period, no hold check; the answer data is taken only after its toggle has passed the synchroniser, within the turnaround byte
   * - ``spi_cs_n`` pad
     - ``u_clk_rst/u_sync_select``
     - at most one core period beyond its input delay of 45 ns against ``spi_sclk``, no hold check
   * - ``u_clk_rst`` falling-edge register (``rpt_clk_q``)
     - ``rpt_clk`` pad
     - generated clock, divide by 2 from the falling edge of ``clk``
   * - ``test_mode`` and ``scan_en``
     - 
     - case analysis 0 in func; they only select clocks, resets and scan inputs

Simulation
==========

The kit's SRAM models are used where they lie, compiled with ``FUNCTIONAL`` defined and together with the common behavioural core model. The clock gate cell, the clock multiplexer cell and the pad cells have own models in ``tests/models/``. The file list ``tests/models/models.f`` names all of them (the kit paths through ``$PDK_ROOT``) and is read before ``rtl/files.f``. Benches that mix them with the RTL, which has no timescale, need a default timescale of 1 ns / 1 ps.

.. list-table::
   :header-rows: 1

   * - Bench in ``tests/unit/top/``
     - File list
     - Checks
   * - ``tb_spi.v``
     - ``spi.f``
     - ``clk_rst`` and ``spi_regs`` through the SPI pins at 10 MHz: reads before ``READY``, reset values, writable bits, unmapped addresses, a cut write, status, a value that changes during the command byte, the timestamp pair, events, set-wins, ``irq``, template and track access with refusals, a track answer after 64 cycles and one too late, block resets
   * - ``tb_clk_rst.v``
     - ``clk_rst.f``
     - timestamp 0 at the second edge, ``clk_rpt`` and ``rpt_phase`` against ``ts[0]``, ``rpt_clk`` 12.5 ns after ``clk_rpt``, every block reset, the converter reset release, ``rst_spi_n``, asynchronous assertion, test mode
   * - ``tb_sram.v``
     - ``sram.f``
     - both ``sram_1p`` sizes with the kit models, read data in the cycle after the read and held
   * - ``tb_chip.v``
     - ``chip.f``
     - ``merano_chip`` from reset to ``READY``, identity registers, one template word through ``corr_sched``, one track read answered within 64 cycles, ``rpt_clk`` period, ``rpt_valid`` and ``irq`` low while idle, scan outputs in test mode

Every asynchronous reset is modelled on its falling edge. A bench must therefore give ``rst_n`` a falling edge after time 0. The SPI side needs no falling edge of ``rst_spi_n``, because ``clock_seen_q`` restarts it at its first edge after ``rst_core_n``.
