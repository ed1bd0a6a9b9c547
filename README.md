# MERANO-TRK

MERANO-TRK is a 64-target USBL transponder tracker sold as a standalone chip in IHP SG13G2. It takes 12-bit complex baseband from a four-element hydrophone array at 12 kS/s per channel, correlates it against 64 transponder codes of 255 BPSK chips in three Doppler bins, declares arrivals with a fixed seven-cycle report latency, measures their range and direction cosines, and updates 64 tracks with an interacting-multiple-model filter after each listening window. The core runs at 120 MHz; the die has a ring of 61 pads, seven SRAMs and six copies of the hardened correlator lane.

<img src="runs/pictures/chip_route.png" width="480" alt="routed chip of release 2.6: pad ring, seven SRAMs and six lanes, each framed and named by instance">

The picture is the routed chip of release 2.6 from the release run `release_2.6` at commit f2f238d (runs/release_2.6.rst), with each SRAM and lane framed and named by its instance (`u_hist0` is `u_core.u_hist0.g_macro.u_macro`, `g_lane[0]` is `u_core.g_lane[0].u_lane`). runs/pictures/lane_route.png shows the routed lane.

## Status

**Release 2.6 is commit f2f238d: a new layout of the chip from release 2.5's RTL and synthesis, whose clock tree meets release 2.2's power and buffer targets** (one `make signoff RUN_NAME=release_2.6` from a fresh clone with an empty build folder, 3,448 s: **lane, mended lane and chip SIGNOFF PASS with `signoff run --release`**, and every own check passed; CI passed 10 of 10 at 02538dc, the flow's commit). The committed flow rebuilt the recorded candidate's layout byte for byte (chip final DEF 972defd8, GDS 5c63ef15). Its clock network draws 6.113 mW and the workload 69.155 mW, against release 2.5's 6.467 and 69.517 mW, the bounds of 6.42 and 69.34 mW and release 2.2's targets of under 6.31 and 69.18 mW. What changed (runs/release_2.6.rst):

- a bank gate keeps at most 16 registers, and at most 8 in the history writer and the converter port, in place of release 2.5's 8 in every unit: 819 bank gates against 1,042, and a trunk of 26 cells against 32, since the tree builder builds the trunk over the gates;
- the balancing moves a bank gate whose registers all lie below the band to a later tree net of its domain before it gives the gate a delay cell;
- `make unit-power` gives sign-off's power by unit of the RTL beside release 2.3's (runs/unit_power.txt). Release 2.5's logic, in the detector, draws 0.088 mW against release 2.4 (0.023 mW of it in bank gates and leaves); neither bound was raised by it.

The RTL, constraints and floorplan are release 2.5's, and its synthesised netlist is release 2.5's byte for byte. The lane is release 2.2's, byte for byte (DEF 43f32c67, GDS ff94e669), and the chip holds the copy with the mended fill (GDS 7022f1dc), signed off as the level `lane_mended`. The register map and `VERSION` (0x0306) are unchanged. Release 2.3's ECO stages and patches stay in the tree outside the build and CI (flow/eco.mk, eco/access_error); they run at its commit, 71c809c. The chip's locked testbench and locked workload case read `VERSION` as 0x0206, so sign-off and the lock-step run read copies with release 2.3's checks (tests/bench, tb/README.rst).

Release 2.5.1 (27cc908) kept release 2.5's chip byte for byte and completed its documents and tests (runs/release_2.5.1.rst). Release 2.5 (ba0c0a1) mended two faults of the detector: a declared peak left unmeasured at ten lanes, and a cross-code flag formed without the lags around the peak after a `GROUPS` change (runs/release_2.5.rst).

Release 2.6 (f2f238d), release 2.5.1 (27cc908), release 2.5 (ba0c0a1), release 2.4 (7b98695), release 2.3 (71c809c), release 2.2 (3756253), release 2.1 (d1127fd), release 2.0 (099b525), release 1.2 (1686941) and release 1.1 (dd047d9) are rebuilt from their own commits with `make signoff RUN_NAME=NAME` there.

Figures below come from the release run `release_2.6` at commit f2f238d; runs/runs.csv lists every run, and runs/ holds a record of each that decided something.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, routed lane, both modes, three corners | setup and hold not negative | setup +2.529 ns, hold +0.052 ns | lane sign-off, `--release` |
| Core clock, routed chip, both modes, three corners (clock-gating checks included) | not negative; release 2.0's +0.127 ns setup and +0.051 ns hold kept | func setup +0.198 ns, hold +0.066 ns; shift setup +13.027 ns, hold +0.066 ns (release 2.5: +0.206, +0.078, +13.325, +0.078) | chip sign-off, `--release` |
| Flat timing across chip and lanes (own check) | not negative | func setup +0.197 ns, hold +0.213 ns at the slow corner and +0.066 ns at the fast one; shift hold +0.066 ns at the fast corner; passing at both corners in both modes | `make own-checks` |
| Register clock skew of `clk_core`, both levels, slow corner, derates off (own check) | 0.25 ns | 0.204 ns (release 2.5: 0.231 ns) | `make clock-skew` |
| Lag of all codes, bins and channels | 10,000 cycles | 8,464 cycles at six lanes | sign-off bench figure |
| All 64 tracks after the window closes | 120,000 cycles | 43,420 in the workload | sign-off bench figure |
| Report latency without contention | 7 cycles | exactly 7, also on the routed netlist (gatesim) | sign-off bench and gatesim |
| Clock gating throughout | every enable group of four bits or more gated; gated bits by unit at least release 2.0's; at most 2 enable bits left on multiplexers | 1,290 registers behind unit gates, 5,420 behind 819 bank gates (1,161 at synthesis), 2 enable bits on multiplexers | `make clock-gating clock-gating-final` |
| Clock tree | release 2.2's: at most 13 cells from pad to register and 1,751 buffers on clock nets | 13 levels; 1,731 buffers, inverters and delay cells, 825 gates (release 2.5: 1,678 and 1,048) | flow/tree_report.tcl |
| Power on the workload | release 2.2's targets: clock network under 6.31 mW, workload under 69.18 mW | workload 69.155 mW, clock network 6.113 mW (release 2.5: 69.517 and 6.467 mW; release 2.3: 69.30 and 6.38 mW); both targets met | sign-off power, `make clock-power` |
| Shift hold repair | at the pads, no exception | 41 delay cells on 18 pad nets | ECO log, chip sign-off |
| Cells at synthesis, chip level and lane | planned 43,000 and 3,200 | 44,868 and 1,678 | sign-off `size` |
| Die area (outline at RTL freeze) | at most 7,043,716 um2 | 7,043,716 um2 (2,654 x 2,654 um) | sign-off `placement` |
| Core utilization | 52% at RTL freeze | 52.7% placed, 54.5% routed | `make own-checks` |
| Static IR drop | 2% per rail (1.6% chip, 0.4% lane) | VDD: chip 0.836%, lane 0.157%, 0.993% added; VSS chip 0.762%, lane 0.060% | sign-off ir, `make own-checks` |
| Signal layers | Metal1 to Metal5 | lane Metal2 to Metal4, chip Metal1 to Metal5 | sign-off routing |
| Seal ring, fill, density | present, density passing | passing | sign-off drc |
| DRC and LVS | clean | clean at every level by sign-off; the kit's full deck by hand on release 2.5's GDS: 756 recommended pad-rule markers from the pad ring's placement and 608 inside the kit's own cells, none in the project's wiring or fill; on release 2.6's GDS the same 1,364 markers by rule and by cell | sign-off drc, lvs |
| Coverage | 90% lines and branches | 95.3% lines, 91.9% branches; lane 100% | sign-off coverage |
| Mutants | 85% of all, 70% of control | 93.3% and 95%; lane 96.7% and 100% | sign-off mutants, `--release` |
| Sign-off at every level | SIGNOFF PASS | lane, mended lane and chip PASS, all `--release` | runs/release_2.6.rst |

Open at this commit:

- **Power by unit** is an attribution (`make unit-power`): a cell shared by two units goes to their common parent, and a unit's figure moves with the layout's buffering; `u_doppler_rot`'s other cells, for example, draw 3.958 mW against release 2.3's 4.002 mW with no change to its RTL. The figure for release 2.5's logic (0.088 mW against release 2.4) therefore bounds nothing, and no bound was raised by it.
- **The buffer target holds by 20 cells** (1,731 against at most 1,751). Bank gates of up to 32 registers drew 0.16 mW less in the clock network (run `chip_r26_a`, 5.957 mW) but gave 1,768 buffers, because their early gates took delay cells; the move of early gates to later nets, part of the released flow, was measured alone only on that placement, where it kept 17 moves (runs/release_2.6.rst).
- **Kit DRC by hand.** On release 2.6's GDS (md5 5c63ef15; `make kit-deck`, tables side by side, 10,358 s) the kit's full deck found 1,364 markers, by rule and by cell those of release 2.5's GDS: 748 `Pad.fR` in the top cell, all within 143 um of the die's edge, 32 `metal1_pin_Offgrid` in the SRAMs' bit-line driver, 576 `Pad.kR` and 8 `Pad.d1R` in the bond pad, and no fill or density marker (runs/release_2.6.rst). The kit's full deck on release 2.5's GDS (32bbc067; `make kit-deck`, tables side by side, 8,839 s) found 1,364 markers, by rule and by cell the same as on release 2.3's GDS. 756 are recommended pad rules where each bond pad abuts its pad cell, which the pad ring's placement makes: 748 `Pad.fR`, all within 147 um of the die's edge, and 8 `Pad.d1R`. 608 lie inside the kit's own cells: 576 `Pad.kR` in the bond pad and 32 `metal1_pin_Offgrid` in the SRAMs' bit-line driver. The deck found no fill or density marker. None is waived (runs/release_2.5.1.rst).
- **The lane's own fill** keeps 0.42 um inside the layout's extent, not the outline. The chip holds the mended copy (build/lane_mended), and the lane's fill script is left as it is so that the lane keeps release 2.2's bytes.
- **The fault tests' limits.** The ten-lane burst tests run in the detector's unit bench, with `meas_assoc`'s association inputs tied off, since the chip is built with six lanes. The system testbench's twelve runs also run on the RTL at eight and ten lanes with the cases that the model writes for those widths (`make wide-system`, in CI), but `code_en_lanes`, and `crosscode_groups` at ten lanes, are left out there, since their own purpose checks are written for six lanes, and the burst of the ten-lane fault is built only in the unit bench; the eight-lane margin of the head-read queue (38 cycles) was measured on the bench's burst, not proved, and eight lanes now keep copies instead. The SPI fault of release 2.4 is tested in the SPI unit bench and in the system testbench's `resets` run, whose frames cut by `rst_n` end in a whole write (added after release 2.5's sign-off run). The close-out sweep can still fill the measurement queue and set `MEAS_OVERFLOW`, because it declares a code every 5 cycles.
- **The fold's deadline** rests on a measured margin: the longest fold (every group but the first left out, all of their codes holding a peak) took 459 cycles against 768 to the next lag's store, and a simulation assertion checks it in every run. No proof bounds it under every pattern of passes.
- **Host rule.** After `rst_n` rises, the host must keep `spi_cs_n` high for at least 50 ns before its first frame, so that the core sees it high and arms the SPI side (doc/integration.rst).
- **Common clock path.** The history-to-rotator, rotator-to-lane, lanes-to-detector and detector-to-report buses share 31 to 49% of their launch latency (`make own-checks`, common path); nothing deepened it.
- The cell count is about 1.4 times the 31,000 of the requirements; the locked plan's figure is now 43,000.
- Three chip mutants survive sign-off's check. Release 2.3's two: the step counter of `serial_mult` held at zero, which `make mutant-proofs` proves changes no output, and the measurement gate's term `meas_active` stuck at 1, which holds the gate open and which no output shows. Release 2.4's survivor, the chip-select synchroniser's output inverted, is killed since release 2.5.1 by the `resets` run's frames cut by `rst_n`, and the SPI unit bench fails on it as well (`make mutant-units`). New in release 2.5: the fold's test of an entry that holds the code stuck at 0. A fold that reads such a code writes its word back before the entry's own write-back replaces it, so no output differs, and sign-off's mutants run without assertions; the detector bench's assertion fails on it in the phase that leaves a group out of one lag (`make mutant-units`, in CI). The lane's "first is never reset" is caught by the extra bench `lane_reset_tb`, which does not count at a release (runs/mutants_2.1.rst).
- A track read cannot be placed in the exact cycle that tracking ends, and no case resets the correlator block in an exact cycle of a lag.
- The gate count check still finds an enable by evaluating up to ten levels of logic before each register, so a hold that synthesis folds into the data multiplexer is not named as an ungated group. A lost gate fails the check through the floor of gated bits by unit, but a new register group that synthesis leaves on such a hold would not. Its selftest takes out the first bank gate of the SPI registers, whose gated bits equal the floor, so it relies on that unit keeping no gated bits above it.
- The equivalence proof of the placed chip leaves the 27 spare flops out (their D is tied and they only shift); sign-off's own equivalence check reads them.
- The chip's bench runs take about 57 s against sign-off's 40 s note, so gate-level simulation and mutants run slowly.

## Tools

The project needs the `signoff` command installed on the machine; it is the project's sign-off, and only its SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and equivalence run through the tools named in [tools/README.rst](tools/README.rst), with their versions. OpenROAD draws the pictures and KLayout names their blocks, KLayout merges the GDS and draws the fill, the kit's generator draws the seal ring, and Verilator runs the testbench.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

`make ci` took 1,363 s by the sum of its parts in a fresh clone at 02538dc, the last commit that changes a check and the layout flow of release 2.6, with an empty HOME (10 parts passed). It checks the case files against the model, runs the unit testbenches (the five gate enable benches and the detector bench at six, eight and ten lanes among them) and the four-state reset check, runs the lock-step run of every case and of the testbench's runs `resets`, `spi` and `random_start` and the fault runs of the lock-step run, the gate benches, and the SPI unit bench and the detector bench on two surviving mutants, runs the system testbench's runs on the RTL at eight and ten lanes with cases written for those widths, runs `signoff run --only lock,design,bench,coverage,mutants` on the lane and the chip side by side, builds both levels through placement with their stage and floorplan checks, counts gated and ungated registers of the synthesised chip against release 2.0's floor (and sees that check fail on a bad bank, a lost gate and three kept enable bits), shifts every scan chain, runs early sign-off on each placed level and proves the placed netlists equal to the RTL. Other targets:

    make lane chip               both levels through placement (LANES=6 by default)
    make lane-final chip-final   both levels routed, with GDS, seal ring, fill, the mended lane GDS and pictures
                                 (about 20 minutes)
    make bench-copy              the system testbench and its cases as sign-off reads them (build/bench)
    make signoff RUN_NAME=NAME   the release: both levels to GDS, signoff run --release of lane, mended lane and
                                 chip, the own checks, the gate count, the four-state check, the model and unit
                                 benches, the lock-step run, the scan shift of the routed netlists, the generated
                                 documents, sign-off's clock power by level and by unit and the hand-off views; logs and times
                                 in build/release
    make kit-deck GDS=F TOP=T OUT=D   the kit's full DRC deck by hand, its tables side by side; kit-deck-cells on each
                                 kit cell that holds markers, into runs/kit_cells.txt
    make clock-gating            gated and ungated registers of the synthesised chip by unit against release 2.0's
                                 floor (build/checks); clock-gating-final the routed chip; clock-gating-selftest
    make lockstep                every case and the testbench's resets, spi and random_start runs in a copy with the
                                 unit gates held open and in the chip as built
    make own-checks              flat timing across both levels, register clock skew and its selftest, common clock
                                 path of the buses, static IR and DC current, utilization
    make unit-size               the detector (6, 8 and 10 lanes, without and with clock gates) and the report port
                                 synthesised alone, cells, registers and area in runs/unit_size.txt
    make wide-system             the system testbench's runs on the RTL at eight and ten lanes, with the cases that the
                                 model writes for each width (build/ci/wide)
    make mutant-proofs           proofs that two surviving chip mutants change no output (build/ci/mutants)
    make bus-plan pad-list RUN_NAME=NAME   doc/bus_plan.rst and doc/pads.rst from the routed chip
    make handoff RUN_NAME=NAME   GDS, LEF, Liberty, netlists (also with supplies), SPEF and SDC in build/handoff,
                                 with a manifest of checksums, commit, run and step
    make clock-power RUN_NAME=NAME   sign-off's clock power split by level of the tree in runs/clock_power.txt (fails
                                 unless the levels add up to sign-off's figure); clock-power-selftest
    make unit-power RUN_NAME=NAME   sign-off's power by unit of the RTL beside release 2.3's in runs/unit_power.txt
                                 (fails on an instance without a power row); unit-power-selftest
    make release-reports RUN_NAME=NAME   timing and IR excerpts of the sign-off runs in runs/release_reports.rst
    make grt-margins RUN_NAME=NAME   global route's estimates against the routed chip in runs/grt_margins_table.rst
    python3 flow/port_slack.py build/signoff/chip/timing   worst sign-off slack at each group of ports
    python3 model/gen_cases.py   regenerate the test cases from the reference model

Run `make lane-final chip-final` in sequence (not with `-j`): the chip is synthesised against the routed lane's views, which `lane-final` writes.

## Contents

| Folder | Contents |
|---|---|
| doc/ | specification, interface, integration notes, design review, bus plan, pad and bond list, unit sections in doc/spec/ |
| rtl/ | the Verilog of release 2.5, one module per file; rtl/files.f lists it in order |
| eco/ | release 2.3's ECO: its change as patches to release 2.2's sources and its spare patch, which run at 71c809c (eco/access_error/README.rst) |
| model/ | the bit-exact reference model and the case generator |
| tb/ | the chip testbench and the lane's own testbench, as locked; tests/bench holds the patches of the chip's copy |
| tests/ | generated cases (tests/cases), cell models for simulation (tests/models), unit testbenches (tests/unit, the gate enable benches in tests/unit/gates), the lock-step run (tests/lockstep), the gate count's test netlists (tests/gating), the four-state and scan shift benches, the lane's reset bench (tests/lane) and the mutant proofs (tests/mutants) |
| constraints/ | SDC by level and mode |
| flow/ | the layout scripts and settings, the fill, the own checks and the hand-off rules |
| signoff/ | sign-off configurations, locked limits and the pending list |
| runs/ | the table of runs, run records, sign-off figures (runs/signoff.csv), pictures and report excerpts |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
