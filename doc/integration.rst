=================
Integration notes
=================

``merano_chip`` holds the 61 pads and one ``merano_core`` (``u_core``). ``merano_core`` instantiates the units, the seven SRAM wrappers and the lane chain. Every unit below is one module in ``rtl/`` with the name given. ``corr_sched``, ``detector`` and ``spi_regs`` take the parameter ``LANES`` from ``merano_core``. Signals between units are registered at the source unless a row says otherwise. Pulses are one core cycle long.

Common conventions
==================

- Every core-domain unit has ``clk`` (the core clock, or the gated clock of its unit gate) and ``rst_n`` (its block reset, active low, asserted asynchronously and released synchronously by ``clk_rst``).
- A unit behind a unit gate has an output ``active``, which is high while any of its registers can change without a new event from outside. Outputs named ``*_next`` are high in the cycle before a register output of the same unit rises.
- A unit that gates its own clock has ``scan_en``, which is the test enable of its clock gates.
- Configuration fields come from ``spi_regs`` and are static while the logic that reads them runs; they are not synchronised again.
- Event outputs ``ev_*`` are pulses into ``spi_regs``.
- Each SRAM port is the wrapper's: ``men``, ``wen``, ``ren``, ``addr``, ``din`` and ``dout``, all active high. Read data is valid in the cycle after the read and holds until the next read.

Wrappers
========

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Contents
   * - ``sram_1p #(WORDS)``
     - ``clk``, ``men``, ``wen``, ``ren``, ``addr[log2(WORDS)-1:0]``, ``din[63:0]``, ``dout[63:0]``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist`` or ``RM_IHPSG13_1P_256x64_c2_bm_bist`` as ``u_macro``, ``A_DLY`` at 1, ``A_BM`` all ones, BIST inputs at 0
   * - ``clock_gate``
     - ``clk``, ``en``, ``test_en``, ``gclk``
     - ``sg13g2_slgcp_1`` as ``u_cell``
   * - ``clock_mux``
     - ``clk0``, ``clk1``, ``sel``, ``clk_out``
     - ``sg13g2_mux2_2`` as ``u_cell``; ``clk_out`` is ``clk1`` when ``sel`` is 1
   * - ``sync_bit``
     - ``clk``, ``rst_n``, ``d``, ``q``
     - two registers ``sync_q1`` and ``sync_q2``, reset to 0
   * - ``sync_reset``
     - ``clk``, ``rst_n``, ``test_mode``, ``rst_sync_n``
     - two registers set to 1 after release; ``sg13g2_mux2_2`` as ``u_bypass`` gives ``rst_sync_n`` as the second register while ``test_mode`` is 0 and as ``rst_n`` itself while it is 1

The macro inside a wrapper is ``g_macro.u_macro``, so the path of a macro is, for example, ``u_core/u_hist0/g_macro.u_macro``. SRAM instances in ``merano_core``: ``u_hist0``, ``u_hist1`` (512 words), ``u_tmpl``, ``u_peak``, ``u_cand`` (256 words), ``u_trk0``, ``u_trk1`` (512 words). The history pair is addressed together: word bits 95:64 go to ``u_hist1`` bits 31:0.

Units
=====

clk_rst
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``, ``cnv_clk``, ``spi_sclk``
     - in
     - clocks from the pads
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``spi_cs_n``
     - in
     - from the pads
   * - ``blk_rst[3:0]``
     - in
     - ``CTRL`` bits ``RST_CNV``, ``RST_CORR``, ``RST_TRK``, ``RST_RPT`` (core domain)
   * - ``clk_core``
     - out
     - core clock
   * - ``clk_cnv``, ``clk_spi``
     - out
     - converter and SPI clocks, replaced by ``clk`` while ``test_mode`` is 1
   * - ``clk_rpt``
     - out
     - ``clk_core`` through a ``clock_gate`` enabled in every second cycle by the divider, so it rises at the start of each cycle with an odd timestamp; the gate is open while ``test_mode`` is 1
   * - ``rpt_phase``
     - out
     - the divider register's value, equal to ``ts[0]``
   * - ``rpt_clk_out``
     - out
     - falling-edge register loading the inverse of the divider, to the ``rpt_clk`` pad
   * - ``ts[31:0]``
     - out
     - timestamp counter, reset by the synchronised ``rst_n`` only
   * - ``rst_core_n``
     - out
     - synchronised ``rst_n``
   * - ``rst_cnv_n``
     - out
     - converter-domain reset: ``rst_n`` or ``RST_CNV``, released in the ``clk_cnv`` domain
   * - ``rst_cnvc_n``, ``rst_corr_n``, ``rst_trk_n``, ``rst_rpt_n``
     - out
     - core-domain block resets
   * - ``rst_spi_n``
     - out
     - SPI shift reset: low while ``rst_n`` is low or ``spi_cs_n`` is high, and after ``rst_n`` until ``spi_cs_n`` has been seen high, except that ``spi_cs_n`` and that condition are ignored while ``test_mode`` is 1

cnv_port
--------

Inputs ``clk_cnv``, ``rst_cnv_n`` and the converter pads in the converter domain; ``clk``, ``rst_n`` (``rst_cnvc_n``) in the core domain; ``test_mode``. Outputs in the core domain: ``smp_valid`` (pulse), ``smp_word[95:0]`` and ``smp_ping`` (valid with the pulse and held until the next transfer, which may be one with a tag error and no pulse), ``ev_tag_error``. The held register, the toggle and its ``sync_bit`` form the only crossing.

hist_writer
-----------

Inputs ``smp_valid``, ``smp_word``, ``smp_ping``. Outputs ``pair_valid`` (pulse), ``pair_word[95:0]``, ``pair_ping``, held until the next pulse.

corr_sched
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``pair_valid``, ``pair_word``, ``pair_ping``
     - in
     - from ``hist_writer``
   * - ``rpt_phase``
     - in
     - from ``clk_rst``
   * - ``cfg_corr_en``, ``cfg_trk_en``, ``cfg_window_len[13:0]``, ``cfg_blanking[13:0]``, ``cfg_groups[3:0]``
     - in
     - configuration
   * - ``hist_*``
     - SRAM
     - port of ``u_hist0`` and ``u_hist1`` together (``hist_din[95:0]``, ``hist_dout[95:0]``)
   * - ``tmpl_*``
     - SRAM
     - port of ``u_tmpl``
   * - ``spi_tmpl_req``, ``spi_tmpl_we``, ``spi_tmpl_addr[7:0]``, ``spi_tmpl_wdata[63:0]``
     - in
     - template access from ``spi_regs``, held until acknowledged
   * - ``spi_tmpl_ack``, ``spi_tmpl_refused``, ``spi_tmpl_rdata[63:0]``
     - out
     - pulse when the access is made or refused; read data valid with the pulse
   * - ``rot_valid``, ``rot_bin[1:0]``, ``rot_k[7:0]``, ``rot_first``, ``rot_last``
     - out
     - chip context for ``doppler_rot``, in the cycle that the history read data arrives
   * - ``lane_tpl[9:0]``, ``lane_ctl[1:0]``
     - out
     - template field and ``{last, first}`` for lane 0, aligned with ``doppler_rot``'s output word
   * - ``lane_en``
     - out
     - clock enable of every lane, high from the first chip entering lane 0 until the last lane's result has left
   * - ``pass_start``, ``pass_bin[1:0]``, ``pass_group[3:0]``, ``pass_lag[13:0]``
     - out
     - pulse in the cycle of a pass's first history read, with its context
   * - ``lag_done``
     - out
     - pulse when the last lane's result of a lag's last pass has been registered (edge 1)
   * - ``ping_clear``
     - out
     - pulse at the ping sample: start of the per-ping clear in ``detector`` and ``meas_assoc``
   * - ``close_sweep``
     - out
     - pulse after the ``lag_done`` of the window's last lag
   * - ``sweep_done``, ``meas_idle``
     - in
     - from ``detector`` and ``meas_assoc``
   * - ``trk_start``
     - out
     - pulse once the sweep is done and ``meas_idle`` is high, if ``TRK_EN`` is set
   * - ``window_close``
     - out
     - pulse at the history write of the window's last sample
   * - ``trk_busy``
     - in
     - from ``imm_tracker``: a ping marker is ignored while it is high
   * - ``lag_busy``, ``window_write``, ``window_closed``
     - out
     - terms of the unit gates' enables (:doc:`specification`, Clock gates), not registered
   * - ``st_window``, ``st_hist_ready``, ``lag_cycles[15:0]``, ``ev_overrun``
     - out
     - status, measured lag length and event

doppler_rot
-----------

Inputs ``hist_dout[95:0]`` straight from the SRAMs (it holds the capture register), ``rot_valid``, ``rot_bin``, ``rot_k``, ``cfg_doppler_step[15:0]``. Output ``rot_word[95:0]`` to lane 0's ``smp_in``, three register stages after the SRAM read data (capture and two stages of rotation). Its fixed latency is the one that ``corr_sched`` aligns ``lane_tpl`` and ``lane_ctl`` to.

corr_lane
---------

Ports ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``clk_en``, ``smp_in[95:0]``, ``tpl_in[9:0]``, ``ctl_in[1:0]``, ``smp_out[95:0]``, ``tpl_out[9:0]``, ``ctl_out[1:0]``, ``res_out[159:0]``, ``res_valid``. ``ctl`` bit 0 is ``first`` and bit 1 is ``last``. ``scan_out`` is 0 in the RTL; the chain is stitched in the layout. ``merano_core`` chains lane ``i``'s outputs to lane ``i + 1``'s inputs.

detector
--------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``res_or[159:0]``, ``res_valid_or``
     - in
     - OR of every lane's ``res_out`` and ``res_valid``
   * - ``pass_start``, ``pass_bin``, ``pass_group``, ``pass_lag``, ``ping_clear``, ``close_sweep``
     - in
     - from ``corr_sched``
   * - ``ts[31:0]``
     - in
     - timestamp
   * - ``cfg_thr[7:0]``, ``cfg_nshift[3:0]``, ``cfg_noise_min[15:0]``, ``cfg_hold[3:0]``, ``cfg_xfrac[7:0]``, ``cfg_groups[3:0]``
     - in
     - configuration
   * - ``peak_*``
     - SRAM
     - port of ``u_peak``
   * - ``det_valid``, ``det_word0[15:0]``, ``det_words[79:0]``
     - out
     - at edge 5: report word 0 and words 1 to 5 (word 1 in bits 79:64)
   * - ``meas_valid``, ``meas_code[5:0]``, ``meas_lag[13:0]``, ``meas_bin[1:0]``, ``meas_sum[21:0]``, ``meas_xflag``, ``meas_chan[159:0]``
     - out
     - declaration to measure, held until ``meas_ready``
   * - ``meas_ready``
     - in
     - from ``meas_assoc``
   * - ``sweep_done``, ``clear_done``, ``ev_detection``, ``ev_meas_overflow``
     - out
     - 
   * - ``active``, ``meas_pending``, ``declare_next``
     - out
     - terms of the unit gates' enables, not registered; ``declare_next`` is the D input of ``det_valid``

meas_assoc
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``meas_*``
     - in/out
     - declarations from ``detector``, ``meas_ready`` back
   * - ``ping_clear``
     - in
     - clear every slot of ``u_cand``
   * - ``cfg_turn[13:0]``, ``cfg_sfrac[7:0]``, ``cfg_xfrac[7:0]``
     - in
     - configuration
   * - ``cand_*``
     - SRAM
     - port of ``u_cand``
   * - ``assoc_req``, ``assoc_target[5:0]``, ``assoc_active``, ``assoc_pred_x[23:0]``, ``assoc_pred_y[23:0]``, ``assoc_pred_z[23:0]``, ``assoc_gate_x[39:0]``, ``assoc_gate_y[39:0]``, ``assoc_gate_z[39:0]``
     - in
     - from ``imm_tracker``: association request for one target with its prediction and squared gate, held until ``assoc_done``
   * - ``assoc_done``, ``assoc_found``, ``assoc_x[23:0]``, ``assoc_y[23:0]``, ``assoc_z[23:0]``
     - out
     - pulse with the chosen measurement, if any
   * - ``meas_idle``, ``clear_done``, ``ev_cand_overflow``
     - out
     - 
   * - ``active``
     - out
     - term of the enable of ``u_cg_meas``, not registered

imm_tracker
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``trk_start``, ``window_close``
     - in
     - from ``corr_sched``
   * - ``cfg_trk[127:0]``
     - in
     - tracker parameters, registers 0x18 to 0x1F, register 0x18 in bits 15:0
   * - ``assoc_*``
     - in/out
     - association handshake with ``meas_assoc``
   * - ``trk0_*``, ``trk1_*``
     - SRAM
     - ports of ``u_trk0`` and ``u_trk1``
   * - ``spi_trk_req``, ``spi_trk_addr[9:0]``, ``spi_trk_ack``, ``spi_trk_rdata[63:0]``
     - in/out
     - track read from ``spi_regs``, request held until the acknowledge pulse
   * - ``trk_rpt_valid``, ``trk_rpt_words[127:0]``, ``trk_rpt_ready``
     - out/in
     - one track report, word 0 in bits 127:112, held until ``trk_rpt_ready``
   * - ``trk_busy``, ``clear_done``, ``track_cycles[31:0]``, ``ev_ping_done``
     - out
     - 
   * - ``active``, ``assoc_next``, ``report_next``
     - out
     - terms of the unit gates' enables, not registered

rpt_port
--------

Inputs ``clk``, ``clk_rpt``, ``rst_n`` (``rst_rpt_n``), ``rpt_phase``, ``det_valid``, ``det_word0``, ``det_words``, ``trk_rpt_valid``, ``trk_rpt_words``. Outputs ``trk_rpt_ready``, ``rpt_data[15:0]`` and ``rpt_valid`` (registers on ``clk_rpt``, to the pads), ``ev_rpt_overflow`` and ``active``. Edge 6 of the latency table is its transport station and edge 7 its output register. Its ``clk`` is the gated clock of ``u_cg_rptq``, and the output registers take ``clk_rpt``, which is gated from ``clk_core`` by the divider alone.

spi_regs
--------

SPI side ``clk_spi``, ``rst_spi_n``, ``spi_mosi``, ``spi_miso``; core side ``clk``, ``rst_n`` (``rst_core_n``), ``scan_en``. Outputs the configuration fields, ``blk_rst[3:0]``, ``irq``, the template and track requests, and ``spi_trk_start``, high in the cycle before ``spi_trk_req`` rises; inputs the status bits, event pulses, ``ts``, ``lag_cycles``, ``track_cycles`` and the ``clear_done`` of ``detector``, ``meas_assoc`` and ``imm_tracker`` (``STATUS.READY`` is their AND after ``rst_n``). The crossing is a held command register with a toggle into the core domain and a held read-data register with a toggle back, which the SPI clock edges of the turnaround byte synchronise.

The core side starts a command in the cycle in which its request leaves the synchroniser, or later if a template or track access is still running. At the end of that cycle the command is copied into core registers (``command_read_q``, ``command_addr_q`` and ``command_data_q``, which holds the write data or, for a read, bits 31:16 of the timestamp), and the register file loads from the copy one edge later. While ``command_q`` is high the configuration outputs, the template and track addresses, the template data and the read multiplexer take the new value from the copy, so no access moves by a cycle and the SPI timing of the interface is unchanged. These outputs therefore leave ``spi_regs`` through a multiplexer after the registers, and ``blk_rst`` is registered in ``clk_rst`` before it resets a block. Every load enable of the register file and of ``answer_data_q`` is then formed from core registers, which lets synthesis gate them. A write loads zero into ``answer_data_q``, which the SPI side takes only after an answer toggle.

merano_core and merano_chip
---------------------------

``merano_core`` has the pad-side ports of the chip plus ``scan_in[7:0]`` and ``scan_out[7:0]``. While ``test_mode`` is 1, ``rpt_data[7:0]`` carries ``scan_out[7:0]``; ``scan_out`` is 0 in the RTL and driven by the stitched chains in the layout. ``merano_chip`` connects ``scan_in[i]`` to the ``cnv_data[i]`` input pad. Both modules take the parameters ``LANES`` and ``UNIT_GATES_OPEN``.

``merano_core`` holds the five unit gates and their enable registers, with the terms given in :doc:`specification` (Clock gates):

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Unit
     - Enable register
   * - ``u_cg_trk``
     - ``clk_trk``
     - ``u_imm_tracker``
     - ``cg_trk_en_q``
   * - ``u_cg_meas``
     - ``clk_meas``
     - ``u_meas_assoc``
     - ``cg_meas_en_q``
   * - ``u_cg_rot``
     - ``clk_rot``
     - ``u_doppler_rot``
     - ``cg_rot_en_q``
   * - ``u_cg_det``
     - ``clk_det``
     - ``u_detector``
     - ``cg_det_en_q``
   * - ``u_cg_rptq``
     - ``clk_rptq``
     - ``u_rpt_port`` (``clk`` only)
     - ``cg_rptq_en_q``

Each gate is a ``clock_gate`` with ``clk_core`` on ``clk``, ``scan_en`` on ``test_en`` and its enable register on ``en``. The other units and the SRAMs take ``clk_core``.

Pad cells: ``sg13g2_IOPadIn`` for inputs, ``sg13g2_IOPadOut16mA`` for outputs, ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss`` for supplies, named ``u_pad_PORT`` (bus bits ``u_pad_PORT_N``) and ``u_pad_vdd_EDGE`` and so on, with ``EDGE`` one of ``west``, ``east``, ``north``, ``south``.

Hand-off
========

The chip is handed off as the views below. ``make handoff`` builds them into ``build/handoff`` from the routed levels and their last whole sign-off runs, and writes ``MANIFEST.txt`` beside them with the SHA-256 sum of every file, the commit and the run. Figures in this section come from the release run ``release_1.1`` (commit ``dd047d9``), in which both levels gave SIGNOFF PASS with ``signoff run --release``.

Views
-----

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``. Sign-off judged setup and hold at all three, in func and in shift.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Corners and modes
     - Contents
   * - chip layout
     - ``merano_chip.gds``
     - all
     - The routed chip merged with the layouts of the cells, pads, bond pads, SRAMs and six lanes, with the seal ring and fill. It is the GDS that sign-off checked.
   * - lane layout
     - ``corr_lane.gds``
     - all
     - The routed lane with its own fill on Metal1 to Metal4. The chip's GDS already holds it.
   * - chip abstract
     - ``merano_chip.lef``
     - all
     - The 2,668 um square die with one pin at the bond pad of each signal and four for each of ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS``.
   * - lane abstract
     - ``corr_lane.lef``
     - all
     - The 283.68 x 283.50 um lane as the chip was routed against it. Metal1 to Metal4 are blocked over the whole lane and over its shapes past the outline, cut back from each pin by the layer's spacing. The supply pins are the TopMetal1 straps.
   * - chip timing model
     - ``merano_chip_CORNER.lib``
     - each corner, func
     - Written from the routed chip with sign-off's SPEF of the corner and the func constraints, less the board's driving cell. The headers give ``IOVDD`` the core voltage of the corner, whereas the pad arcs inside come from the pad Liberty at 3.0, 3.3 and 3.6 V.
   * - lane timing model
     - ``corr_lane_CORNER.lib``
     - each corner, func
     - Written from the routed lane with the router's own extraction and the lane's func budgets, without a driving cell. The chip was built and signed off with these views.
   * - netlists
     - ``merano_chip.v``, ``corr_lane.v``
     - all
     - The final netlist of each level after the ECO, without supply connections. Lanes, SRAMs, pads and bond pads are instances.
   * - netlists with supplies
     - ``merano_chip_lvs.v``, ``corr_lane_lvs.v``
     - all
     - The same netlists with the supply pins of every instance connected.
   * - parasitics
     - ``merano_chip_CORNER.spef``, ``corr_lane_CORNER.spef``
     - each corner
     - Sign-off's extraction of each level, max RC at the slow corner, nominal at the typical and min RC at the fast. The chip's SPEF ends at the lane pins, so flat timing reads each lane's SPEF onto every lane instance.
   * - chip constraints
     - ``chip_func.sdc``, ``chip_shift.sdc``
     - func, shift, every corner
     - The constraints that sign-off read.
   * - chip constraints, written
     - ``merano_chip_func.sdc``
     - func
     - The func constraints as the timer wrote them out of the routed chip.
   * - lane constraints
     - ``lane_func.sdc``, ``lane_shift.sdc``
     - func, shift
     - The lane's port budgets, for timing the lane alone. At the chip, real paths take their place.
   * - router budgets
     - ``chip_flow_budgets.sdc``
     - func
     - Read by the router's repair only. It is not a sign-off constraint and must not be used to time the chip.

Board timing
------------

The constraints assume that the board drives every input through an ``sg13g2_buf_4`` and loads every output with 10 pF. Each budget holds at the pads, against the clock at its own pad, and the budgets are the specification's (:doc:`interface`, Board timing). The slack is sign-off's worst over the three corners.

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference
     - Budget at the pads
     - Constraint
     - Slack, setup and hold (ns)
   * - ``cnv_data``, ``cnv_chan``, ``cnv_iq``, ``cnv_frame``, ``cnv_ping``
     - rising ``cnv_clk``, 125 ns
     - setup 50 ns, hold 2 ns
     - input delay 75 ns max, 2 ns min
     - +39.94, +2.44
   * - ``spi_mosi``, ``spi_cs_n``
     - rising ``spi_sclk``, 100 ns
     - input delay 45 ns
     - input delay 45 ns max, 0 min
     - +51.88, +0.38
   * - ``spi_miso``
     - rising ``spi_sclk``
     - output delay 45 ns
     - output delay 45 ns max, 0 min
     - +44.47, +2.89
   * - ``rpt_data``, ``rpt_valid``
     - rising ``rpt_clk``
     - host setup 7.5 ns, hold 1.0 ns
     - output delay 7.5 ns max, -1.0 ns min against ``clk_rpt_out``
     - +4.49, +1.32
   * - ``rst_n``
     - asynchronous
     - none
     - one core period (8.333 ns) from the pad to the synchronisers, no hold
     - +6.29
   * - ``irq``
     - asynchronous
     - none
     - one core period from its register to the pad, no hold
     - +0.51
   * - every port in shift
     - rising ``clk``, 40 ns
     - 16 ns in and out
     - 16 ns max, 0 min, ``rst_n`` held at 1
     - +12.98, +0.134

``rpt_clk`` is a generated clock at its pad, rising 1.5 core periods after the report registers are clocked, and carries no budget of its own. In shift it is only bounded to one period. The ``irq`` path has the least setup margin, because its pad takes 4.50 ns into 10 pF at the slow corner. The ports' shift hold of +0.134 ns is from ``spi_mosi`` into the SPI slave's shift register, and it holds for inputs that change no earlier than ``clk`` at the pads. The slacks are the worst of the sign-off paths that start or end at each group of ports in run ``release_1.1``, at any corner, as ``flow/port_slack.py`` reads them from the run's timing reports.

Supplies and IR drop
--------------------

Each edge has one pad of each supply, 16 in all. The core supply ``VDD`` is 1.08, 1.20 and 1.32 V at the three corners. The pads are timed at 3.0, 3.3 and 3.6 V of ``IOVDD``.

.. list-table::
   :header-rows: 1

   * - Supply
     - Pad cell
     - Leads
   * - ``VDD``
     - ``sg13g2_IOPadVdd``
     - 7, 23, 40, 59
   * - ``VSS``
     - ``sg13g2_IOPadVss``
     - 5, 26, 42, 56
   * - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
     - 14, 20, 36, 61
   * - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
     - 29, 46, 52, 62

Sign-off's power analysis gives 102.2 mW at the typical corner on the testbench's workload run, each lane counted with the 5.49 mW of its own workload run.

The static IR drop budget is 2% of ``VDD`` per rail, 1.6% of it in the chip's grid and 0.4% inside a lane. The drop is counted from the supply pads, which the analysis takes as ideal sources, so the bond wires, the package and the board are outside the budget.

.. list-table::
   :header-rows: 1

   * - Rail
     - Chip (limit 1.6%)
     - Lane (limit 0.4%)
     - Sum (limit 2%)
   * - ``VDD``
     - 1.047% (12.57 mV)
     - 0.157%
     - 1.204%
   * - ``VSS``
     - 0.926% (11.11 mV)
     - 0.060%
     - 0.986%

The sum is a bound, because the lane's worst pin need not lie under the chip's worst point. The grid's DC current is highest in the Metal1 rails, at 42.6% of the layer's limit.

Scan chains
-----------

Full scan has eight chains of 1,257 shift cycles each. Chain ``i`` enters on ``cnv_data[i]`` and leaves on ``rpt_data[i]``. It starts on a converter-domain register near its input pad and takes the converter registers first, then the core registers and then the SPI registers, so that it crosses only between domains whose paths the constraints bound. Lanes 0 to 5 close chains 0 to 5 with their own chains of 548 registers. Chain 0 also holds the one falling-edge register (the ``rpt_clk`` output register), which adds no shift cycle.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan in (lead)
     - Scan out (lead)
     - Lane
   * - 0
     - ``cnv_data[0]`` (63)
     - ``rpt_data[0]`` (30)
     - 0
   * - 1
     - ``cnv_data[1]`` (64)
     - ``rpt_data[1]`` (31)
     - 1
   * - 2
     - ``cnv_data[2]`` (1)
     - ``rpt_data[2]`` (32)
     - 2
   * - 3
     - ``cnv_data[3]`` (2)
     - ``rpt_data[3]`` (33)
     - 3
   * - 4
     - ``cnv_data[4]`` (3)
     - ``rpt_data[4]`` (34)
     - 4
   * - 5
     - ``cnv_data[5]`` (4)
     - ``rpt_data[5]`` (35)
     - 5
   * - 6
     - ``cnv_data[6]`` (8)
     - ``rpt_data[6]`` (37)
     - none
   * - 7
     - ``cnv_data[7]`` (9)
     - ``rpt_data[7]`` (38)
     - none

.. list-table::
   :header-rows: 1

   * - ``test_mode``
     - ``scan_en``
     - Use
   * - 0
     - 0
     - Functional operation.
   * - 1
     - 1
     - Shift. Every scan flop takes its scan input and every clock gate is enabled. ``clk`` replaces the converter and SPI clocks, the gate of ``clk_rpt`` is open, the reset synchronisers are bypassed so that ``rst_n`` drives every reset, and ``spi_cs_n`` no longer resets the SPI shift logic. A multiplexer ahead of each ``rpt_data[i]`` pad puts chain ``i``'s end out.
   * - 1
     - 0
     - Capture. As in shift, but the scan flops take their functional inputs and the clock gates follow their enables.

``test_mode`` is static within a mode, and ``scan_en`` is held at 0 in functional operation. The tester shifts at 25 MHz and holds ``rst_n`` high while the chains shift. The shift simulation drove ``rst_n`` low for eight cycles first and then shifted 6,541 cycles through the placed netlists with ``SCAN PASS``, and the routed netlists gave the same lengths. No test patterns have been generated.

Reset sequence
--------------

1. Hold ``rst_n`` low for at least 500 ns with ``clk`` and ``cnv_clk`` running. The assertion is asynchronous, and ``rpt_valid`` and ``irq`` are low while it lasts.
2. Release ``rst_n``. Its edge need not be aligned to any clock, since each domain releases it through its own two-register synchroniser. The timestamp counter is 0 in the core cycle that starts at the second rising edge of ``clk`` after the release, and ``rpt_clk`` rises for the first time in the middle of that cycle.
3. The chip then runs its clear sequences. No port accepts a transfer until ``STATUS.READY`` is 1, so the host polls ``STATUS`` over SPI (a read returns zero until then).
4. The host keeps ``spi_cs_n`` high for at least 50 ns after ``rst_n`` rises before its first frame, and lowers it at least half an ``spi_sclk`` period before the first rising edge of a frame. The crossing check takes both as given. A frame that ``rst_n`` cuts is ignored up to its end, whatever the host does with ``spi_cs_n`` while ``rst_n`` rises.
5. Templates and registers are then written with ``CORR_EN`` at 0, and ``CORR_EN`` and ``TRK_EN`` are set last. The correlator starts no lag until 510 samples have been written.

In test mode the synchronisers are bypassed, and ``rst_n`` acts on every register at once.

Checks left out or estimated
----------------------------

The items below come from the notes of the sign-off reports of the release run ``release_1.1`` and from the run records.

.. list-table::
   :header-rows: 1

   * - Check
     - Left out or estimated
     - What stands in
   * - timing inside the lanes
     - Sign-off times the chip with the lane's Liberty views. These were written on the router's extraction, which holds one nominal RC model at every corner and reads about a tenth less wire capacitance than sign-off's. Paths and clock trees inside the lanes are therefore not seen at the chip.
     - The own flat timing, with each lane's netlist and sign-off SPEF in place of its view, at the slow and fast corners. It gave func setup +0.215 ns, func hold +0.059 ns and shift hold +0.059 ns. It leaves out the typical corner and crosstalk.
   * - RC corners
     - The kit's extraction rules are nominal only. Max and min RC are their capacitance times 1.12 and 0.88.
     - 
   * - SRAMs at the fast corner
     - The kit has no SRAM Liberty at -40 C, so the SRAMs are timed with its 1.32 V, -55 C models at ``fast_1p32V_m40C``.
     - 
   * - output pads
     - The Liberty of ``sg13g2_IOPadOut16mA``, behind every output, limits its load to 2.10, 4.21 and 6.50 pF at the slow, typical and fast corners, below the board's 10 pF. Sign-off holds the 20 output pins that face the board to the range of their delay tables (1 to 15 pF) and does not judge their slew. Sign-off's extraction counts no capacitance for the bond pads' plates, which the router's extraction puts at 1.6 pF a pad.
     - 
   * - antenna
     - Not checked at the bond pads and at the inputs of the output pads, whose LEF gives no gate area. Each lane protects its 112 gate-fed inputs with diodes inside it, and its abstract gives them their diffusion area. A stricter copy of the kit's deck, which counts a diode only from the layer that joins it, found nothing on the chip's GDS of run ``chip_irq_tap`` (runs/lane_input_diodes.rst) nor on the GDS of release 1.2 (runs/eco_code_enable.rst); it is not a sign-off check.
     - 
   * - IR drop
     - Static, with ideal supplies at the pads. The pads' own current is left out, ``IOVDD`` and ``IOVSS`` are not analysed, and each level is judged apart.
     - The own IR check adds the two levels' worst drops against 2% and judges the grid's DC current against the technology LEF.
   * - power
     - The activity comes from a simulation without cell delays, so glitch power is left out. Each lane counts with the 5.52 mW of its own run.
     - 
   * - utilization
     - Sign-off counts each lane's whole outline as a macro (57.9%).
     - The own utilization check counts the lanes' cells, as the plan defines it: 51.9% placed, 53.4% routed.
   * - DRC
     - The lanes, SRAMs, pads and bond pads are black boxes, and the chip is checked around each lane's abstract, so no run has read the merged GDS flat. The 748 markers where the kit's bond pad meets its I/O cell (``Pad.fR``) are noted and not counted. The kit's extra rules left 35 minimum-area markers on Metal2 and Metal3 (``M2.d``, ``M3.d``), all inside the lanes' outlines where only the abstract stands, and these are not counted either. Those markers are from the run ``chip_irq_budget``. At a release, sign-off leaves the extra rules out for a layout of over 10,000 cells, so the chip's release run checked the main rules and density only.
     - The lane's own run, which passed the main and extra rules on its layout.
   * - LVS
     - The same black boxes as DRC.
     - The lane's own run.
   * - equivalence
     - Both proofs hold ``scan_en``, ``test_mode`` and the lanes' ``scan_in`` at 0, so the scan paths are not proven. Against the RTL, 380 of 22,993 compare points rest on 64 random runs of 20,000 cycles rather than on proof.
     - The scan shift simulation.
   * - crossings
     - Shift mode is not searched, and the check reads structure only. Two crossings are listed with a reason and not verified: ``rst_n`` into the SPI slave, and the core reset into the slave's first-edge flag.
     - The host's rules in the reset sequence above, and the testbench for the data's stability.
   * - scan
     - The shift simulation has zero delays. Capture is neither simulated nor timed, and neither the functional paths through the chain multiplexers nor the SRAMs' own test logic is exercised.
     - Static timing of the shift mode.
   * - release
     - Both levels passed ``signoff run --release`` in the release run. One lane mutant survives ("first is never reset"), because no document gives the sums a value between a reset and the next ``first``.
     - 
