# MERANO-TRK

MERANO-TRK is a 64-target USBL transponder tracker sold as a standalone chip in IHP SG13G2. It takes 12-bit complex baseband from a four-element hydrophone array at 12 kS/s per channel, correlates it against 64 transponder codes of 255 BPSK chips in three Doppler bins, declares arrivals with a fixed seven-cycle report latency, measures their range and direction cosines, and updates 64 tracks with an interacting-multiple-model filter after each listening window. The core runs at 120 MHz; the die has a ring of 61 pads, seven SRAMs and six copies of the hardened correlator lane.

<img src="runs/pictures/chip_route.png" width="480" alt="routed chip of release 2.1: pad ring, seven SRAMs and six lanes, each framed and named by instance">

The picture is the routed chip of release 2.1 from the release run `release_2.1` at commit d1127fd (runs/release_2.1.rst), with each SRAM and lane framed and named by its instance (`u_hist0` is `u_core.u_hist0.g_macro.u_macro`, `g_lane[0]` is `u_core.g_lane[0].u_lane`). runs/pictures/lane_route.png shows the routed lane.

## Status

**Release 2.1 is commit d1127fd: release 2.0's function on a new clock tree and a new shift-mode hold repair** (one `make signoff RUN_NAME=release_2.1` from a fresh clone with an empty build folder, 2,381 s: **lane and chip SIGNOFF PASS with `signoff run --release`**, and every own check passed, the register clock skew among them). The bank clock gates follow the enable groups (710 gates on 699 groups, up to 32 registers each, against 1,096 of 3 to 5), and the level's own balancing holds every register of `clk_core` at both levels, the lanes' included, within 0.212 ns at the slow corner on the routed extraction (release 2.0: 0.542 ns). Shift-mode hold at the input pads is closed by 42 delay cells on the pads' own nets, ahead of their forks, in place of 362 at register pins. The clock tree and its gates draw more power than release 2.0's, so the workload's power rose from 69.18 to 72.27 mW; the trees with smaller buffers that would have saved it missed the skew bound once routed (runs/release_2.1.rst). The RTL, outline, pads, macros, lanes, grid, spares and scan plan are release 2.0's.

Release 2.0 (commit 099b525) is rebuilt from its own commit: `git checkout 099b525 && make signoff RUN_NAME=release_2.0` (runs/release_2.0.rst). Release 1.2 (1686941) and release 1.1 (dd047d9) are rebuilt the same way from theirs; runs/release_1.2.rst records how.

Figures below come from the release run `release_2.1` at commit d1127fd; runs/runs.csv lists every run, and runs/ holds a record of each that decided something.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, routed lane, both modes, three corners | setup and hold not negative | setup +2.529 ns, hold +0.052 ns | lane sign-off, `--release` |
| Core clock, routed chip, both modes, three corners (clock-gating checks included) | not negative; release 2.0's +0.127 ns setup and +0.051 ns hold kept | func setup +0.148 ns, hold +0.075 ns; shift setup +12.958 ns, hold +0.061 ns | chip sign-off, `--release` |
| Flat timing across chip and lanes (own check) | not negative | func setup +0.150 ns, hold +0.235 ns at the slow corner and +0.075 ns at the fast one; passing at both corners in both modes | `make own-checks` |
| Register clock skew of `clk_core`, both levels, slow corner, derates off (own check) | 0.25 ns | 0.212 ns (release 2.0: 0.542 ns) | `make clock-skew` |
| Lag of all codes, bins and channels | 10,000 cycles | 8,464 cycles at six lanes | sign-off bench figure |
| All 64 tracks after the window closes | 120,000 cycles | 43,420 in the workload | sign-off bench figure |
| Report latency without contention | 7 cycles | exactly 7, also on the routed netlist (gatesim) | sign-off bench and gatesim |
| Clock gating throughout | every enable group of four bits or more gated; gated bits by unit at least release 2.0's; at most 2 enable bits left on multiplexers | 1,260 registers behind unit gates, 5,122 behind 710 bank gates, 489 ungated in exempt classes, 2 enable bits on multiplexers | `make clock-gating clock-gating-final` |
| Clock tree | fewer levels and buffers than release 2.0 (13 and 1,803 by the same count) | 14 levels, 1,751 buffers, 716 gates (1,102) | flow/tree_report.tcl |
| Power on the workload | under release 2.0's 69.18 mW, the clock network under 6.38 mW | 72.27 mW; clock network 9.40 mW | sign-off power |
| Shift hold repair | at the pads, no exception | 42 delay cells on 18 pad nets (release 2.0: 362 at register pins) | ECO log, chip sign-off |
| Cells at synthesis, chip level and lane | planned 43,000 and 3,200 | 43,017 and 1,678 | sign-off `size` |
| Die area (outline at RTL freeze) | at most 7,043,716 um2 | 7,043,716 um2 (2,654 x 2,654 um) | sign-off `placement` |
| Core utilization | 52% at RTL freeze | 51.6% placed, 54.8% routed | `make own-checks` |
| Static IR drop | 2% per rail (1.6% chip, 0.4% lane) | VDD: chip 0.864%, lane 0.157%, 1.021% added; VSS chip 0.785%, lane 0.060% | sign-off ir, `make own-checks` |
| Signal layers | Metal1 to Metal5 | lane Metal2 to Metal4, chip Metal1 to Metal5 | sign-off routing |
| Seal ring, fill, density | present, density passing | passing | sign-off drc |
| DRC and LVS | clean | clean at every level (the chip's extra DRC rules are not run at a release of over 10,000 cells) | sign-off drc, lvs |
| Coverage | 90% lines and branches | chip 95.1% lines, 91.6% branches; lane 100% | sign-off coverage |
| Mutants | 85% of all, 70% of control | chip 90% and 100%; lane 96.7% and 100% | sign-off mutants, `--release` |
| Sign-off at every level | SIGNOFF PASS | lane and chip PASS, both `--release` | runs/release_2.1.rst |

Open at this commit:

- **Clock power.** The tree of `sg13g2_buf_16` alone is the only one tried that keeps the registers within 0.25 ns once routed, and it draws 9.40 mW with its gates against 6.38 mW in release 2.0, so the workload's power is 72.27 mW against 69.18. Trees with `sg13g2_buf_8`, `buf_4` or `buf_2` in the tree or at the leaves drew up to a third less but spread the registers over 0.27 to 0.35 ns after routing, because the balancing works on the placement's estimate. The target is missed after five variants; the next step is a balancing pass on the routed database.
- **Tree levels.** Up to 14 clock cells stand between the clock pad and a register, one more than release 2.0's 13, because a bank gate of more than eight registers has two buffer levels behind it. The tree with 12 levels either drew more power (at most 8 registers a gate) or missed the skew bound (`buf_8` in the tree). The pending list of sign-off takes only rows of its own checks, so this and the power miss stand here and in the release record.
- **Common clock path.** The history-to-rotator, rotator-to-lane, lanes-to-detector and detector-to-report buses share 31 to 45% of their launch latency, about as in release 2.0; nothing deepened it.
- The cell count is about 1.4 times the 31,000 of the requirements (43,017 at synthesis); the locked plan's figure is now 43,000.
- Three chip mutants survive sign-off's check. Two are proved to change no output by `make mutant-proofs`: the step counter of `serial_mult` held at zero, and the SPI request synchroniser's first stage without reset (in test mode only for resets that span a clock edge). The third, the measurement gate's term `meas_active` stuck at 1, holds the gate open, which no output shows; the gate's unit bench fails on it, but no proof was completed. The lane's "first is never reset" is caught by the extra bench `lane_reset_tb`, which does not count at a release (runs/mutants_2.1.rst).
- A track read cannot be placed in the exact cycle that tracking ends, and no case resets the correlator block in an exact cycle of a lag.
- The gate count check still finds an enable by evaluating up to ten levels of logic before each register, so a hold that synthesis folds into the data multiplexer is not named as an ungated group. A lost gate now fails the check through the floor of gated bits by unit, but a new register group that synthesis leaves on such a hold would not.
- The equivalence proof of the placed chip leaves the 27 spare flops out (their D is tied and they only shift); sign-off's own equivalence check reads them.
- The stricter copy of the kit's antenna deck found nothing on release 2.1's GDS (1,738 s, by hand); the kit's extra DRC rules, started by hand on it, had not finished after 70 minutes and are not run.
- The chip's bench runs take over sign-off's 40 s note (about 60 s), so gate-level simulation and mutants run slowly.

## Tools

The project needs the `signoff` command installed on the machine; it is the project's sign-off, and only its SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and equivalence run through the tools named in [tools/README.rst](tools/README.rst), with their versions. OpenROAD draws the pictures and KLayout names their blocks, KLayout merges the GDS and draws the fill, the kit's generator draws the seal ring, and Verilator runs the testbench.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

`make ci` took 996 s in a fresh clone at d142a52 with an empty HOME, after the release run (10 parts passed). It checks the case files against the model, runs the unit testbenches (the five gate enable benches among them) and the four-state reset check, runs the lock-step run of every case and of the testbench's runs `resets`, `spi` and `random_start` and the fault runs of the lock-step run and the gate benches, runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, builds both levels through placement with their stage and floorplan checks, counts gated and ungated registers of the synthesised chip against release 2.0's floor (and sees that check fail on a bad bank, a lost gate and three kept enable bits), shifts every scan chain, runs early sign-off on each placed level and proves the placed netlists equal to the RTL. Other targets:

    make lane chip               both levels through placement (LANES=6 by default)
    make lane-final chip-final   both levels routed, with GDS, seal ring, fill and pictures (about 10 minutes)
    make eco-final ECO_NAME=NAME   a functional ECO from the patches in eco/NAME on the routed chip (build/chip_eco)
    make signoff RUN_NAME=NAME   the release: both levels to GDS, signoff run --release of lane and chip, the own
                                 checks, the gate count, the four-state check, the lock-step run, the scan shift of
                                 the routed netlists, the generated documents and the hand-off views; logs and times
                                 in build/release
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
