# MERANO-TRK

MERANO-TRK is a 64-target USBL transponder tracker sold as a standalone chip in IHP SG13G2. It takes 12-bit complex baseband from a four-element hydrophone array at 12 kS/s per channel, correlates it against 64 transponder codes of 255 BPSK chips in three Doppler bins, declares arrivals with a fixed seven-cycle report latency, measures their range and direction cosines, and updates 64 tracks with an interacting-multiple-model filter after each listening window. The core runs at 120 MHz; the die has a ring of 61 pads, seven SRAMs and six copies of the hardened correlator lane.

<img src="runs/pictures/chip_route.png" width="480" alt="routed chip: pad ring, seven SRAMs and six lanes, each framed and named by instance">

The picture is the routed chip of the release run `release_1.1` (runs/release_1.1.rst), with each SRAM and lane framed and named by its instance (`u_hist0` is `u_core.u_hist0.g_macro.u_macro`, `g_lane[0]` is `u_core.g_lane[0].u_lane`); the router's own cut names ("...ne") still show beneath. runs/pictures/lane_route.png shows the routed lane.

## Status

**Release 1.1 is built from commit dd047d9**, tagged `v1.1`. In one `make signoff RUN_NAME=release_1.1` from a fresh clone with an empty build folder, both levels were rebuilt to GDS and **both gave SIGNOFF PASS with `signoff run --release`**: the lane with 28 checks passed and the chip with 31, in func and shift modes at the slow, typical and fast corners, with the figures within 2% of those recorded in runs/signoff.csv. `signoff/pending` is empty. The own checks, the generated documents and the hand-off views come from the same run, which took 31 minutes (runs/release_1.1.rst). Release 1.0 (commit 7db98b9, runs/release_1.0.rst) is superseded: 1.1 protects the lanes' inputs inside the lane and moves `irq`'s reset gate to the root of the reset tree (runs/lane_input_diodes.rst).

The RTL is frozen at commit 7fe924e (runs/rtl_freeze.rst); later RTL changes need a reason from a sign-off report, a review finding or a failing test.

Figures below come from the release run `release_1.1` at commit dd047d9 unless another run is named; runs/runs.csv lists every run, and runs/ holds a record of each that decided something.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, routed lane, both modes, three corners | setup and hold not negative | setup +2.529 ns, hold +0.052 ns | lane sign-off, `--release` |
| Core clock, routed chip, both modes, three corners | setup and hold not negative | setup +0.216 ns, hold +0.059 ns | chip sign-off, `--release` |
| Flat timing across chip and lanes (own check) | not negative | func setup +0.215 ns, hold +0.059 ns; shift hold +0.059 ns | `make own-checks` in the release run |
| Lag of all codes, bins and channels | 10,000 cycles | 8,464 cycles at six lanes | sign-off bench figure |
| All 64 tracks after the window closes | 120,000 cycles | 43,420 in the workload | sign-off bench figure |
| Report latency without contention | 7 cycles | exactly 7, also on the routed netlist (gatesim) | sign-off bench and gatesim |
| Cells at synthesis, chip level and lane | estimate 18,000 and 1,600; planned 52,000 and 3,200 (the chip's corrected to its size measured at six lanes, 51,460 at the first synthesis) | 51,493 and 1,678 | sign-off `size` |
| Die area (outline at RTL freeze) | at most 7,118,224 um2 | 7,118,224 um2 (2,668 x 2,668 um), core 1,987.20 x 1,988.28 um | sign-off `placement`, flow/README.rst |
| Core utilization | 52% | placed 51.9%, routed 53.4% | `make own-checks` |
| Static IR drop | 2% per rail (1.6% chip, 0.4% lane) | VDD: chip 1.047%, lane 0.157%, 1.204% added; VSS 0.986% added | sign-off ir, `make own-checks` |
| Signal layers | Metal1 to Metal5 | lane Metal2 to Metal4, chip Metal1 to Metal5 | sign-off routing |
| Seal ring, fill, density | present, density passing | passing | chip sign-off drc |
| DRC and LVS | clean | clean at both levels (the chip's extra DRC rules are not run at a release of over 10,000 cells) | sign-off drc, lvs |
| Antenna | the kit's rules | passing at both levels; 112 diodes inside each lane, 10 from the chip's repair (685 at the chip in release 1.0) | sign-off antenna, runs/lane_input_diodes.rst |
| Coverage | 90% lines and branches | chip 95.0% lines, 91.4% branches; lane 100% | sign-off coverage |
| Mutants | 85% of all, 70% of control | chip 93.3% and 95%; lane 96.7% and 100% | sign-off mutants, `--release` |
| Flow's post-route timing against sign-off | within 2% of the period (0.167 ns) | setup -0.110 to -0.003 ns, hold -0.000 to +0.006 ns at the 20 worst ends of func mode | runs/extraction.rst, on the layout of `release_1.1` |
| Sign-off at every level | SIGNOFF PASS | lane PASS, chip PASS, both `--release` | runs/release_1.1.rst |

Open at this commit:

- The cell count is about 1.7 times the 31,000 of the requirements (detector, rotator, tracker and measurement unit); the locked plan is corrected to 52,000 at the chip level.
- The router still counts each bond pad's plate into its pad's net, so the flow reads the pads' outside paths 1.4 to 2.8 ns slower than sign-off, and `irq` keeps a flow-only budget (flow/README.rst, Extraction and repair margins). For the same kind of reason the flow's func ECO reports hold misses at `rpt_data` at the slow corner (worst -0.176 ns) that sign-off, timing one corner at a time, does not see (+1.32 ns there): the forwarded clock's latency mixes the corners when both are loaded.
- Global route's setup estimate was measured against the routed chip and its 0.4 ns aim kept (runs/grt_margins_table.rst); the fifth of each slew and load limit that design repair keeps in hand there is not sized from that measurement: routed loads reach 1.5 times the estimate at the 95th percentile and about twice at the 99th. Sign-off's electrical check passed.
- One lane mutant survives ("first is never reset"), since no document gives the sums a value between a reset and the next `first` (runs/lane_mutants.rst).
- The stricter copy of the kit's antenna deck (clean on the chip, 106 gates flagged in the lanes once the protection is taken out) ran by hand, not from the build (runs/lane_input_diodes.rst).
- CI passed 8 of 8 in fresh clones with an empty home folder at the release commit dd047d9 and at 8a641e4, which adds the release's documents (about 11 minutes each); later commits change only documents and run records.

## Tools

The project needs the `signoff` command installed on the machine; it is the project's sign-off, and only its SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and equivalence run through the tools named in [tools/README.rst](tools/README.rst), with their versions. OpenROAD draws the pictures and KLayout names their blocks, KLayout merges the GDS and draws the fill, the kit's generator draws the seal ring, and Verilator runs the testbench.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

`make ci` took about 16 minutes in a fresh clone on this machine (8 parts passed). It checks the case files against the model, runs the unit testbenches and the four-state reset check, runs `signoff run --only lock,design,bench,coverage,mutants` at both levels (coverage of 90% of lines and branches, and the mutant scores, join CI there), builds both levels through placement with their stage and floorplan checks, shifts every scan chain, runs early sign-off on each placed level and proves the placed netlists equal to the RTL. Other targets:

    make lane chip               both levels through placement (LANES=6 by default)
    make lane-final chip-final   both levels routed, with GDS, seal ring, fill and pictures (about 10 minutes)
    make signoff RUN_NAME=NAME   the release: both levels to GDS, signoff run --release at each level (about
                                 25 minutes at the chip), the own checks, the four-state and scan checks, the
                                 generated documents and the hand-off views; logs and times in build/release
    make own-checks              flat timing across both levels, static IR and DC current, utilization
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
| rtl/ | the Verilog, one module per file; rtl/files.f lists it in order |
| model/ | the bit-exact reference model and the case generator |
| tb/ | the chip testbench and the lane's own testbench |
| tests/ | generated cases (tests/cases), cell models for simulation (tests/models), unit testbenches (tests/unit), the four-state and scan shift benches |
| constraints/ | SDC by level and mode |
| flow/ | the layout scripts and settings, the fill, the own checks and the hand-off rules |
| signoff/ | sign-off configurations, locked limits and the pending list |
| runs/ | the table of runs, run records, sign-off figures (runs/signoff.csv), pictures and report excerpts |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
