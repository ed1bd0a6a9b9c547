# MERANO-TRK

MERANO-TRK is a 64-target USBL transponder tracker sold as a standalone chip in IHP SG13G2. It takes 12-bit complex baseband from a four-element hydrophone array at 12 kS/s per channel, correlates it against 64 transponder codes of 255 BPSK chips in three Doppler bins, declares arrivals with a fixed seven-cycle report latency, measures their range and direction cosines, and updates 64 tracks with an interacting-multiple-model filter after each listening window. The core runs at 120 MHz; the die has a ring of 61 pads, seven SRAMs and six copies of the hardened correlator lane.

<img src="runs/pictures/chip_route.png" width="480" alt="routed chip of release 2.0: pad ring, seven SRAMs and six lanes, each framed and named by instance">

The picture is the routed chip of release 2.0 from the release run `release_2.0` at commit 099b525 (runs/release_2.0.rst), with each SRAM and lane framed and named by its instance (`u_hist0` is `u_core.u_hist0.g_macro.u_macro`, `g_lane[0]` is `u_core.g_lane[0].u_lane`). runs/pictures/lane_route.png shows the routed lane.

## Status

**Release 2.0 is commit 099b525: clock gating throughout, on a new base with release 1.2's function** (one `make signoff RUN_NAME=release_2.0` from a fresh clone with an empty build folder, 2,197 s: **lane and chip SIGNOFF PASS with `signoff run --release`**, 28 and 31 checks, and every own check passed). Five unit clock gates in the RTL (`u_cg_trk`, `u_cg_meas`, `u_cg_rot`, `u_cg_det`, `u_cg_rptq`, with registered next-state enables) and 1,096 register-bank gates from synthesis (5,122 register bits) clock every chip-level register with a load enable; the 489 registers left ungated are synchronisers, converter capture, SPI shift logic, the report divider, registers that load every cycle and groups of fewer than four bits (`make clock-gating`). The chip level fell from 51,796 to 42,972 cells at synthesis, and the workload's power from 102.77 to 69.18 mW. The die is 2,654 um square, sized again for 52% at the RTL freeze with 27 spare groups counted (runs/rtl_freeze.rst). The locked testbench of release 1.2 passes unchanged with its figures (lag 8,464, track 43,420, latency exactly 7), and a lock-step run compares every chip output in every cycle of every case against a copy with the unit gates held open.

Release 1.2 (commit 1686941) and release 1.1 (commit dd047d9) are rebuilt from their own commits: `git checkout 1686941 && make signoff RUN_NAME=release_1.2` builds release 1.1's chip and the code-enable ECO on it, as runs/release_1.2.rst records. Release 1.2's code enables are part of the main sources since commit 9c73e54, and the ECO stages stay for a later functional change (flow/README.rst, Functional ECO).

Figures below come from the release run `release_2.0` at commit 099b525; runs/runs.csv lists every run, and runs/ holds a record of each that decided something.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, routed lane, both modes, three corners | setup and hold not negative | setup +2.529 ns, hold +0.052 ns | lane sign-off, `--release` |
| Core clock, routed chip, both modes, three corners (clock-gating checks included) | setup and hold not negative | func setup +0.127 ns, hold +0.051 ns; shift setup +13.306 ns, hold +0.026 ns | chip sign-off, `--release` |
| Flat timing across chip and lanes (own check) | not negative | func setup +0.120 ns, hold +0.134 ns at the slow corner; passing at both corners in both modes | `make own-checks` |
| Lag of all codes, bins and channels | 10,000 cycles | 8,464 cycles at six lanes | sign-off bench figure |
| All 64 tracks after the window closes | 120,000 cycles | 43,420 in the workload | sign-off bench figure |
| Report latency without contention | 7 cycles | exactly 7, also on the routed netlist (gatesim) | sign-off bench and gatesim |
| Clock gating throughout | every enable group of four bits or more gated | 1,260 registers behind unit gates, 5,122 behind 1,096 bank gates, 489 ungated in exempt classes, 0 failing | `make clock-gating` |
| Power on the workload | (release 1.2: 102.77 mW) | 69.18 mW; chip level 36.21 mW, of it the clock tree 6.38 mW (17.6%) | sign-off power, flow/power_share.py |
| Cells at synthesis, chip level and lane | planned 52,000 and 3,200 | 43,017 and 1,678 | sign-off `size` |
| Die area (outline at RTL freeze) | at most 7,118,224 um2 | 7,043,716 um2 (2,654 x 2,654 um) | sign-off `placement` |
| Core utilization | 52% at RTL freeze | 51.9% placed, 53.8% routed | `make own-checks` |
| Static IR drop | 2% per rail (1.6% chip, 0.4% lane) | VDD: chip 0.842%, lane 0.157%, 0.999% added; VSS chip 0.766%, lane 0.060% | sign-off ir, `make own-checks` |
| Signal layers | Metal1 to Metal5 | lane Metal2 to Metal4, chip Metal1 to Metal5 | sign-off routing |
| Seal ring, fill, density | present, density passing | passing | sign-off drc |
| DRC and LVS | clean | clean at every level (the chip's extra DRC rules are not run at a release of over 10,000 cells) | sign-off drc, lvs |
| Coverage | 90% lines and branches | chip 95.1% lines, 91.6% branches; lane 100% | sign-off coverage |
| Mutants | 85% of all, 70% of control | chip 90% and 100%; lane 96.7% and 100% | sign-off mutants, `--release` |
| Sign-off at every level | SIGNOFF PASS | lane and chip PASS, both `--release` | runs/release_2.0.rst |

Open at this commit:

- The clock tree keeps its 0.25 ns skew bound within branches but not across gated and ungated ones: the registers of `clk_core` arrive over 0.96 ns at the slow corner, derates included, and the tree builder reports 1.26 ns between its earliest sink (a gate) and its latest register. Timing closes on it, but the common-path goal of the plan for the rotator, lane and detector buses was not worked beyond the placement of each unit's gate in its unit; only one tree was built, so the three attempts that a missed target needs were not made.
- The cell count is about 1.4 times the 31,000 of the requirements (43,017 at synthesis); the locked plan's figure is 52,000.
- Shift-mode hold at the converter pads is closed by 362 delay cells that the routed stage puts at the pins of the ends that hold repair left, since the repair's buffers ahead of the shared pad nets gained nothing.
- Three chip mutants survive sign-off's check. Two are proved to change no output by `make mutant-proofs`: the step counter of `serial_mult` held at zero, and the SPI request synchroniser's first stage without reset (in test mode only for resets that span a clock edge). The third, the measurement gate's term `meas_active` stuck at 1, holds the gate open, which no output shows; the gate's unit bench fails on it, but no proof was completed. The lane's "first is never reset" is caught by the extra bench `lane_reset_tb`, which does not count at a release (run record "Mutant survivors after 2.0").
- A track read cannot be placed in the exact cycle that tracking ends, and no case resets the correlator block in an exact cycle of a lag.
- The gated-register check finds an enable by evaluating up to ten levels of logic before each register. A hold multiplexer that synthesis folds into the data multiplexer, or a hold on two signals, is not seen as an enable, so such a bank left ungated would pass the check.
- The equivalence proof of the placed chip leaves the 27 spare flops out (their D is tied and they only shift); sign-off's own equivalence check reads them.
- The stricter copy of the kit's antenna deck was not run on release 2.0's GDS.
- The chip's bench runs take over sign-off's 40 s note (52 to 65 s), so gate-level simulation and mutants run slowly.

## Tools

The project needs the `signoff` command installed on the machine; it is the project's sign-off, and only its SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and equivalence run through the tools named in [tools/README.rst](tools/README.rst), with their versions. OpenROAD draws the pictures and KLayout names their blocks, KLayout merges the GDS and draws the fill, the kit's generator draws the seal ring, and Verilator runs the testbench.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

`make ci` took 950 s in a fresh clone at 099b525 with an empty HOME, beside the release run (10 parts passed). It checks the case files against the model, runs the unit testbenches (the five gate enable benches among them) and the four-state reset check, runs the lock-step run of every case and of the testbench's runs `resets`, `spi` and `random_start` and the fault runs of the lock-step run and the gate benches, runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, builds both levels through placement with their stage and floorplan checks, counts gated and ungated registers of the synthesised chip (and sees that check fail on a bad netlist), shifts every scan chain, runs early sign-off on each placed level and proves the placed netlists equal to the RTL. Other targets:

    make lane chip               both levels through placement (LANES=6 by default)
    make lane-final chip-final   both levels routed, with GDS, seal ring, fill and pictures (about 10 minutes)
    make eco-final ECO_NAME=NAME   a functional ECO from the patches in eco/NAME on the routed chip (build/chip_eco)
    make signoff RUN_NAME=NAME   the release: both levels to GDS, signoff run --release of lane and chip, the own
                                 checks, the gate count, the four-state check, the lock-step run, the scan shift of
                                 the routed netlists, the generated documents and the hand-off views; logs and times
                                 in build/release
    make clock-gating            gated and ungated registers of the synthesised chip by unit (build/checks)
    make lockstep                every case and the testbench's resets, spi and random_start runs in a copy with the
                                 unit gates held open and in the chip as built
    make own-checks              flat timing across both levels, static IR and DC current, utilization
    make mutant-proofs           proofs that two surviving chip mutants change no output (build/ci/mutants)
    make bus-plan pad-list RUN_NAME=NAME   doc/bus_plan.rst and doc/pads.rst from the routed chip
    make handoff RUN_NAME=NAME   GDS, LEF, Liberty, netlists (also with supplies), SPEF and SDC in build/handoff,
                                 with a manifest of checksums, commit, run and step
    make release-reports RUN_NAME=NAME   timing and IR excerpts of the sign-off runs in runs/release_reports.rst
    make grt-margins RUN_NAME=NAME   global route's estimates against the routed chip in runs/grt_margins_table.rst
    python3 flow/port_slack.py build/signoff/chip/timing   worst sign-off slack at each group of ports
    python3 model/gen_cases.py   regenerate the test cases from the reference model

Run `make lane-final chip-final` in sequence (not with `-j`): the chip is synthesised against the routed lane's views, which `lane-final` writes.

## Contents

| Folder | Contents |
|---|---|
| doc/ | specification, interface, integration notes, design review, bus plan, pad and bond list, unit sections in doc/spec/ |
| rtl/ | the Verilog of release 2.0, one module per file; rtl/files.f lists it in order |
| model/ | the bit-exact reference model and the case generator |
| tb/ | the chip testbench and the lane's own testbench |
| tests/ | generated cases (tests/cases), cell models for simulation (tests/models), unit testbenches (tests/unit, the gate enable benches in tests/unit/gates), the lock-step run (tests/lockstep), the gate count's test netlists (tests/gating), the four-state and scan shift benches, the lane's reset bench (tests/lane) and the mutant proofs (tests/mutants) |
| constraints/ | SDC by level and mode |
| flow/ | the layout scripts and settings, the fill, the own checks and the hand-off rules |
| signoff/ | sign-off configurations, locked limits and the pending list |
| runs/ | the table of runs, run records, sign-off figures (runs/signoff.csv), pictures and report excerpts |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
