===============
Chip placement
===============

The chip was placed at ``LANES`` = 6 on the floorplan of ``flow/README.rst``, with scan flops, one tie cell per tied pin, 5% derates and 250 ps of setup uncertainty, timed at the slow corner with ideal clocks. The last run meets the target of -0.42 ns:

.. code-block:: text

   Design area 2248874 um^2 58% utilization.
   worst slack max -0.128
   worst slack min -2.705
   tns max -0.545
   stage checks passed
   scan chains: 8, lengths 1257 1257 1257 1257 1257 1257 1257 1257
   floorplan and scan checks passed

Each run below changed one thing; ``runs.csv`` has all of them.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Cause and change
   * - ``chip_heads_at_pads``
     - -68.094
     - -676.7
     - Chains began at the ``cnv_data`` pads on core registers, so every chain's first scan input was a path from a converter pad (75 ns input delay) into ``clk_core``; IHP's scan flops time ``SCD`` whatever ``SCE`` holds. Chains now begin on converter-domain registers next to their pads.
   * - ``chip_converter_heads``
     - -1.883
     - -46.5
     - With ideal clocks the forwarded clock reached ``rpt_clk`` at once, while the report data paid the 4.5 ns of their 16 mA pads into 10 pF. Until the tree is built, placement gives ``clk_rpt_out`` its own register-to-pad delay as source latency.
   * - ``chip_forwarded_latency``
     - -0.443
     - -15.2
     - The worst paths crossed from the SPI and converter domains through the held command and sample registers, bounded by one core period. These registers are read two core edges after their toggle passes the synchroniser, so the bound is now two core periods.
   * - ``chip_legalized``
     - -0.914
     - -24.5
     - Legal placement was added, because global placement had left cells over the lanes. The buffers that timing-driven placement sized no longer fitted their loads (``capture[49]`` of ``doppler_rot``, 1.66 ns of slew). Design repair now runs before the legal placement, and setup repair after it.
   * - ``chip_setup_repair``
     - -0.917
     - -22.7
     - A scan link from ``rpt_port.rpt_data[1]`` (``clk_rpt``) to ``cnv_port.held_word[58]`` (``clk_cnv``) was timed in func mode. Chains are now ordered by clock domain (converter, core and report, SPI), and the crossing bounds name ``clk_rpt`` beside ``clk_core``.
   * - ``chip_ranked_chains``
     - -0.420
     - -8.3
     - The SRAM read path binds (below).
   * - ``chip_trk_centre``
     - -0.359
     - -15.0
     - ``u_trk0`` and ``u_trk1`` side by side at the north edge's centre: better WNS, twice the TNS, and against the corners of the floorplan table. Not kept.
   * - ``chip_kit_sram_liberty``
     - -0.128
     - -0.5
     - The platform's SRAM Liberty limits every output to 6.4e-14 pF, so design repair found 416 load violations at the SRAM outputs that it could not mend, and buffered them. The kit's Liberty, which sign-off reads, gives 0.064 pF.

The remaining misses are SRAM reads. ``u_trk0`` and ``u_trk1`` take 6.75 ns from ``A_CLK`` to ``A_DOUT`` at the slow corner, so a read has about 1.3 ns for the wire and the logic behind it:

.. code-block:: text

   Startpoint: u_core.u_trk0.g_macro.u_macro (A_CLK)
   Endpoint: u_core.u_imm_tracker.u_engine.memory_word[54]$_DFFE_PP_
     6.753    6.753 ^ u_core.u_trk0.g_macro.u_macro/A_DOUT[54]
     0.731    7.483 ^ rebuffer8315/X (sg13g2_buf_1)
     ...      8.160 ^ u_core.u_imm_tracker.u_engine.memory_word[54]$_DFFE_PP_/D
                     -0.420   slack (VIOLATED)

``memory_word`` in ``imm_tracker`` and ``trk_data_q``/``answer_data_q`` in ``spi_regs`` read both SRAMs' outputs through one level of selection, and ``u_trk0`` and ``u_trk1`` stand 1,180 um apart, so one of them is always far from the register. Registering each SRAM's read data next to it would give these paths a whole cycle. The ``doppler_rot`` rotation (``capture`` to ``sum_q``, about 30 logic levels) met once its buffers were repaired, with little to spare.

Hold is not repaired at this stage. The worst hold misses are the report port's pads (the forwarded clock's late latency against the data's early one, -2.7 ns, to be balanced with the tree and by placing ``rpt_clk_q`` near its pad) and the SRAMs' data inputs (``A_DIN`` asks 0.86 ns of hold). In shift mode setup has +0.52 ns and hold -0.62 ns, again at ``u_tmpl``'s ``A_DIN``.

Early sign-off (``signoff run signoff/chip.toml --early build/chip/3_place.def``) passes lock, constrained, sdc and exceptions in about 40 s. With ``clk_rpt`` defined from the clock gate's own ``CLK`` pin, the sign-off timer did not finish in 40 minutes; it is now defined from the ``clk`` port. Routing, the clock tree, hold repair, IR drop and DRC were not run.
