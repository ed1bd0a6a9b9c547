=======================================
ECO timing: the pads' outside nets
=======================================

The func ECO of release 1.1 reported nine hold misses at ``rpt_data`` at the slow corner (worst -0.176 ns at ``rpt_data[10]``) that sign-off does not see (+1.320 ns there). Release 1.1's notes put this down to the forwarded clock's latency mixing the corners when both are loaded. That was wrong: a session with the slow corner alone read the same -0.176 ns.

The cause is the router's extraction of the nets between the bond pads and the pad cells. It counts the metal of each bond pad (0.70 pF) and of the pad cell's pad pin (0.68 pF) into the net, 1.835 pF for every port, where sign-off reads the pins and the board's load alone (0.195 pF on ``clk``). On ``clk`` this adds 1.8 ns to the clock's arrival at every register; on ``rpt_clk``, whose pad starts the forwarded clock ``clk_rpt_out``, it adds more than on the data pads, so the forwarded clock arrives 4.1 ns later against 2.5 ns for the data, and the output hold check fails.

``flow/spef_without_ports.py`` copies the extraction without the nets that reach a port, so that the timer takes the pins and the constraints' ``set_load``. ``flow/eco.tcl`` reads it so with ``PORT_NETS=pins``, which the release 1.2 ECO stages set. Release 1.1's own stages keep the old reading, so that make rebuilds its chip unchanged (final DEF md5 fe9855ad).

Figures on the routed chip of release 1.1, func mode, both corners loaded, with the irq flow budget (read by a script in the router, and sign-off ``--only slack`` on the same layout):

.. list-table::
   :header-rows: 1

   * - Reading
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Setup / hold ends
     - ``rpt_data[10]`` hold, slow (ns)
   * - router, port nets extracted (release 1.1 ECO)
     - -1.977 (``irq``)
     - -0.176
     - 1 / 9
     - -0.176
   * - router, slow corner alone
     - 
     - 
     - 
     - -0.176
   * - router, port nets left out
     - +0.105
     - +0.062
     - 0 / 0
     - +1.259
   * - sign-off
     - +0.216
     - +0.059
     - 0 / 0
     - +1.320

With the port nets left out the ECO reads what sign-off reads, so its hold repair inserts nothing for a false miss. The ``irq`` budget (``constraints/chip_flow_budgets.sdc``) has the same cause and is kept, since release 1.1's stages still read the extracted port nets.
