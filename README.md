# MERANO-TRK

MERANO-TRK is a 64-target USBL transponder tracker sold as a standalone chip in IHP SG13G2. It takes 12-bit complex baseband from a four-element hydrophone array at 12 kS/s per channel, correlates it against 64 transponder codes of 255 BPSK chips in three Doppler bins, declares arrivals with a fixed seven-cycle report latency, measures their range and direction cosines, and updates 64 tracks with an interacting-multiple-model filter after each listening window. The core runs at 120 MHz; the die has a ring of 61 pads, seven SRAMs and six copies of the hardened correlator lane.

<img src="runs/pictures/chip_eco_route.png" width="480" alt="routed chip of release 2.3: pad ring, seven SRAMs and six lanes, each framed and named by instance, and the spare groups that the ECO uses ringed">

The picture is the routed chip of release 2.3 from the release run `release_2.3` at commit 71c809c (runs/release_2.3.rst), with each SRAM and lane framed and named by its instance (`u_hist0` is `u_core.u_hist0.g_macro.u_macro`, `g_lane[0]` is `u_core.g_lane[0].u_lane`) and the spare groups that the ECO wires ringed and marked `spares`. runs/pictures/lane_route.png shows the routed lane.

## Status

**Release 2.3 is commit 71c809c: release 2.2's chip with a metal-only ECO** (one `make signoff RUN_NAME=release_2.3` from a fresh clone with an empty build folder, 4,958 s: **lane, mended lane, base chip and chip_eco SIGNOFF PASS with `signoff run --release`**, and every own check passed; CI passed 11 of 11 at the same commit). A completed SPI write to an address outside the writable set now sets `EVENTS.ACCESS_ERROR`, and `VERSION` reads 0x0306. The change is wired on 20 spare gates of release 2.2's routed chip: no cell is added, removed, resized or moved, and every layer below Metal1 is release 2.2's, by sign-off's frozen check and by the own comparison of the two GDS files. The metal fill of the lanes is mended so that it keeps the kit's 0.42 um fill-to-metal spacing to the chip's wires at the lanes' edges, which release 2.2 broke in 85 places. The kit's full DRC deck ran on the release GDS by hand; it found no fill marker and none in the project's wiring or fill, but 756 markers of recommended pad rules where the bond pads meet their pad cells, which the pad ring's placement makes and a release on the metal masks alone cannot move, and 608 inside the kit's own cells.

Release 2.2 (commit 3756253) is the base: make rebuilds it byte for byte from this commit (chip final DEF 6372580c, GDS 0706dd73; lane DEF 43f32c67, GDS ff94e669), and `git checkout 3756253 && make signoff RUN_NAME=release_2.2` rebuilds its own release (runs/release_2.2.rst). Release 2.1 (d1127fd), release 2.0 (099b525), release 1.2 (1686941) and release 1.1 (dd047d9) are rebuilt the same way from theirs.

Figures below come from the release run `release_2.3` at commit 71c809c (chip_eco and the mended lane; the lane's timing is the lane's); runs/runs.csv lists every run, and runs/ holds a record of each that decided something.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, routed lane, both modes, three corners | setup and hold not negative | setup +2.529 ns, hold +0.052 ns | lane sign-off, `--release` |
| Core clock, routed chip with the ECO, both modes, three corners (clock-gating checks included) | not negative; release 2.0's +0.127 ns setup and +0.051 ns hold kept | func setup +0.146 ns, hold +0.067 ns; shift setup +12.616 ns, hold +0.065 ns (release 2.2: +0.148, +0.067, +12.622, +0.065) | chip_eco sign-off, `--release` |
| Flat timing across chip and lanes (own check) | not negative | func setup +0.132 ns, hold +0.203 ns at the slow corner and +0.067 ns at the fast one; passing at both corners in both modes | `make own-checks` |
| Register clock skew of `clk_core`, both levels, slow corner, derates off (own check) | 0.25 ns | 0.216 ns (release 2.2: 0.218 ns, release 2.0: 0.542 ns) | `make clock-skew` |
| Lag of all codes, bins and channels | 10,000 cycles | 8,464 cycles at six lanes | sign-off bench figure |
| All 64 tracks after the window closes | 120,000 cycles | 43,420 in the workload | sign-off bench figure |
| Report latency without contention | 7 cycles | exactly 7, also on the routed netlist (gatesim) | sign-off bench and gatesim |
| Clock gating throughout | every enable group of four bits or more gated; gated bits by unit at least release 2.0's; at most 2 enable bits left on multiplexers | 1,260 registers behind unit gates, 5,122 behind 710 bank gates, 2 enable bits on multiplexers | `make clock-gating clock-gating-final` |
| Clock tree | at most 13 cells from pad to register and 1,751 buffers on clock nets | 13 levels, 1,642 buffers, inverters and delay cells, 716 gates | flow/tree_report.tcl |
| Power on the workload | release 2.2's targets: clock network under 6.31 mW, workload under 69.18 mW; release 2.3: within 0.10 mW of release 2.2's 69.29 mW | workload 69.30 mW, clock network 6.38 mW; release 2.2's targets missed, as in release 2.2 | sign-off power, `make clock-power` |
| Shift hold repair | at the pads, no exception | 43 delay cells on 18 pad nets | ECO log, chip sign-off |
| Cells at synthesis, chip level and lane | planned 43,000 and 3,200 | 43,017 (the patched RTL 43,147, which sign-off's equivalence reads; the layout keeps the base's cells) and 1,678 | sign-off `size` |
| Die area (outline at RTL freeze) | at most 7,043,716 um2 | 7,043,716 um2 (2,654 x 2,654 um) | sign-off `placement` |
| Core utilization | 52% at RTL freeze | 51.6% placed, 53.6% routed | `make own-checks` |
| Static IR drop | 2% per rail (1.6% chip, 0.4% lane) | VDD: chip 0.842%, lane 0.157%, 0.999% added; VSS chip 0.765%, lane 0.060% | sign-off ir, `make own-checks` |
| Signal layers | Metal1 to Metal5 | lane Metal2 to Metal4, chip Metal1 to Metal5 | sign-off routing |
| Seal ring, fill, density | present, density passing | passing; the kit's fill rules on the lane rows find no marker (release 2.2: 85) | sign-off drc, `make eco-fill-rules` |
| DRC and LVS | clean | clean at every level by sign-off; the kit's full deck by hand on release 2.3's GDS: no fill marker (release 2.1: 78); 576 Pad.kR and 32 metal1_pin_Offgrid inside the kit's bond pad and SRAM cells; 748 Pad.fR and 8 Pad.d1R where the bond pads meet their pad cells | sign-off drc, lvs; runs/release_2.3.rst |
| Coverage | 90% lines and branches | chip_eco 95.2% lines, 91.7% branches; lane 100% | sign-off coverage |
| Mutants | 85% of all, 70% of control | chip_eco 90% and 100%; lane 96.7% and 100% | sign-off mutants, `--release` |
| ECO scope (release 2.3) | 0 cells added, removed, resized or moved; base layers, placement and clock tree unchanged | 0, 0, 0 and 0; unchanged by sign-off's frozen check; every layer below Metal1 equal to release 2.2's GDS (own check, and its selftest fails on one moved Activ fill square) | chip_eco sign-off `frozen`, `make eco-base-layers` |
| Nets rerouted by the ECO | the ECO's own | 63: the ECO's 40, and 23 held neighbours (2 of them clock nets) released beside routing violations; missed | chip_eco sign-off `frozen`, runs/release_2.3.rst |
| Sign-off at every level | SIGNOFF PASS | lane, mended lane, base chip and chip_eco PASS, all `--release` | runs/release_2.3.rst |

Open at this commit:

- **Kit DRC by hand.** The kit's full deck with its extra rules ran on release 2.3's GDS in 8,414 s, its tables side by side (`make kit-deck`). It found no fill marker and none in the wiring or fill. Its 1,364 markers are all recommended pad rules or inside kit cells, and none is waived. 576 `Pad.kR` (TopVia2 under the opening) and 32 `metal1_pin_Offgrid` (rule 3.1) are the kit's own drawing, made by the bond pad cell and the SRAMs' `RM_IHPSG13_1P_BLDRV` alone (`make kit-deck-cells`), and stay open as the kit's. 748 `Pad.fR` (metal exit length from the opening) and 8 `Pad.d1R` (opening to Activ) come from the pad ring's placement, each bond pad abutting its pad cell: the target of no marker in the project's shapes is missed there. Moving the bond pads changes their passivation openings, which a metal-only release cannot do. Sign-off's drc runs the main table and leaves the `Pad.fR` markers uncounted as inside black boxes, and leaves the extra rules out at this size.
- **Nets rerouted by the ECO.** Sign-off counts 63 nets rerouted against the ECO's own 40. With every other net's wiring held, the router left violations where the patch's new wires meet held wires over the spare groups' pins (6 after the first round), and the stage routed again the 21 held signal nets and, in a third round, the 2 clock nets (`clknet_0__02649_`, `clknet_leaf_75__02192_`) that lay within 1 um of them. The clock tree's cells, places and sinks are unchanged (sign-off's frozen check), and the register skew reads 0.216 ns.
- **The lane's own fill** keeps 0.42 um inside the layout's extent, not the outline, so the lane's release GDS still has fill 0.095 to 0.21 um inside its south and north edges. Release 2.3 takes the mended copy (build/lane_mended); the lane's fill script is left as it is so that the lane's release GDS keeps its bytes, and a full-mask release should draw the lane's fill from its outline.
- **Clock power** (release 2.2's, unchanged). The clock network draws 6.38 mW against the target of under 6.31 mW, and the workload 69.30 mW against under 69.18 mW. The remaining power sits in tree cells that the balancing made larger to speed late subtrees (25 `sg13g2_buf_16` among the branches ahead of the gates and 62 behind the unit gates) and in the trunk; giving it back stalled the routed balancing over the skew bound (runs/release_2.2.rst).
- **Routed balancing** (release 2.2's). Its rounds are not monotonic: a round that widens the spread cannot be taken back without moving the sinks again (runs/release_2.2.rst, Tree attempts).
- **Common clock path.** The history-to-rotator, rotator-to-lane, lanes-to-detector and detector-to-report buses share 37 to 45% of their launch latency; nothing deepened it.
- The cell count is about 1.4 times the 31,000 of the requirements (43,017 at synthesis of the base); the locked plan's figure is now 43,000.
- Three chip mutants survive sign-off's check, release 2.2's three; sign-off drew none in the new address decode, whose three hand mutants each fail the patched bench (runs/release_2.3.rst). Two survivors are proved to change no output by `make mutant-proofs`: the step counter of `serial_mult` held at zero, and the SPI request synchroniser's first stage without reset (in test mode only for resets that span a clock edge). The third, the measurement gate's term `meas_active` stuck at 1, holds the gate open, which no output shows; the gate's unit bench fails on it, but no proof was completed. The lane's "first is never reset" is caught by the extra bench `lane_reset_tb`, which does not count at a release (runs/mutants_2.1.rst).
- A track read cannot be placed in the exact cycle that tracking ends, and no case resets the correlator block in an exact cycle of a lag.
- The gate count check still finds an enable by evaluating up to ten levels of logic before each register, so a hold that synthesis folds into the data multiplexer is not named as an ungated group. A lost gate fails the check through the floor of gated bits by unit, but a new register group that synthesis leaves on such a hold would not.
- The equivalence proofs of the placed chip and of the ECO leave the 27 spare flops out (their D is tied and they only shift); sign-off's own equivalence check reads them.
- The pending list of sign-off takes only rows of its own checks, so the missed power targets and the rerouted neighbours stand here and in the release record.
- The chip's bench runs take over sign-off's 40 s note (about 50 s), so gate-level simulation and mutants run slowly.

## Tools

The project needs the `signoff` command installed on the machine; it is the project's sign-off, and only its SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and equivalence run through the tools named in [tools/README.rst](tools/README.rst), with their versions. OpenROAD draws the pictures and KLayout names their blocks, KLayout merges the GDS and draws the fill, the kit's generator draws the seal ring, and Verilator runs the testbench.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

`make ci` took 1,091 s by the sum of its parts in a fresh clone at 71c809c with an empty HOME, beside the release run (11 parts passed). It checks the case files against the model, runs the unit testbenches (the five gate enable benches among them) and the four-state reset check, runs the lock-step run of every case and of the testbench's runs `resets`, `spi` and `random_start` and the fault runs of the lock-step run and the gate benches, runs `signoff run --only lock,design,bench,coverage,mutants` on the lane, the chip and the ECO's patched copy side by side, runs the ECO's four-state check, unit benches, model and lock-step run, builds both levels through placement with their stage and floorplan checks, counts gated and ungated registers of the synthesised chip against release 2.0's floor (and sees that check fail on a bad bank, a lost gate and three kept enable bits), shifts every scan chain, runs early sign-off on each placed level and proves the placed netlists equal to the RTL. Other targets:

    make lane chip               both levels through placement (LANES=6 by default)
    make lane-final chip-final   both levels routed, with GDS, seal ring, fill and pictures (about 10 minutes)
    make eco-final               release 2.3's ECO on the spares of the routed chip, with the mended lane and the
                                 ECO's fill (build/chip_eco, build/lane_mended); eco-source the patched sources alone
    make signoff RUN_NAME=NAME   the release: both levels to GDS with release 2.2's bytes checked, the ECO, signoff
                                 run --release of lane, mended lane, chip and chip_eco, the layer comparison below
                                 Metal1 and the fill rules, the own checks, the gate count, the four-state check, the
                                 ECO's benches and lock-step run, the scan shift of the routed ECO netlist, the
                                 generated documents, sign-off's clock power by level and the hand-off views of the
                                 ECO's layout; logs and times in build/release
    make eco-base-layers         every layer below Metal1 of the ECO's GDS against the base's; eco-base-layers-selftest
    make eco-fill-rules          the kit's fill rules alone on windows over the lane rows (ECO_FILL_WINDOWS adds more)
    make lockstep-eco            the lock-step run of the patched copy of the sources
    make kit-deck GDS=F TOP=T OUT=D   the kit's full DRC deck by hand, its tables side by side; kit-deck-cells on each
                                 kit cell that holds markers, into runs/kit_cells.txt
    make clock-gating            gated and ungated registers of the synthesised chip by unit against release 2.0's
                                 floor (build/checks); clock-gating-final the routed chip; clock-gating-selftest
    make lockstep                every case and the testbench's resets, spi and random_start runs in a copy with the
                                 unit gates held open and in the chip as built
    make own-checks              flat timing across both levels, register clock skew and its selftest, common clock
                                 path of the buses, static IR and DC current, utilization
    make mutant-proofs           proofs that two surviving chip mutants change no output (build/ci/mutants)
    make bus-plan pad-list RUN_NAME=NAME   doc/bus_plan.rst and doc/pads.rst from the routed chip
    make handoff RUN_NAME=NAME   GDS, LEF, Liberty, netlists (also with supplies), SPEF and SDC in build/handoff,
                                 with a manifest of checksums, commit, run and step
    make clock-power RUN_NAME=NAME   sign-off's clock power split by level of the tree in runs/clock_power.txt (fails
                                 unless the levels add up to sign-off's figure); clock-power-selftest
    make release-reports RUN_NAME=NAME   timing and IR excerpts of the sign-off runs in runs/release_reports.rst
    make grt-margins RUN_NAME=NAME   global route's estimates against the routed chip in runs/grt_margins_table.rst
    python3 flow/port_slack.py build/signoff/chip/timing   worst sign-off slack at each group of ports
    python3 model/gen_cases.py   regenerate the test cases from the reference model

Run `make lane-final chip-final` in sequence (not with `-j`): the chip is synthesised against the routed lane's views, which `lane-final` writes.

## Contents

| Folder | Contents |
|---|---|
| doc/ | specification, interface, integration notes, design review, bus plan, pad and bond list, unit sections in doc/spec/ |
| rtl/ | the Verilog of release 2.0 to 2.2, one module per file; rtl/files.f lists it in order |
| eco/ | release 2.3's change as patches to a copy of the sources, and its spare patch (eco/access_error/README.rst) |
| model/ | the bit-exact reference model and the case generator |
| tb/ | the chip testbench and the lane's own testbench |
| tests/ | generated cases (tests/cases), cell models for simulation (tests/models), unit testbenches (tests/unit, the gate enable benches in tests/unit/gates), the lock-step run (tests/lockstep), the gate count's test netlists (tests/gating), the four-state and scan shift benches, the lane's reset bench (tests/lane) and the mutant proofs (tests/mutants) |
| constraints/ | SDC by level and mode |
| flow/ | the layout scripts and settings, the fill, the own checks and the hand-off rules |
| signoff/ | sign-off configurations, locked limits and the pending list |
| runs/ | the table of runs, run records, sign-off figures (runs/signoff.csv), pictures and report excerpts |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
