# MERANO-TRK

MERANO-TRK is a 64-target USBL transponder tracker sold as a standalone chip in IHP SG13G2. It takes 12-bit complex baseband from a four-element hydrophone array at 12 kS/s per channel, correlates it against 64 transponder codes of 255 BPSK chips in three Doppler bins, declares arrivals with a fixed seven-cycle report latency, measures their range and direction cosines, and updates 64 tracks with an interacting-multiple-model filter after each listening window. The core runs at 120 MHz; the die has a ring of 61 pads, seven SRAMs and six copies of the hardened correlator lane.

<img src="runs/pictures/chip_route.png" width="480" alt="routed chip of release 2.2: pad ring, seven SRAMs and six lanes, each framed and named by instance">

The picture is the routed chip of release 2.2 from the release run `release_2.2` at commit 3756253 (runs/release_2.2.rst), with each SRAM and lane framed and named by its instance (`u_hist0` is `u_core.u_hist0.g_macro.u_macro`, `g_lane[0]` is `u_core.g_lane[0].u_lane`). runs/pictures/lane_route.png shows the routed lane.

## Status

**Release 2.2 is commit 3756253: release 2.1's design on a clock tree sized by level and balanced again on the routed extraction** (one `make signoff RUN_NAME=release_2.2` from a fresh clone with an empty build folder, 2,621 s: **lane and chip SIGNOFF PASS with `signoff run --release`**, and every own check passed; CI passed 10 of 10 at the same commit). Below the trunk each clock buffer is the smallest that meets the clock slew bound at its routed load, and a scripted ECO stage after routing resizes or delays subtrees on sign-off's extraction, rerouting only their nets while every other clock net's wiring is held. The clock network draws 6.38 mW of sign-off's power against release 2.1's 9.40 mW, and the workload 69.29 mW against 72.27 mW, with every register of `clk_core` at both levels within 0.218 ns (release 2.1: 0.212 ns). The power targets of the release (clock network under 6.31 mW, workload under 69.18 mW) are missed by 0.07 and 0.11 mW; the skew bound held, and three attempts are recorded in runs/release_2.2.rst. The RTL, outline, pads, macros, lanes, grid, spares, scan plan, bank gates and shift-hold delay cells are release 2.1's.

Release 2.1 (commit d1127fd) is rebuilt from its own commit: `git checkout d1127fd && make signoff RUN_NAME=release_2.1` (runs/release_2.1.rst). Release 2.0 (099b525), release 1.2 (1686941) and release 1.1 (dd047d9) are rebuilt the same way from theirs; runs/release_2.0.rst and runs/release_1.2.rst record how.

Figures below come from the release run `release_2.2` at commit 3756253; runs/runs.csv lists every run, and runs/ holds a record of each that decided something.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, routed lane, both modes, three corners | setup and hold not negative | setup +2.529 ns, hold +0.052 ns | lane sign-off, `--release` |
| Core clock, routed chip, both modes, three corners (clock-gating checks included) | not negative; release 2.0's +0.127 ns setup and +0.051 ns hold kept | func setup +0.148 ns, hold +0.067 ns; shift setup +12.622 ns, hold +0.065 ns | chip sign-off, `--release` |
| Flat timing across chip and lanes (own check) | not negative | func setup +0.134 ns, hold +0.203 ns at the slow corner and +0.067 ns at the fast one; passing at both corners in both modes | `make own-checks` |
| Register clock skew of `clk_core`, both levels, slow corner, derates off (own check) | 0.25 ns | 0.218 ns (release 2.1: 0.212 ns, release 2.0: 0.542 ns) | `make clock-skew` |
| Lag of all codes, bins and channels | 10,000 cycles | 8,464 cycles at six lanes | sign-off bench figure |
| All 64 tracks after the window closes | 120,000 cycles | 43,420 in the workload | sign-off bench figure |
| Report latency without contention | 7 cycles | exactly 7, also on the routed netlist (gatesim) | sign-off bench and gatesim |
| Clock gating throughout | every enable group of four bits or more gated; gated bits by unit at least release 2.0's; at most 2 enable bits left on multiplexers | 1,260 registers behind unit gates, 5,122 behind 710 bank gates, 2 enable bits on multiplexers | `make clock-gating clock-gating-final` |
| Clock tree | at most 13 cells from pad to register and 1,751 buffers on clock nets | 13 levels, 1,642 buffers, inverters and delay cells, 716 gates | flow/tree_report.tcl |
| Power on the workload | clock network under 6.31 mW, workload under 69.18 mW | clock network 6.38 mW (release 2.1: 9.40), workload 69.29 mW (72.27); missed | sign-off power, `make clock-power` |
| Shift hold repair | at the pads, no exception | 43 delay cells on 18 pad nets | ECO log, chip sign-off |
| Cells at synthesis, chip level and lane | planned 43,000 and 3,200 | 43,017 and 1,678 | sign-off `size` |
| Die area (outline at RTL freeze) | at most 7,043,716 um2 | 7,043,716 um2 (2,654 x 2,654 um) | sign-off `placement` |
| Core utilization | 52% at RTL freeze | 51.6% placed, 53.6% routed | `make own-checks` |
| Static IR drop | 2% per rail (1.6% chip, 0.4% lane) | VDD: chip 0.842%, lane 0.157%, 0.999% added; VSS chip 0.765%, lane 0.060% | sign-off ir, `make own-checks` |
| Signal layers | Metal1 to Metal5 | lane Metal2 to Metal4, chip Metal1 to Metal5 | sign-off routing |
| Seal ring, fill, density | present, density passing | passing | sign-off drc |
| DRC and LVS | clean | clean at every level by sign-off; the kit's full deck by hand on release 2.1's GDS found 78 metal fill markers at the lane rows' edges and 1,364 recommended-rule and off-grid markers (see below) | sign-off drc, lvs; runs/release_2.2.rst |
| Coverage | 90% lines and branches | chip 95.1% lines, 91.6% branches; lane 100% | sign-off coverage |
| Mutants | 85% of all, 70% of control | chip 90% and 100%; lane 96.7% and 100% | sign-off mutants, `--release` |
| Sign-off at every level | SIGNOFF PASS | lane and chip PASS, both `--release` | runs/release_2.2.rst |

Open at this commit:

- **Clock power.** The clock network draws 6.38 mW against the target of under 6.31 mW, and the workload 69.29 mW against under 69.18 mW (release 2.1: 9.40 and 72.27 mW). The remaining power sits in tree cells that the balancing made larger to speed late subtrees (25 `sg13g2_buf_16` among the branches ahead of the gates and 62 behind the unit gates) and in the trunk. Giving that power back at the tree stage stalled the routed balancing at 0.28 to 0.34 ns, over the skew bound, so the skew bound was kept.
- **Routed balancing.** Its rounds are not monotonic: a round that widens the spread cannot be taken back without moving the sinks again, since a reroute of some hundred clock nets moves them by up to 0.1 ns. The release build reached the stop of 0.22 ns in four rounds; other start points stalled above it (runs/release_2.2.rst, Tree attempts).
- **Kit DRC by hand.** The kit's full deck with its extra rules, run by hand on release 2.1's GDS in 3.7 hours, found 78 metal fill markers (`M2Fil.c`, `M3Fil.c`, `M4Fil.c`: fill within 0.42 um of metal) along the top and bottom edges of the lane rows, where the chip's fill meets the lanes' edge-row shapes, 1,332 markers of recommended pad rules around the kit's pad and bond-pad cells, and 32 off-grid Metal1 pin markers inside one cell. Sign-off's drc reports none of them. Release 2.2 has the same fill, pads and lanes; the deck was not run on its GDS, and the fill markers are open.
- **Common clock path.** The history-to-rotator, rotator-to-lane, lanes-to-detector and detector-to-report buses share 37 to 45% of their launch latency; nothing deepened it.
- The cell count is about 1.4 times the 31,000 of the requirements (43,017 at synthesis); the locked plan's figure is now 43,000.
- Three chip mutants survive sign-off's check. Two are proved to change no output by `make mutant-proofs`: the step counter of `serial_mult` held at zero, and the SPI request synchroniser's first stage without reset (in test mode only for resets that span a clock edge). The third, the measurement gate's term `meas_active` stuck at 1, holds the gate open, which no output shows; the gate's unit bench fails on it, but no proof was completed. The lane's "first is never reset" is caught by the extra bench `lane_reset_tb`, which does not count at a release (runs/mutants_2.1.rst).
- A track read cannot be placed in the exact cycle that tracking ends, and no case resets the correlator block in an exact cycle of a lag.
- The gate count check still finds an enable by evaluating up to ten levels of logic before each register, so a hold that synthesis folds into the data multiplexer is not named as an ungated group. A lost gate now fails the check through the floor of gated bits by unit, but a new register group that synthesis leaves on such a hold would not.
- The equivalence proof of the placed chip leaves the 27 spare flops out (their D is tied and they only shift); sign-off's own equivalence check reads them.
- The pending list of sign-off takes only rows of its own checks, so the missed power targets stand here and in the release record.
- The chip's bench runs take over sign-off's 40 s note (about 54 s), so gate-level simulation and mutants run slowly.

## Tools

The project needs the `signoff` command installed on the machine; it is the project's sign-off, and only its SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and equivalence run through the tools named in [tools/README.rst](tools/README.rst), with their versions. OpenROAD draws the pictures and KLayout names their blocks, KLayout merges the GDS and draws the fill, the kit's generator draws the seal ring, and Verilator runs the testbench.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

`make ci` took 905 s by the sum of its parts in a fresh clone at 3756253 with an empty HOME, beside the release run (10 parts passed). It checks the case files against the model, runs the unit testbenches (the five gate enable benches among them) and the four-state reset check, runs the lock-step run of every case and of the testbench's runs `resets`, `spi` and `random_start` and the fault runs of the lock-step run and the gate benches, runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, builds both levels through placement with their stage and floorplan checks, counts gated and ungated registers of the synthesised chip against release 2.0's floor (and sees that check fail on a bad bank, a lost gate and three kept enable bits), shifts every scan chain, runs early sign-off on each placed level and proves the placed netlists equal to the RTL. Other targets:

    make lane chip               both levels through placement (LANES=6 by default)
    make lane-final chip-final   both levels routed, with GDS, seal ring, fill and pictures (about 10 minutes)
    make eco-final ECO_NAME=NAME   a functional ECO from the patches in eco/NAME on the routed chip (build/chip_eco)
    make signoff RUN_NAME=NAME   the release: both levels to GDS, signoff run --release of lane and chip, the own
                                 checks, the gate count, the four-state check, the lock-step run, the scan shift of
                                 the routed netlists, the generated documents, sign-off's clock power by level and the
                                 hand-off views; logs and times in build/release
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
| rtl/ | the Verilog of release 2.0, one module per file; rtl/files.f lists it in order |
| model/ | the bit-exact reference model and the case generator |
| tb/ | the chip testbench and the lane's own testbench |
| tests/ | generated cases (tests/cases), cell models for simulation (tests/models), unit testbenches (tests/unit, the gate enable benches in tests/unit/gates), the lock-step run (tests/lockstep), the gate count's test netlists (tests/gating), the four-state and scan shift benches, the lane's reset bench (tests/lane) and the mutant proofs (tests/mutants) |
| constraints/ | SDC by level and mode |
| flow/ | the layout scripts and settings, the fill, the own checks and the hand-off rules |
| signoff/ | sign-off configurations, locked limits and the pending list |
| runs/ | the table of runs, run records, sign-off figures (runs/signoff.csv), pictures and report excerpts |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
