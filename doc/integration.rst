=================
Integration notes
=================

``merano_chip`` holds the 61 pads and one ``merano_core`` (``u_core``). ``merano_core`` instantiates the units, the seven SRAM wrappers and the lane chain. Every unit below is one module in ``rtl/`` with the name given. ``corr_sched``, ``detector`` and ``spi_regs`` take the parameter ``LANES`` from ``merano_core``. Signals between units are registered at the source unless a row says otherwise. Pulses are one core cycle long.

Common conventions
==================

- Every core-domain unit has ``clk`` (the core clock) and ``rst_n`` (its block reset, active low, asserted asynchronously and released synchronously by ``clk_rst``).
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
     - SPI shift reset: low while ``rst_n`` is low or ``spi_cs_n`` is high, except that ``spi_cs_n`` is ignored while ``test_mode`` is 1

cnv_port
--------

Inputs ``clk_cnv``, ``rst_cnv_n`` and the converter pads in the converter domain; ``clk``, ``rst_n`` (``rst_cnvc_n``) in the core domain; ``test_mode``. Outputs in the core domain: ``smp_valid`` (pulse), ``smp_word[95:0]`` and ``smp_ping`` (valid with the pulse and held), ``ev_tag_error``. The held register, the toggle and its ``sync_bit`` form the only crossing.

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

rpt_port
--------

Inputs ``clk``, ``clk_rpt``, ``rst_n`` (``rst_rpt_n``), ``rpt_phase``, ``det_valid``, ``det_word0``, ``det_words``, ``trk_rpt_valid``, ``trk_rpt_words``. Outputs ``trk_rpt_ready``, ``rpt_data[15:0]`` and ``rpt_valid`` (registers on ``clk_rpt``, to the pads), ``ev_rpt_overflow``. Edge 6 of the latency table is its transport station and edge 7 its output register.

spi_regs
--------

SPI side ``clk_spi``, ``rst_spi_n``, ``spi_mosi``, ``spi_miso``; core side ``clk``, ``rst_n`` (``rst_core_n``), ``scan_en``. Outputs the configuration fields, ``blk_rst[3:0]``, ``irq``, and the template and track requests; inputs the status bits, event pulses, ``ts``, ``lag_cycles``, ``track_cycles`` and the ``clear_done`` of ``detector``, ``meas_assoc`` and ``imm_tracker`` (``STATUS.READY`` is their AND after ``rst_n``). The crossing is a held command register with a toggle into the core domain and a held read-data register with a toggle back, which the SPI clock edges of the turnaround byte synchronise.

merano_core and merano_chip
---------------------------

``merano_core`` has the pad-side ports of the chip plus ``scan_in[7:0]`` and ``scan_out[7:0]``. While ``test_mode`` is 1, ``rpt_data[7:0]`` carries ``scan_out[7:0]``; ``scan_out`` is 0 in the RTL and driven by the stitched chains in the layout. ``merano_chip`` connects ``scan_in[i]`` to the ``cnv_data[i]`` input pad.

Pad cells: ``sg13g2_IOPadIn`` for inputs, ``sg13g2_IOPadOut16mA`` for outputs, ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss`` for supplies, named ``u_pad_PORT`` (bus bits ``u_pad_PORT_N``) and ``u_pad_vdd_EDGE`` and so on, with ``EDGE`` one of ``west``, ``east``, ``north``, ``south``.
