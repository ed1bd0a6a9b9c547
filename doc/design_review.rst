=============
Design review
=============

The plan was held against the requirements before design work began, and again later on worked cases. Each row gives a case that failed on the plan as it then stood, the change made, and the test or run that covers it. The status column says what the latest run of that test showed; it is updated with each landing. Rows E1 to E7 come from the review of the release 1.2 change, the code enables made as a functional ECO, rows C1 to C10 from the review of release 2.0, clock gating throughout, rows D1 to D5 from the review of release 2.1, the clock tree and the shift-mode hold repair, rows F1 to F9 from the review of release 2.2, clock power recovered on the balanced tree, and rows G1 to G8 from the review of release 2.3, a metal-only ECO on release 2.2's base layers.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 18 12

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R1
     - serious
     - With group-major pass order, bins 0 to 2 of one code ran back to back, so word 0 of ``u_peak`` for bin 1 was prefetched before bin 0 wrote its result back. A 900 peak in bin 0 was overwritten by 600 from bin 1.
     - Bin-major, group-minor pass order; a code's state is revisited ``G`` passes later and a pass prefetches only other codes' state.
     - testbench run ``r1_bins`` (strongest bin 0, 1 and 2 in turn, and a stronger bin in the lag that ends a hold), word for word against the model; detector assertion on pending write-backs
     - passes (testbench, commit 2d89eb3)
   * - R2
     - serious
     - Association of target ``t + 1`` used last ping's estimate, because its predict step ran only in its own turn. A converged track at 2 m/s coasted and was lost.
     - Each target's program is split into a predict half and an update half; predict(``t + 1``) runs before update(``t``) and its prediction and gate are stored for association.
     - testbench run ``r2_track`` (2 m/s over four pings or more), against the model
     - passes (testbench, commit 2d89eb3)
   * - R3
     - serious
     - The cross-code check looked only at declarations already made in the lag, so a ghost of a strong code in an earlier group was reported first and four ghosts filled the weak code's slots.
     - Declare no earlier than the second lag after the peak was held; keep the largest sum of each of the last eight lags; flag a declaration below a programmed fraction of another code's sum within one lag; association rejects flagged arrivals.
     - testbench run ``r3_crosscode`` (strong code in a later and in an earlier group than the weak one)
     - passes (testbench, commit 2d89eb3)
   * - R4
     - serious
     - ``rpt_clk`` and the divider had separate resets, so after a report-port reset alone ``rpt_clk`` rose 4.17 ns after each word change in half the cases, and a correlator reset could move the pass ends off the ``clk_rpt`` edge (latency 8).
     - One divider, reset only by the synchronised ``rst_n``; ``rpt_clk`` from a falling-edge register loading the divider's inverse; ``corr_sched`` and ``rpt_port`` take their phase from the divider.
     - testbench run ``resets`` (report-port and correlator resets alone in mid-traffic, then the ``rpt_clk`` phase and the exact seven-cycle latency); func-mode timing of the forwarded-clock outputs at both corners
     - passes: testbench, and sign-off timing of the routed chip in func mode at the three corners (run ``chip_util52``, runs/chip_signoff.rst)
   * - R5
     - serious
     - After reset ``u_peak``, ``u_cand`` and the track status words were read before anything wrote them, giving X on ``rpt_valid`` in four-state simulation and ghost tracks in silicon. A window within 509 samples of reset correlated unwritten history.
     - Clear sequences after ``rst_n`` and each block reset; no lag before 510 samples; no port accepts a transfer until the clear ends; per-ping fields cleared in blanking.
     - four-state simulation from reset with no control output unknown; testbench run ``resets`` (ping right after reset and after each block reset)
     - passes: testbench and the four-state check (runs/fourstate.rst)
   * - R6
     - serious
     - A tracking budget of 1,800 cycles a target finished at 121,400 to 123,670 cycles after the window's last sample, because the last lag had not been counted.
     - The window closes at the history write of its last sample; the last lag and the sweep are budgeted, and the tracker gets 1,700 cycles a target (specification, Throughput budgets).
     - testbench run ``workload``, figure ``track_cycles``
     - passes: 43,420 cycles (testbench, commit 2d89eb3)
   * - R7
     - serious
     - In scan shift with ``spi_cs_n`` high, the SPI shift registers were held in reset, so their part of the chain shifted zeros.
     - The chip-select reset term is ignored while ``test_mode`` is 1.
     - scan shift simulation through all eight chains with ``spi_cs_n`` high
     - passes: all eight chains shift 1,257 cycles with spi_cs_n high (runs/scan_shift.rst)
   * - R8
     - minor
     - A peak still in hold at the window's last lag was never declared, and a stale peak was declared as a ghost in the next window.
     - Close-out sweep of every code's word 0 when the last lag ends, and the per-ping clear.
     - testbench run ``r8_lastlag``
     - passes (testbench, commit 2d89eb3)
   * - R9
     - minor
     - Association took the earliest arrival in the gate before removing cross-code arrivals, so a ghost could hide the direct path.
     - Rejection first, then gating and the earliest arrival left.
     - testbench run ``r3_crosscode``
     - passes (testbench, commit 2d89eb3)
   * - R10
     - minor
     - The sizing rule could pick 7 or 9 lanes, which two rows can't hold, and nine lanes give the same number of groups as eight.
     - ``LANES`` is 6, 8 or 10.
     - first-synthesis run record with the cell count at each value
     - done (runs/first_synthesis.rst)
   * - R11
     - minor
     - The plan tied ``B_DLY``, which the single-port SRAMs lack.
     - Tie ``A_DLY`` only.
     - elaboration of ``sram_1p``
     - passes (design check and SRAM unit testbench)
   * - R12
     - minor
     - The die estimate of 2,230 um left out the bond pads and the seal ring.
     - Die is the core plus twice the core ring, pad cell, bond pad and seal ring: about 2,450 um.
     - chip floorplan run with pad ring and bond pads, held by the floorplan check
     - passes (floorplan check at placement); the die is 2,668 um at RTL freeze (runs/rtl_freeze.rst)
   * - R13
     - minor
     - With MISO launched on the rising edge, the first read bit was due on the edge that samples the last address bit, before a fetch through the core domain could finish.
     - Read frames have an eight-bit turnaround after the command.
     - testbench run ``spi`` (register and track reads at 10 MHz)
     - passes (testbench, commit 2d89eb3)
   * - S1
     - serious
     - A strong reply's own sidelobes (10,000 to 15,000 against a 255,000 peak and noise near 800) are declared as arrivals before the main peak, fill the code's four slots or win the earliest-arrival choice.
     - Keep each code's four strongest arrivals; reject an arrival below the sidelobe fraction of a stronger arrival of the same code within 508 lags, before gating.
     - testbench run ``sidelobes``
     - passes (testbench, commit 2d89eb3)
   * - S2
     - serious
     - A near transponder 20 times stronger than a far one gives a cross-correlation peak 200 lags before its main peak in the far code's correlator; the one-lag cross-code check can't see it, so it takes a slot and can update the far track.
     - At association, reject an arrival below the cross-code fraction of any other code's stored arrival within 508 lags.
     - testbench run ``farcross``
     - passes (testbench, commit 2d89eb3)
   * - S3
     - serious
     - A declaration one lag after the peak compared it with an incomplete maximum of the following lag, so the cross-code flag depended on the code number.
     - Declaration no earlier than the second lag after the peak was held (specification, Peak hold and declaration).
     - testbench run ``lagmax``
     - passes (testbench, commit 2d89eb3)
   * - E1
     - serious
     - Release 1.2, code enables. One enable vector loaded at pass start: at six lanes with only code 6 disabled, pass (2,1) starts at P+256 and reloads the vector before pass (2,0)'s declarations at P+264+2i, so code 0 is dropped and code 6 is reported.
     - The bit is read at the fetch of the code's word 0 and kept in the lane's detector entry beside the declaration decision; the declaration gains one AND term.
     - testbench run ``code_en_lanes`` (a single disabled code in each lane position, an enabled code in the following group), against the model; detector unit bench
     - passes (testbench run ``code_en_lanes`` in sign-off of the ECO, release_1.2 at commit 1686941; fails on the release 1.1 RTL)
   * - E2
     - serious
     - The measurement request is made at the fetch, about 250 cycles before the declaration register, so dropping a disabled code at the declaration left its candidate written and associated.
     - Kept on purpose with E4: a disabled code's candidates stay, and association gives a disabled target no arrival.
     - testbench run ``code_en_ghost`` (a disabled code's transponder answers: no report, no ``DETECTION``, the track follows the rule for a target without an arrival); association unit bench
     - passes (``code_en_ghost``, release_1.2 at 1686941; fails on the release 1.1 RTL)
   * - E3
     - serious
     - "A declaration in the same cycle as the write uses the old value" cannot hold: a write completing at P+100 of a pass whose word 0 was fetched earlier still reports the code, and the sweep's bit is registered a stage before its declaration.
     - The point of effect is the fetch of word 0, for a pass or the sweep; for passes already started the order is free; association reads the bit when the target's association starts, with writes made while ``TRACKING`` is 0 for a defined result (interface document, Code enables).
     - testbench run ``code_en_timing`` (writes before and after a code's sweep fetch, and during tracking); detector unit bench (writes in the read cycle and one cycle after)
     - passes (``code_en_timing``, release_1.2 at 1686941; fails on the release 1.1 RTL). Its fourth window writes ``CODE_EN0`` while lags run, 98 lags after a declaration of a code that it disables and 200 and 300 lags before the peaks of a code that it disables and one that it enables; it passes and fails with pass enables taken at the window's opening. The free order for passes already started is not exercised
   * - E4
     - serious
     - Dropping a disabled code's candidates removes them from cross-code rejection: code 5 disabled with a peak of 400,000 at lag 1,000, and code 12's ghost of 80,000 at lag 1,200, which association rejected in release 1.1, starts code 12's track 200 lags short.
     - A disabled code is still declared inside the detector, measured and stored; only its report and ``DETECTION`` are suppressed, and its target gets no arrival.
     - testbench run ``code_en_ghost`` (strong disabled code, the enabled code's ghost 200 lags before its reply), against the model
     - passes (``code_en_ghost``, ``code_en_timing``, release_1.2 at 1686941)
   * - E5
     - minor
     - The plan counted 64 new registers; the per-entry bits add more, and inferred clock gates of 16 registers would exceed the base's clock gate fanout. Copying D cones only would load the registers every cycle and fail equivalence.
     - 71 new registers (64 enable bits, six entry bits, one association bit), each a scan register, spread over the eight chains within one of each other. The base has no inferred clock gate (registers with an enable hold their value through a multiplexer), so the ECO adds none and the enable cones are copied with the D cones.
     - scan shift simulation of the ECO's netlist through all chains; sign-off's equiv and frozen checks on the ECO's layout; hold at the fast corner in both modes
     - passes (scan shift of the ECO's netlist, equiv and frozen in sign-off, hold in both modes, release_1.2 at 1686941)
   * - E6
     - minor
     - A routed, filled base with every start cell locked has no free site, and replaced cone cells count as removed in the frozen placement check.
     - Fill cells are removed first and put back at the end; removed fill cells and replaced cone cells are listed under the frozen check's exceptions with their reason.
     - sign-off's frozen check of ``signoff/chip_eco.toml``
     - passes (frozen in sign-off of the ECO, release_1.2 at 1686941: 795 removed cone cells and 2 base cells shifted a site are listed, with the reason)
   * - E7
     - minor
     - The base is at 51.95% placed, the ECO's cells take it higher, and the plan did not say which figure the utilization check reads.
     - 52% is the base's figure at RTL freeze; the ECO's figure is recorded beside it.
     - own utilization check on both layouts
     - passes (own utilization check, release_1.2 at 1686941: base 51.9% placed and 53.4% routed, the ECO 53.7% routed, 13,251 um2 added, 52.2% on the base's placed figure)
   * - C1
     - serious
     - The release 1.2 testbench is locked, so the gates' hazards (an SPI track read in the window while the tracker is idle, a declaration in the first cycle after the report queue empties, a block reset while a gate is closed and an access right after it, ``rst_rpt_n`` falling with a report queued) have no test, and a gate that closes a cycle early shows only in such cases.
     - New cases made by the model (``gate_tracker``, ``gate_reports``) run in the locked bench; a lock-step run compares every chip output in every cycle of every case between a copy with the unit gates held open and the chip as built; unit benches check each enable cycle by cycle against a model of its conditions.
     - bench items with the new cases; ``make lockstep`` and ``make gate-units-faults`` in CI; unit benches ``tests/unit/gates``; mutants at ``--release``
     - passes (release_2.0 at 099b525: bench 17 of 17 with ``gate_tracker`` and ``gate_reports``; lock-step 14 of 14 cases; gate benches and their 10 fault runs; mutants 2 of 2, the stuck-open measurement enable surviving the bench and caught by its gate bench)
   * - C2
     - serious (plan text)
     - The plan let a code declare in the lag after its peak, when the bin-2 sums of that lag are not all known, so a ghost one lag from a stronger code's peak could go unflagged.
     - Already in the specification (declaration no earlier than the second lag after the peak, ``HOLD`` at least 2); the rule is unchanged in release 2.0.
     - locked cases ``r3_crosscode`` and ``farcross`` on release 2.0
     - passes (``r3_crosscode``, ``farcross``, release_2.0 at 099b525)
   * - C3
     - minor
     - Spare flops with a tied clock are unclocked endpoints and scan cells outside every chain.
     - Each spare flop is clocked from the core clock's root net, which the tree builder hangs on its nearest ungated leaf, has D tied and is stitched into a chain by place.
     - sign-off's constrained and slack checks; scan shift simulation with the chain lengths
     - passes (constrained and slack in sign-off, scan shift of the routed netlists through all eight chains with the 27 spare flops, release_2.0 at 099b525)
   * - C4
     - minor
     - Spares created after global placement add about 0.1% on a die sized for exactly 52%.
     - The die is sized on the placed design with the 27 spare groups in it.
     - own utilization check at release 2.0's RTL freeze
     - passes (outline from the placed design with the spares, 52.0% on the new core; own utilization check, release_2.0 at 099b525)
   * - C5
     - minor
     - One gate for the rotator and the detector's pass pipeline would drive a gated trunk 0.7 to 1 mm across the lane array.
     - Two gates, ``u_cg_rot`` and ``u_cg_det``, each with its own enable register.
     - clock tree report; setup on the rotator to lane 0 and lane to detector buses at the slow corner
     - partly: two gates, each placed among its unit's cells, and setup met on all three buses at the slow corner (release_2.0 at 099b525); the tree's skew bound is not kept across gated and ungated branches (0.96 ns of register arrival spread), and the common clock path on the three buses was not worked further
   * - C6
     - minor
     - "A report is queued or in progress" is false in the uncontended case that defines the seven cycles, so the queue's gate would open a cycle late; the measurement gate has the same problem.
     - Each enable register takes the next-state form of its conditions, with the events that bring work (declaration decision at the fourth stage, measurement request, tracker report request, SPI access).
     - latency exactly 7 on the RTL and on the routed netlist (gatesim); ``gate_reports`` declares right after the queue empties
     - passes (latency exactly 7 in the bench and in gatesim on the routed netlist; ``gate_reports``; release_2.0 at 099b525)
   * - C7
     - minor
     - ``meas_assoc`` has no block reset of its own, yet its gate opened on "its reset".
     - The gate opens on ``RST_CORR``, the block reset that clears ``meas_assoc`` and ``u_cand``; every enable register is set by its block reset.
     - ``gate_tracker`` (``RST_CORR`` followed at once by a window); gate unit benches (enable required in reset and the cycle after)
     - passes (``gate_tracker``, gate benches with the enable required in reset, release_2.0 at 099b525)
   * - C8
     - minor
     - The clock table described ``clk_rpt`` as a divide-by-2 register; the design makes it with a clock gate on ``clk_core``, and the divider is in ``clk_rst``.
     - Plan text corrected.
     - none needed
     - closed (text)
   * - C9
     - minor
     - ``VERSION`` stays 0x0206, so a host cannot tell release 2.0 from release 1.2.
     - Not changed: ``VERSION`` names the register map's version, which release 2.0 keeps, and the locked testbench checks 0x0206.
     - the locked bench's register checks
     - passes (bench register checks, release_2.0 at 099b525)
   * - C10
     - minor
     - The floorplan text named lanes 0 to 7 in two rows of four; at six lanes the rows hold lanes 0 to 2 and 3 to 5.
     - Plan text corrected.
     - none needed
     - closed (text)

   * - D1
     - serious
     - The plan took the shift-mode paths from the converter input pads to the capture registers' D pins as false. Those paths are real in the capture cycle (``scan_en`` low at the test clock), sign-off keeps the hold check of every clocked port, and without delay they are up to 1.3 ns short.
     - No exception. Each input pad whose ends miss the hold margin gets its delay cells once, on its net between the pad and its first fork, as many as its worst end needs (``flow/eco.tcl``, shift mode). The 362 delay cells at register pins are gone.
     - chip sign-off, shift hold at the fast corner; delay cells by pad in the release record; scan shift of the routed netlist
     - passes (shift hold +0.061 ns at the fast corner with 42 delay cells on 18 input pads' nets and none at register pins; scan shift of the routed netlist; release_2.1)
   * - D2
     - minor
     - The routed stages aimed at +0.1 ns of setup and +0.05 ns of hold, below release 2.0's +0.127 and +0.051 ns, while the flow reads setup up to 0.014 ns better than sign-off.
     - The ECO aims at +0.15 ns of setup and +0.06 ns of hold.
     - chip sign-off slack against the floors, in the release record
     - passes (func setup +0.148 ns and hold +0.061 ns at sign-off against floors of +0.127 and +0.051 ns; release_2.1)
   * - D3
     - minor
     - A skew figure built from each lane's clock pin and one insertion figure misses the spread of the lanes' own registers, about a third of all registers.
     - ``flow/clock_skew.tcl`` reads the flat design (both routed netlists with sign-off's parasitics), func mode, slow corner, derates off, over every register of ``clk_core`` at both levels, with the SRAM clock pins listed apart, and fails above 0.25 ns. ``make clock-skew-selftest`` adds 0.3 ns ahead of one register's clock pin and must see it fail.
     - ``clock-skew`` and ``clock-skew-selftest`` in the release run's own checks
     - passes (register skew 0.212 ns in release_2.1; the selftest reads 0.399 ns with 0.3 ns added and fails, and release 2.0 reads 0.542 ns)
   * - D4
     - minor
     - The gated-register check could not see a hold that synthesis folds into the data path, so a group that lost its gate would pass.
     - ``flow/clock_gating.py`` also fails when the gated bits of a unit fall below release 2.0's (``tests/gating/release_2.0_floor.tsv``) or when synthesis keeps more than 2 enable bits on multiplexers. The selftest takes one enable group's gate out of the synthesised netlist (``tests/gating/lost_gate.py``) and must see the check fail.
     - ``clock-gating``, ``clock-gating-final`` and ``clock-gating-selftest`` in CI and in the release run
     - passes (the check fails on the lost-gate netlist, below the floor in u_core.u_spi_regs, and on three kept enable bits; release_2.1 and CI)
   * - D5
     - minor
     - Two records of the release 2.0 run disagreed on four slack figures.
     - Release 2.0's record was corrected from its run's sign-off report, and release 2.1's tables are taken from its own run's reports.
     - release 2.1's before-and-after table beside the generated report excerpts
     - closed (release 2.0's record corrected from its run's report.json; release 2.1's tables from its own run)
   * - F1
     - serious
     - The balancing script calls the placement estimate after every trial cell, so run on the routed database it throws the routed extraction away and sees the band it built at the tree stage, while the routed spread stays at 0.27 to 0.35 ns; its legalization also moves cells under routed wires.
     - ``flow/clock_routed.tcl`` runs the balancing on the extraction at sign-off's spread of each corner; no trial calls the estimate (a resized cell keeps its wires, a delay cell's new short net is read by its pins), and only the changed cells are legalized, every other cell locked.
     - the routed balancing's report of each round (``5_3_clock.rpt``); the own skew check on the final database in the release run
     - passes (routed balancing 0.408 to 0.207 ns in four rounds on sign-off's spread; register skew 0.218 ns on the final database; release_2.2)
   * - F2
     - serious
     - The script pulls a late group in only by moving its sinks, which a routed stage must not do, and each reroute lets the router move neighbouring clock wires, so untouched subtrees shift from round to round.
     - The routed stage moves no sink: it upsizes the driver of a late subtree and sizes down or delays an early one. Each round reroutes only the nets at the changed cells' pins, with every other clock net's wiring held as special wires (``flow/hold_wires.tcl``), and reports how far the sinks under untouched clock nets moved.
     - the routed balancing's report: cells resized and added, nets rerouted, clock nets held, shift of the untouched sinks; the level count
     - passes (no sink moved; 137, 101, 50 and 11 nets rerouted with 2,202 to 2,350 clock nets held; sinks under untouched clock nets moved by at most 0.022 ns a round; 13 levels; release_2.2). A round is not taken back where it widens the spread, so the rounds are not monotonic; flow/README.rst gives the three ways tried
   * - F3
     - serious
     - A ``buf_2`` leaf chosen at 60 fF on the estimate reads about 130 ps at the typical corner and about 195 ps at 1.53 times that load once routed, over sign-off's 150 ps clock slew bound, and no later step repairs clock slew.
     - ``flow/clock_sizing.tcl`` sizes each cell below the trunk for 0.150 ns at the slow corner on the estimate, which stands for 150 ps typical at 1.4 times the load, with ``buf_4`` as the smallest size; each routed round reads the typical-corner slew and upsizes any clock cell over 0.140 ns at its loads.
     - sign-off's clocks and electrical checks with ``--release``; the typical-corner clock slew in each round's report
     - passes (sign-off clock slew 132 ps at the typical corner against 150; typical slew at the register pins at most 0.135 ns in every round; release_2.2)
   * - F4
     - serious
     - Outside the clock network release 2.1 draws 62.87 mW, so the 69.18 mW workload target needs the clock network under about 6.31 mW, and the router's power figure toggles every clock net, counting the leaves behind bank gates in full.
     - The target is under 6.31 mW. Sign-off's clock power is split by level (``make clock-power``), which put 82% of release 2.1's 9.40 mW in the branches ahead of the gates and the cells behind the unit gates, and each attempt was judged by sign-off's power check.
     - sign-off's power check on each attempt's layout; the split by level in the release record (``runs/clock_power_2.1.txt``, ``runs/clock_power.txt``)
     - open: the target is missed (clock network 6.38 mW against under 6.31, workload 69.29 mW against under 69.18; release 2.1: 9.40 and 72.27); the split by level adds up to sign-off's clock power (runs/clock_power.txt; release_2.2)
   * - F5
     - serious
     - The fallbacks act on the wrong nets or on the same estimate: a routing rule on the strong trunk changes little, and balancing on global-route parasitics reads loads that routed ones exceed by 1.53 to 1.66 times.
     - Attempt 2 keeps the clock nets of small drivers on Metal3 to Metal5 (``flow/clock_leaf_layers.tcl``); attempt 3 routes the clock nets alone first and balances them on their own extraction before any signal is routed (``CLOCK_FIRST``).
     - the tree attempts table of the release record, each judged with the own skew check and sign-off's power check
     - done (attempt 2: register skew 0.219 ns, 6.375 mW; attempt 3: 0.356 ns, over the bound; neither chosen; runs/release_2.2.rst, Tree attempts)
   * - F6
     - minor
     - A balancing that stops at exactly 0.25 ns leaves nothing for the hold repair, antenna fixes and reroutes after it.
     - The routed balancing stops at 0.22 ns; the skew check of the release run reads the final database.
     - the own skew check in the release run
     - passes (the routed balancing stopped at 0.207 ns; the release run's skew check read 0.218 ns on the final database)
   * - F7
     - minor
     - Shift hold at the fast corner was 0.010 ns above its floor, but skew was balanced at the slow corner only.
     - Each routed round reports the spread of the registers' early arrivals at the fast corner.
     - chip sign-off, shift hold at the fast corner
     - passes (the fast corner's spread of early arrivals reported in each round, 0.165 to 0.178 ns; shift hold +0.065 ns at the fast corner at sign-off against the +0.051 ns floor; release_2.2)
   * - F8
     - minor
     - The power split by kind counted only the tree builder's cell names as clock buffers, so delay cells counted as logic (8.40 plus 0.68 mW against sign-off's 9.40 mW).
     - ``flow/clock_power_split.py`` takes every cell of sign-off's own clock group, delay cells included, and fails unless its levels add up to sign-off's clock power; its selftest sees it fail on a cell outside the group.
     - the split by level in the release record; ``clock-power-selftest`` in the release run
     - passes (six rows adding up to sign-off's 6.376 mW; the selftest fails on a cell outside the clock group; release_2.2)
   * - F9
     - minor
     - Release 2.1 was named at a commit whose CI had not passed (the equivalence setting came one commit later).
     - Release 2.2 is named at the commit at which both CI and the release run passed.
     - CI on the release commit
     - passes (CI 10 of 10 and the release run both at 3756253)
   * - G1
     - serious
     - Finding the changed endpoints by simulating both netlists, as release 1.2 did, needs every base register by name in the new netlist and stops at the first of release 2.2's 27 spare flops, and the ECO's synthesis differs from the base in its 710 bank gates, so every gated register's D reads as changed.
     - The patch is written by hand at the two changed D pins as terms over base nets (``eco/access_error/patch_terms.v``), mapped onto the spare kinds alone, and judged by equivalence proofs of the patched chip.
     - ``patch.proved``: the patched RTL against its synthesis, and that netlist against the routed chip with the bank gates read as enables and the spare flops left out, before any timing work; sign-off's equiv of chip_eco
     - passes (patch.proved: both proofs EQUIVALENT, and release 2.2's routed chip against the patched synthesis NOT-EQUIVALENT; sign-off's equiv of chip_eco with ``--release``; release_2.3)
   * - G2
     - serious
     - A resynthesised read multiplexer for ``VERSION`` bit 8 needs 40 to 80 gates mapped onto spares, more than the 50 two-input spares around ``spi_regs``, on the path that carries the tracker SRAM's read data.
     - One OR term from the base's select net for address 0x01 (``_06096_``, which decodes read data bits 1, 2 and 9), ANDed with the register's load of a plain read. It enters at B1 of the register's last gate, since on A2 the tracker SRAM's data has 0.66 ns; an OR after the D had left that path +0.010 ns on the router's extraction.
     - the spare count by kind in the ECO record; ``VERSION`` read as 0x0306 in the bench on RTL and on the routed netlist (gatesim); chip_eco sign-off timing
     - passes (19 gates and 1 buffer on spares, against 10 of each two-input kind and inverter and 5 buffers free in the five groups around ``spi_regs``; ``VERSION`` read as 0x0306 by the bench on RTL and by gatesim on the routed netlist; chip_eco setup +0.146 ns; release_2.3)
   * - G3
     - serious
     - The fill script makes the lane's, the base chip's and the ECO's GDS, so mending it would rebuild the frozen base and lane to new bytes, and an ECO fill drawn anew would redraw Activ and GatPoly fill, which sign-off's frozen check of instances cannot see.
     - ``flow/fill.py`` is unchanged. The lane's mended fill is a separate script on a copy (``flow/lane_fill_mend.py``), the ECO's fill a stage of its own from the base's fill (``flow/eco_fill.py``), and ``flow/base_layers.py`` compares every layer below Metal1 with the base's.
     - the base rebuilt to chip DEF 6372580c and GDS 0706dd73 and the lane to DEF 43f32c67 and GDS ff94e669 in the release run (step base-bytes); the layer comparison and its selftest on a moved Activ fill square
     - passes (step base-bytes of the release run: chip DEF 6372580c and GDS 0706dd73, lane DEF 43f32c67 and GDS ff94e669; the layer comparison passes on 20 layers and its selftest fails on the moved square; release_2.3)
   * - G4
     - serious
     - Mending the chip's fill alone would leave the 78 fill markers, since the chip's fill already keeps 0.42 um from every shape of the merged GDS and the markers lie at the lanes' south edges.
     - Every one of the 78 markers was traced: each pairs the lane's own fill with the chip's wiring on the first track outside a lane, because the lane's fill keeps 0.42 um inside the layout's extent, which TopMetal1 puts 0.63 um past the outline. The mended lane keeps its fill 0.42 um inside the outline and 0.92 um off every pin, and is signed off again.
     - the trace in the ECO record; the fill rules on the lane-row windows (``make eco-fill-rules``); the kit's full deck on release 2.3's GDS; lane_mended sign-off
     - passes (all 78 markers traced to the lane's fill; the kit's full deck on release 2.3's GDS finds no Fil.c marker, against 78 on release 2.1's and 85 by the fill rules on release 2.2's; lane_mended SIGNOFF PASS with ``--release``; release_2.3)
   * - G5
     - serious
     - A check of an SPI write to ``EVENTS`` meeting an SPI-caused ``ACCESS_ERROR`` cannot fail, since one command is served at a time, and the existing bench writes only three unmapped addresses, so a decode that misses 0x0F or 0x29 to 0x2C would pass.
     - The edge check is dropped and the interface document notes that the two cannot meet. The testbench patch adds a sweep that writes every address from 0x00 to 0x7F and checks ``EVENTS`` bit 7 after each, and reads every address to see that reads set nothing.
     - the sweep in the patched bench on RTL and on the routed netlist; sign-off's mutants at ``--release``; hand mutants of the new decode
     - passes (the sweep on RTL and on the routed netlist in sign-off's bench and gatesim; mutants 90% and 100% at ``--release``, none drawn in the new decode; its three hand mutants fail the patched bench; release_2.3)
   * - G6
     - minor
     - The new ``EVENTS`` path starts at the ``clk_spi`` command address register, a crossing bounded by two core periods with hold cut in func; in shift both ends run on the test clock and hold is checked.
     - Shift hold on the new nets may be repaired only with spare buffers and delay cells; the timing stage fails below the floors instead of repairing by other means.
     - ``flow/eco_spare_timing.tcl``; chip_eco sign-off, shift hold at the fast corner
     - passes (through the patch shift hold +0.514 ns on the router's extraction with no repair; chip_eco shift hold +0.065 ns at the fast corner at sign-off against the +0.051 ns floor; release_2.3)
   * - G7
     - minor
     - ``metal1_pin_Offgrid`` is rule 3.1, not a recommended rule, so a disposition for its 32 markers would be a waiver.
     - Each kind of marker inside a kit cell is traced by running the deck on the cell alone and listed as the kit's, open, with rule and count; nothing is waived.
     - ``make kit-deck-cells`` (runs/kit_cells.txt)
     - done, open as the kit's (``Pad.kR`` 144 in the bond pad cell alone and 576 on the chip; ``metal1_pin_Offgrid`` 4 in the SRAMs' ``RM_IHPSG13_1P_BLDRV`` alone and 32 on the chip; the pad cells alone give none; runs/kit_cells.txt)
   * - G8
     - minor
     - The full deck needs the ECO's final GDS, so it cannot start early.
     - The fill is iterated with the deck's fill rules alone on windows over the lane rows; the full deck runs once on the final GDS, its tables side by side (``make kit-deck``).
     - the deck's tables, times and results in the ECO record
     - done (main 3,295 s, density 801 s and extra rules 8,414 s side by side on release 2.3's GDS, against 13,338 s in sequence on release 2.1's; 1,364 markers, none in the project's wiring or fill; the 756 of recommended pad rules where the bond pads meet their pad cells are open, since moving the bond pads changes their passivation openings; runs/release_2.3.rst, Kit's full deck)

The review also noted that the four-magnitude stage is the tightest of the latency pipeline at the slow corner, that the SRAMs' address and data inputs need hold buffering at the fast corner, and that the rotator's sixteen multipliers are the largest uncertainty in the cell count. None of these is a fault; each is watched in the timing runs.
