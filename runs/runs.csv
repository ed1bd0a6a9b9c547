run,level,lanes,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
lane_260,lane,,place,1.567,0.000,0.027,,,48874,die 264.48 x 264.60; 70% of the core after placement
lane_284,lane,,place,2.335,0.000,0.030,0.0995,,47496,die 283.68 x 283.50; kept
chip_heads_at_pads,chip,6,place (checks failed),-68.094,-676.724,-0.692,,,2462963,chains fed from the cnv_data pads; lane tpl_in[9] and rpt_clk unconstrained
chip_converter_heads,chip,6,place (checks failed),-1.883,-46.453,-0.548,,,2292997,chains start on converter registers; forwarded clock ideal at its pad
chip_forwarded_latency,chip,6,place,-0.443,-15.154,-2.577,,,2295501,forwarded clock latency from its own register and pad
chip_crossing_bounds,chip,6,place (floorplan check failed),-0.384,-10.679,-3.159,,,2296967,crossings into the core bounded by two core periods; cells left on lanes
chip_legalized,chip,6,place,-0.914,-24.498,-4.002,,,2287247,legal placement added; buffers of the global placement too weak
chip_repaired,chip,6,place,-0.767,-13.604,-3.069,,,2262617,design repair before legal placement
chip_setup_repair,chip,6,place,-0.917,-22.719,-3.019,,,2261376,setup repair; a scan link from clk_rpt to clk_cnv timed in func
chip_ranked_chains,chip,6,place,-0.420,-8.255,-2.848,,,2254268,chains ordered by clock domain; SRAM read into imm_tracker limits
chip_trk_centre,chip,6,place (floorplan check failed),-0.359,-15.042,-2.518,,,2251678,u_trk0 and u_trk1 side by side at the centre; not kept
chip_kit_sram_liberty,chip,6,place,-0.128,-0.545,-2.705,0.0993,,2248874,kit Liberty of SRAMs and pads; kept
lane_route,lane,,final (sign-off),2.428,0.000,0.048,0,0,51832,port buffers; tree of eight-sink clusters; Metal2 to Metal4; every layout and timing check of sign-off passed
lane_two_corners,lane,,final (sign-off),2.536,0.000,0.051,0,0,52293,repairs at the slow and fast corners in every stage; kept
chip_tree,chip,6,cts,-0.167,-3.407,0.100,,,2276814,the tree balanced SRAM clock pins against the median register; u_trk0 read into imm_tracker lost 0.39 ns
chip_sram_lead,chip,6,cts,0.300,0.000,0.100,,,2273654,SRAM clock pins 0.3 ns ahead of their earliest reader; rpt_clk_q balanced with the report registers
chip_first_route,chip,6,final,-1.062,-1.062,0.077,2867,0,2283058,first detailed route; irq misses its max delay once the flow's extraction counts the bond pads
chip_lane_abstract,chip,6,route,,,,,2,,two Metal3 spacing markers at lane pins: the abstract's obstruction covered the pin
chip_reset_rtl,chip,6,final (scratch sign-off),-0.740,-0.740,-1.075,626,0,2283370,RTL with every register reset; shift hold cells on the reset net broke rpt_clk_q recovery; routing passed with ports on Metal5
chip_reset_nets_kept,chip,6,final (scratch sign-off),-0.130,-0.130,-1.250,626,0,2283370,shift ECO leaves the reset cones alone; one func path and shift-mode hold and removal left
chip_ci_current_rtl,chip,6,place,0.192,0.000,-2.669,,,2252176,"current RTL (reset fixes, constant converter slices) placed by make ci in a fresh clone"
chip_freeze_place,chip,6,place,0.028,0.000,-2.709,,,2250030,frozen RTL on the first outline; 53.1% of the core by the plan's utilization
chip_first_whole,chip,6,final (sign-off),0.175,0.000,0.044,,50,2281831,first whole sign-off run; equiv and rtl stopped on the configuration; shift inputs held 5 ns against the scan budget
chip_util52,chip,6,final (sign-off),0.089,0.000,0.048,345,56,2282968,core 1987.20 x 1988.28 um for 52%; every timing and equivalence check passed; density and four Metal4 notches at lane pins
lane_gated_reset,lane,,final (sign-off),2.536,0.000,0.051,0,0,52293,SIGNOFF PASS with the lane's own testbench for a reset while its clock is gated
chip_lane_blocked,chip,6,final,-1.620,,,2003,0,,lane abstract blocks Metal1 to Metal4; flow's only miss irq (bond pads in its extraction); shift ECO mended 194 hold endpoints
chip_own_fill,chip,6,final (sign-off),-0.092,-0.092,0.048,,64,2282990,own fill passed every density rule; antenna at two lane inputs; setup at a lane output; spacing of fill at the lanes' abstracts
chip_lane_diodes,chip,6,final (sign-off slack),-0.284,-0.284,,4587,0,,678 diodes beside lane inputs: antenna passed; 0.4 ns setup margin at global route alone did not hold
chip_eco_margin,chip,6,final (sign-off slack),,0.000,,,0,,ECO setup margin 0.4 ns: slack passed; one driver at 356 fF against 300
chip_design_again,chip,6,final (sign-off slack),0.174,0.000,0.044,,0,,design repair again after timing repair at global route: antenna slack and electrical passed
lane_fill,lane,,final (sign-off),2.536,0.000,0.051,0,0,52293,lane GDS with its own Metal1 to Metal4 fill: SIGNOFF PASS
chip_abstract_fill,chip,6,final (sign-off),0.419,0.000,0.037,,87,2289722,fill off the lanes' abstracts and lane fill: density passed; spacing to the lanes' rails past their outline
chip_overhang,chip,6,final (sign-off slack),-0.033,-0.033,,,,,abstract keeps the lanes' shapes past the outline; irq missed by 0.033 ns; run stopped before its layout checks
lane_bench_1,lane,,function (partial sign-off),,,,,,,lane_tb as the main bench: mutants 29 of 30 and 3 of 3; gatesim failed: clock_gate hit the watchdog from one random start
lane_bench_3,lane,,function (partial sign-off),,,,,,,"design, bench, coverage, mutants and gatesim passed: mutants 29 of 30 and 3 of 3, lines and branches 100%; first is never reset survives"
chip_spread_record,chip,6,final (partial sign-off with --record),0.234,0.000,0.061,,,934692,"ECO on each corner's spread of the extraction, setup margin 0.1 ns, hold 0.05 ns: bench, size, placement, routing, power, slack, constrained and exceptions passed; figures recorded"
lane_spread_record,lane,,final (partial sign-off with --record),2.523,0.000,0.056,,,52670,"same flow at the lane, lane's own bench: eight checks passed; figures recorded"
release_1.0_first,chip,6,final (release sign-off),0.234,0.000,0.061,,,934692,"fresh clone at 07e1af4: lane SIGNOFF PASS at release; chip 30 checks passed, record failed: power 103.91 mW against 70.79 recorded, because the recording run read no lane run of the new flow"
chip_power_record,chip,6,final (partial sign-off with --record),,,,,,,"power alone, with the lane's release run beside it: 103.91 mW recorded"
release_1.0,both,6,final (release sign-off),0.234,0.000,0.061,,,934692,"make signoff in a fresh clone at 7db98b9, 2,152 s: lane and chip SIGNOFF PASS with --release (28 and 31 checks), own checks, documents and hand-off views; lane setup +2.523 ns hold +0.056 ns"
lane_input_diodes,lane,,final (whole sign-off),2.529,0.000,0.052,,0,52921,"112 antenna diodes inside the lane on its gate-fed inputs, abstract gives each ANTENNADIFFAREA 2.0154: 28 checks passed"
chip_input_diodes,chip,6,final (partial sign-off: slack antenna electrical),-0.189,-0.189,0.066,,,,"no diodes beside the lanes, 10 from the chip's antenna repair: antenna and electrical passed; irq missed by 0.189 ns, its gate six buffers deep in the reset tree"
chip_irq_tap,chip,6,final (partial sign-off: slack antenna electrical),0.216,0.000,0.059,,,,"irq's reset gate moved onto the reset tree's root at global route: slack, antenna and electrical passed; irq +0.514 ns"
chip_irq_tap_whole,chip,6,final (whole sign-off),0.216,0.000,0.059,,0,915770,"30 checks passed, DRC and LVS among them; record failed: cell area -2.0% and wire length -5.1% against the release figures; the stricter antenna deck found 0 items here and 0 on release_1.0"
lane_diodes_record,lane,,final (partial sign-off with --record),2.529,0.000,0.052,,,52921,"bench, size, placement, routing, power, slack, constrained and exceptions passed; figures recorded"
chip_tap_record,chip,6,final (partial sign-off with --record),0.216,0.000,0.059,,,915770,"the same eight checks passed, power 102.22 mW with each lane's own run; figures recorded"
release_1.1,both,6,final (release sign-off),0.216,0.000,0.059,,0,915766,"make signoff in a fresh clone at dd047d9, 1,886 s: lane and chip SIGNOFF PASS with --release (28 and 31 checks), own checks, documents and hand-off views; lane setup +2.529 ns hold +0.052 ns"
antenna_deck_unprotected,chip,6,final (stricter antenna deck by hand),,,,,,,"release_1.0 chip with its 678 beside-lane diodes taken out, merged with the release lane: 106 lane gates over the ratio of 200 (430 items), so the deck sees an unprotected lane input"
eco_port_nets,chip,6,final (router timing on the release 1.1 layout),0.105,0.000,0.062,,,,"pad outside nets without the router's bond pad metal: rpt_data[10] hold at the slow corner +1.259 ns against -0.176 with it and +1.320 at sign-off; the same -0.176 with the slow corner alone loaded"
eco_values_match,chip_eco,6,final (sign-off partial),,,,,,,"cones matched to any base net with the same simulated values: equiv failed at six registers (det_valid, chosen_lag[3], chosen_lag[5], target_enable, answer_data_q[13], answer_data_q[14]); clocks failed, 590 ps slew at the new registers on base leaves"
eco_spread_cells,chip_eco,6,final (router),-0.260,,0.039,,,,"new cells at the plain mean of their pins: SPI read path from u_trk0 to answer_data_q short by 0.26 ns through three inverter pairs; 0.085 ns with loads weighing four times"
eco_weighted,chip_eco,6,final (sign-off partial),0.052,0.000,0.066,,,929161,"structural matching, loads weighing twelve times, leaf buffers within 100 um, repair on legal places: equiv, slack, clocks, electrical, antenna passed; frozen failed on four base cells shifted a site by the repair's buffers; figures recorded"
eco_locked_repair,chip_eco,6,final (router),-0.043,,0.065,,,,"base cells also locked through the repair before routing: the SPI read path short by 0.043 ns, so the shifted cells are listed instead"
release_1.2_407bc4b,all,6,final (release sign-off),0.046,0.000,0.066,,0,929016,"make signoff in a fresh clone at 407bc4b: lane, chip and chip_eco SIGNOFF PASS with --release (28, 31 and 32 checks), own checks and four-state passed; stopped at the scan shift step on an empty make variable, which b73937b fixes; scan shift, bus plan, pad list, reports and hand-off then passed in the same build folder"
antenna_deck_eco,chip_eco,6,final (stricter antenna deck by hand),,,,,,,"ECO GDS of release_1.2 at 407bc4b (md5 7e365b42, equal to the GDS of the run at a0090a0): 0 items in 25 min 49 s with four threads"
release_1.2_a0090a0,all,6,final (release sign-off),0.046,0.000,0.066,,0,929016,"make signoff in a fresh clone at a0090a0, 4,092 s, every step passed: lane, chip and chip_eco SIGNOFF PASS with --release (28, 31 and 32 checks), own checks, four-state, scan shift, documents and hand-off; layouts byte for byte those of 407bc4b; CI 9 of 9"
release_1.2_1686941,all,6,final (release sign-off),0.046,0.000,0.066,,0,929016,"the release: make signoff in a fresh clone at 1686941, 4,175 s, every step passed, with the lag-time CODE_EN window and the ECO unit benches added; same layouts and figures as a0090a0; CI 9 of 9 in 1,136 s"
chip_r20_place,chip,6,place,,,,,,2025304,"release 2.0's frozen RTL (b2f4764) with spares, placed on release 1.1's outline: 860,379 um2 of chip cells, 2,025,304 um2 with lanes and SRAMs, 51.3% of the old core; sets the outline of 2,654 um square for 52%"
chip_r20_record,chip,6,final (sign-off --record),0.127,0.000,0.026,,,903320,"the routed chip of release 2.0 on its new outline (final DEF dd695fa5): every check but the decks passed, figures recorded in runs/signoff.csv; power 69.18 mW; IR VDD 0.842%, VSS 0.766%"
release_2.0_099b525,all,6,final (release sign-off),0.127,0.000,0.026,,0,903320,"the release: make signoff in a fresh clone at 099b525, 2,197 s, every step passed: lane and chip SIGNOFF PASS with --release (28 and 31 checks), own checks (flat timing, IR and current, utilization), gate count, four-state, lock-step 14 of 14, scan shift of the routed netlists, documents and hand-off; chip final DEF dd695fa5, GDS 0b0a1bba, lane 43f32c67; CI 10 of 10 in 950 s"
lane_before,lane,,function (partial sign-off),,,,,,,"the RTL freeze of release 2.0 again: mutants 29 of 30 and 3 of 3; first is never reset survives; runs 0.15 s"
chip_before,chip,6,function (partial sign-off),,,,,,,"the RTL freeze of release 2.0 again: mutants 27 of 30 and 20 of 20; survivors 18, 22 and 30; runs 63 s"
lane_after,lane,,function (partial sign-off),,,,,,,"lane_reset_tb as an extra bench: mutants 30 of 30 and 3 of 3 (29 of 30 by the main bench, which binds at a release); first is never reset caught by cut_pass"
chip_after,chip,6,function (partial sign-off),,,,,,,"bench unchanged, 60 s: mutants 27 of 30 and 20 of 20; survivors 18, 22 and 30 as at release 2.0, of which 18 and 30 are proved to change no output by make mutant-proofs"
release_2.1_trial,all,6,final (release sign-off),0.135,0.000,0.068,,0,937120,"release 2.1's first layout (8b47dfc, tree of sg13g2_buf_16 alone, reset synchroniser not hung): chip sign-off --release passed 30 checks and failed only record (power 72.18 mW against 69.18, cell area and timed endpoints moved); clock network 9.08 mW by flow/power_share.py; strict antenna deck 0 markers in 2,773 s"
chip_r21_trees,chip,6,final (flow),,,,,,,"tree variants on release 2.1's placement, each balanced, routed and repaired (runs/release_2.1.rst, Tree variants): sg13g2_buf_16 alone 0.211 to 0.218 ns of register skew once routed; buf_16/buf_8/buf_4 0.311; buf_16/buf_16/buf_4 0.269; buf_16/buf_16/buf_2 0.311; slew aim 0.15 ns 0.351; at most 8 registers a gate 12 levels and 1,594 buffers at the tree stage"
chip_r21_record,chip,6,final (sign-off --record),0.148,0.000,0.061,,,940148,"the routed chip of release 2.1 (d1127fd's layout): every check but the decks passed, figures recorded in runs/signoff.csv; power 72.27 mW, clock network 9.40 mW"
release_2.1_d1127fd,all,6,final (release sign-off),0.148,0.000,0.061,,0,940148,"the release: make signoff in a fresh clone at d1127fd, 2,381 s, every step passed: lane and chip SIGNOFF PASS with --release (28 and 31 checks), own checks (flat timing, register skew 0.212 ns and its selftest, common path, IR and current, utilization), gate count with selftest, four-state, lock-step 14 of 14 cases and 3 of 3 runs, scan shift of the routed netlists, documents and hand-off; chip final DEF 00f045e7, GDS 0f1612ab, lane 43f32c67; power 72.27 mW; CI 10 of 10 in 996 s at d142a52"
chip_r22_a,chip,6,final (flow),0.104,0.000,0.076,,,,"release 2.2 tree attempt 1, first script: tree sized by level (buf_4 to buf_16 below the trunk), balanced at the tree stage around the median with late subtrees upsized, and on the routed extraction in 8 rounds (0.408 to 0.237 ns); own skew check on the flow's extraction 0.224 ns; sign-off power (--only power) 69.424 mW, clock network 6.450 mW; 13 levels, 1,641 buffers"
chip_r22_f,chip,6,final (flow),0.126,0.000,0.069,,,,"release 2.2 tree attempt 1, final script (the release layout): routed balancing 0.408 to 0.207 ns in 4 rounds; own skew check on the flow's extraction 0.213 ns; sign-off power (--only power) 69.293 mW, clock network 6.376 mW; 13 levels, 1,642 buffers"
chip_r22_g,chip,6,final (flow),0.135,0.000,0.066,,,,"release 2.2 tree attempt 1 with power given back at the tree stage (172 buffers smaller, margin 0.02 ns): routed balancing 0.424 to 0.281 ns, then wider; own skew check 0.293 ns, over the bound; power not measured"
chip_r22_b,chip,6,final (flow),0.155,0.000,0.062,,,,"release 2.2 tree attempt 2: attempt 1's tree with the clock nets of small drivers kept to Metal3 to Metal5; routed balancing (first script) 0.418 to 0.230 ns in 7 rounds; own skew check 0.219 ns; sign-off power (--only power) 69.250 mW, clock network 6.375 mW; 13 levels, 1,646 buffers"
chip_r22_c,chip,6,final (flow),-0.030,,0.068,,,,"release 2.2 tree attempt 3: clock nets routed alone first and balanced on their own extraction (0.377 to 0.313 ns in 8 rounds), then the signals routed around the held clock wires (0.555 ns) and balanced again (0.374 ns); own skew check 0.356 ns, over the bound; func setup -0.030 ns in the flow; power not measured"
chip_r22_record,chip,6,final (sign-off --record),0.148,0.000,0.065,,,894969,"the routed chip of release 2.2 (attempt 1, final script; d6ccf16's flow): every check but the decks passed, figures recorded in runs/signoff.csv; power 69.29 mW, clock network 6.38 mW; own skew check on its parasitics 0.218 ns"
release_2.2_3756253,all,6,final (release sign-off),0.148,0.000,0.065,,0,894969,"the release: make signoff in a fresh clone at 3756253, 2,621 s, every step passed: lane and chip SIGNOFF PASS with --release (28 and 31 checks), own checks (flat timing, register skew 0.218 ns and its selftest, common path, IR and current, utilization), gate count with selftest, four-state, lock-step 14 of 14 cases and 3 of 3 runs, scan shift of the routed netlists, documents, clock power split with selftest and hand-off; chip final DEF 6372580c, GDS 0706dd73, lane 43f32c67; power 69.29 mW, clock network 6.38 mW; CI 10 of 10 at 3756253"
handdrc_2.1,chip,6,final (kit deck by hand),,,,,1442,,"the kit's full DRC deck (run_drc.py, default tables and extra rules, one core) on release 2.1's GDS 0f1612ab: 13,338 s; 1,442 markers in 12 rules (recommended pad rules 1,332, M2/M3/M4Fil.c 78 along the lane rows' edges, metal1_pin_Offgrid 32), none reported by sign-off's drc"
chip_eco23_a,chip,6,eco routed (flow),0.010,,0.069,,,894969,"release 2.3 spare patch, first form: VERSION bit 8 ORed after the read data register's last gate (a21oi and inv on the D), at most three gates a group, 56 nets rerouted; the tracker SRAM's read path through the two spare gates and 540 um of wire +0.010 ns setup on the router's extraction, below the floor; not carried on"
chip_eco23_b,chip,6,eco routed (flow),-0.459,,0.069,,,894969,"release 2.3 spare patch with the term at B1 of that gate (one a21oi from the read value's side): the gate took group 22, 540 um from the register, and drove 0.1 pF in 1.45 ns; func setup -0.459 ns through the patch on the router's extraction; not carried on"
chip_eco23_c,chip,6,eco routed (sign-off --record),0.146,0.000,0.065,,,894969,"release 2.3 spare patch as released but without the buffer on VERSION's select net (inverter and a21oi in group 23, the patch's end nets weighted four times): func setup through the patch +0.521 ns in the flow; sign-off electrical failed, 5 pins of that net at 2.516 ns slew against 2.507; every other check but the decks passed"
chip_eco23_record,chip,6,eco final (sign-off --record),0.146,0.000,0.065,,,894969,"the ECO of release 2.3 (dd49dd1's flow, 19 gates and a buffer on spares in 8 groups): every check but the decks passed, figures recorded in runs/signoff.csv; 0 cells added, removed, resized or moved, 63 nets rerouted (40 the ECO's own, 23 released beside routing violations, 2 of them clock nets); power 69.30 mW; own skew check 0.216 ns"
lane_mended23_record,lane,,final (sign-off --record),2.529,0.000,0.052,,0,52921,"the lane's release layout with its metal fill mended (0.42 um inside the outline, 0.92 um off every pin): SIGNOFF PASS, figures recorded in runs/signoff.csv"
release_2.3_71c809c,all,6,final (release sign-off),0.146,0.000,0.065,,0,894969,"the release: make signoff in a fresh clone at 71c809c, 4,958 s, every step passed: base rebuilt to release 2.2's bytes, lane, mended lane, chip and chip_eco SIGNOFF PASS with --release (28, 28, 31 and 32 checks), layer comparison below Metal1 with selftest, fill rules on the lane rows, own checks on the ECO (register skew 0.216 ns), gate count, four-state, ECO unit benches and model, lock-step of the patched copy 15 of 15 cases and 3 of 3 runs, scan shift of the routed ECO netlist, documents, clock power split and hand-off; chip_eco final DEF 14ca3943, GDS e048a52b, mended lane GDS 7022f1dc; power 69.30 mW; CI 11 of 11 at 71c809c in 1,091 s"
handdrc_2.3,chip,6,final (kit deck by hand),,,,,1364,,"the kit's full DRC deck on release 2.3's GDS e048a52b, main, density and extra rules side by side (6, 1 and 2 threads): 8,414 s; 1,364 markers: Pad.fR 748 and Pad.d1R 8 where the bond pads meet their pad cells, Pad.kR 576 and metal1_pin_Offgrid 32 inside kit cells; no fill marker (release 2.1: 78)"
chip_r24_fold,chip,6,final (flow),0.208,0.000,0.061,,,,"release 2.3's change folded into the sources (663f560), before the five mends: the flow's own routed extraction gave func setup +0.208 ns and hold +0.061 ns after the ECO stages; a trial of the restructured build, not signed off in full"
chip_r24_a,chip,6,final (sign-off),0.236,0.000,0.064,,0,912473,"first layout of the mended RTL (52168a9): 43,541 cells at synthesis; chip SIGNOFF PASS with 30 checks, clock skew by sign-off 0.217 ns, power 69.93 mW, clock network 7.14 mW; own register skew check failed at 0.326 ns against 0.25: u_cand's clock pin hung on the tree net of lane 3's clock pin, which the balancing then held, so lane 3's registers stayed 0.18 ns early (clock tree 1,798 buffers); not released"
chip_r24_b,chip,6,final (sign-off --record without drc and lvs),0.187,0.000,0.060,,,914791,"second layout (64f5717): hung pins kept off the tree nets that clock a lane or an SRAM; own register skew 0.232 ns; sign-off failed electrical: a leaf net with u_cand's clock pin and the forwarded clock's inverter both hung on it drove nine loads against eight, and a report register's scan link read 312 fF against 300, which the routed repair left; power 70.07 mW, clock network 7.22 mW; built at 8 threads; not released"
chip_r24_c,chip,6,final (sign-off --record without drc and lvs),0.276,0.000,0.037,,,909276,"third layout (95e3ae5), built from synthesis at the release run's four threads: hung pins only on nets with fewer than eight loads, outputs over their load limit buffered after the routed repair (none left); every check passed, own register skew 0.211 ns; shift hold +0.037 ns from spi_cs_n into the chip-select synchroniser, below the +0.051 ns floor: the func repair had made the pad's shift-hold delay cell a buf_8 (flow +0.206 ns with the delay cell); power 69.94 mW, clock network 7.17 mW, 1,795 clock buffers; not released"
chip_r24_d,chip,6,final (sign-off --record without drc and lvs),0.275,0.000,0.059,,,909301,"fourth layout (0ece350), the release candidate, from chip_r24_c's synthesis, placement and tree at four threads: the pads' shift-hold delay cells keep their size through the func repair; every check but the decks passed, figures recorded in runs/signoff.csv; func setup +0.275, hold +0.059, shift hold +0.059 ns; own register skew 0.211 ns; power 69.94 mW, clock network 7.17 mW; 1,795 clock buffers; mutants 90%, a new survivor in the chip-select synchroniser that the SPI unit bench catches"
release_2.4_7b98695,all,6,final (release sign-off),0.275,0.000,0.059,,0,909301,"the release: make signoff in a fresh clone at 7b98695, 2,767 s, every step passed: lane, mended lane and chip SIGNOFF PASS with --release (28, 28 and 31 checks), own checks (flat timing, register skew 0.211 ns and its selftest, common path, IR VDD 1.005% added, utilization), gate count with selftest, four-state, model and unit benches, lock-step 18 of 18 cases and 3 of 3 runs, scan shift of the routed netlists, documents, clock power split with selftest and hand-off; chip final DEF abb419bc, GDS f334d3ac, the fourth layout's byte for byte; power 69.94 mW, clock network 7.17 mW; CI 10 of 10 at 7b98695"
chip_r25_base,chip,6,final (sign-off power clocks slack electrical),0.338,0.000,0.060,,,,"mended netlist of release 2.5 (608af6b, 44,731 cells at synthesis, 7,202 registers) through release 2.4's flow: tree stage spread 0.542 ns, routed balancing stopped at 0.524 ns after eight rounds with u_sync_core.sync_q2 earliest and u_hist_writer.pair_word latest; clock network 6.767 mW, workload 69.782 mW; 1,768 buffers at the tree stage"
chip_r25_a,chip,6,final (flow),0.057,0.000,0.064,,,,"the mended netlist with the tree changes of runs/clock_tree_power.rst (8b32f1f): tree stage 0.444 ns, routed balancing 0.397 ns with the history writer's registers latest behind joined bank gates of up to 25 registers and their leaf buffers (clockgate$_845 at 2.690 ns, u_hist_writer.previous[12] at 2.919 ns on the estimate); the flow's setup +0.057 ns from u_sync_core.sync_q2 to irq; not signed off"
chip_r25_b,chip,6,final (sign-off power clocks slack electrical routing),0.092,0.000,0.061,,,,"chip_r25_a with bank gates of at most 8 registers (1,042 gates): tree stage 0.676 to 0.269 ns in six rounds, 1,673 buffers; routed balancing stopped at 0.332 ns, the history writer still latest; own register skew 0.362 ns (fails 0.25); clock network 6.209 mW, workload 69.750 mW"
chip_r25_d,chip,6,final (flow),,,,,,,"chip_r25_b with bank gates of at most 100 um as well (1,047 gates): tree stage 0.285 ns, routed balancing 0.319 ns; not carried on"
chip_r25_c,chip,6,final (sign-off power clocks slack electrical routing),0.206,0.000,0.078,,,,"chip_r25_b with late subtrees wider than the band sized by their driver (8b45a0c), the release candidate: tree stage 0.280 ns, routed balancing 0.230 and 0.208 ns in two rounds; 1,678 buffers, inverters and delay cells on clock nets; own register skew 0.231 ns; clock network 6.467 mW, workload 69.517 mW; behind the unit gates 389 cells and 2.376 mW"
release_2.5_ba0c0a1,all,6,final (release sign-off),0.206,0.000,0.078,,0,938511,"the release: make signoff in a fresh clone at ba0c0a1, 2,797 s, every step passed: lane, mended lane and chip SIGNOFF PASS with --release (28, 28 and 31 checks), own checks (register skew 0.231 ns), gate count, four-state, model and unit benches, lock-step run, scan shift, documents, clock power and hand-off; chip final DEF 708b2f77 and GDS 32bbc067, the candidate chip_r25_c byte for byte; power 69.52 mW, clock network 6.47 mW"
release_2.5.1_27cc908,all,6,final (release sign-off),0.206,0.000,0.078,,0,938511,"make signoff in a fresh clone at 27cc908, 3,115 s, every step passed: lane, mended lane and chip SIGNOFF PASS with --release (28, 28 and 31 checks); release 2.5's chip byte for byte (final DEF 708b2f77, GDS 32bbc067); tests and documents changed: mutants 93.3% and 95% with the resets run's frames cut by rst_n; power 69.52 mW, clock network 6.47 mW"
chip_r26_a,chip,6,final (sign-off power clocks slack electrical routing),0.211,0.000,0.058,,,,"release 2.5's synthesis with bank gates of at most 32 registers and 8 in the history writer and the converter port (796 gates): tree stage 0.312 ns and 1,751 buffers, routed balancing 0.208 ns and 1,768 buffers (target at most 1,751; 94 early gates with a delay cell behind them); clock network 5.957 mW, workload 68.992 mW; own register skew 0.220 ns"
chip_r26_b,chip,6,final (flow),,,,,,,"chip_r26_a without the sizing of late subtrees wider than the band: tree stage 0.305 ns and 1,752 buffers, routed 0.239 ns and 1,776 buffers; not signed off"
chip_r26_c,chip,6,global route (flow),,,,,,,"chip_r26_a with that sizing only within 256 registers: tree stage 0.312 ns and 1,751 buffers, estimate 6.20 mW; stopped at global route"
chip_r26_d,chip,6,global route (flow),,,,,,,"release 2.5's bank gates of at most 8 registers with that sizing only within 256 registers: tree stage 0.273 ns and 1,672 buffers, trunk 32 cells, estimate 6.58 mW on placement; stopped at global route"
chip_r26_e,chip,6,final (flow),,,,,,,"bank gates of at most 16 registers everywhere (799 gates), release 2.5's balancing: tree stage 0.213 ns and 1,718 buffers, routed balancing 0.271 ns after three rounds, estimate 6.58 mW; not signed off"
chip_r26_f,chip,6,final (flow),,,,,,,"chip_r26_a with a tree-stage band of 0.16 ns: tree stage 1,741 buffers, routed 0.225 ns and 1,776 buffers"
chip_r26_g,chip,6,final (flow),,,,,,,"chip_r26_a with a size within 0.02 ns of the band taken before a delay cell: tree stage 1,749 buffers, routed 0.214 ns and 1,770 buffers"
chip_r26_h,chip,6,detailed route (flow),,,,,,,"chip_r26_a with sg13g2_buf_1 among the bank gates' leaf sizes: tree stage 1,750 buffers; stopped after routing"
chip_r26_i,chip,6,routed balancing (flow),,,,,,,"chip_r26_a with f, g and h together: tree stage 0.317 ns and 1,740 buffers, routed 0.293 ns after one round; stopped"
chip_r26_j,chip,6,routed balancing (flow),,,,,,,"chip_r26_a with early bank gates moved to a later tree net before a delay cell: 17 moves kept, 101 delay cells against 111, tree stage 0.312 ns and 1,744 buffers, routed 0.437 ns after one round; stopped"
chip_r26_k,chip,6,final (sign-off power clocks slack electrical routing),0.198,0.000,0.066,,,,"bank gates of at most 16 registers and 8 in the history writer and the converter port (819 gates) with early bank gates moved (02538dc): tree stage 0.228 ns and 1,718 buffers, routed 0.207 ns in three rounds and 1,731 buffers, 825 clock gates; clock network 6.113 mW, workload 69.155 mW; own register skew 0.204 ns; the release candidate"
chip_r26_l,chip,6,routed balancing (flow),,,,,,,"as chip_r26_k with 12 registers (864 gates): tree stage 0.241 ns and 1,796 buffers, routed 0.213 ns and 1,814 buffers; stopped"
chip_r26_m,chip,6,routed balancing (flow),,,,,,,"chip_r26_j with f, g and h: tree stage 0.317 ns and 1,732 buffers, routed 0.284 ns after two rounds; stopped"
chip_r26_k_record,chip,6,final (sign-off with --record),0.199,0.000,0.066,,0,930420,"chip_r26_k rebuilt with make chip-final at 02538dc (placement, tree-stage and final DEF equal chip_r26_k's; final DEF md5 972defd8, GDS 5c63ef15): SIGNOFF PASS, 30 checks, figures recorded in runs/signoff.csv; power 69.155 mW; 4,089 s at 8 cores beside the kit's DRC deck"
release_2.6_f2f238d,all,6,final (release sign-off),0.198,0.000,0.066,,0,930420,"the release: make signoff in a fresh clone at f2f238d, 3,448 s, every step passed: lane, mended lane and chip SIGNOFF PASS with --release (28, 28 and 31 checks), own checks (register skew 0.204 ns), gate count, four-state, model and unit benches, lock-step 20 of 20 cases and 3 of 3 runs, scan shift, documents, clock power, power by unit and hand-off; chip final DEF 972defd8 and GDS 5c63ef15 (md5), the candidate chip_r26_k byte for byte; power 69.155 mW, clock network 6.113 mW; 1,731 buffers on clock nets, 825 clock gates"
