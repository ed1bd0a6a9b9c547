# MERANO-TRK

MERANO-TRK is a 64-target USBL transponder tracker sold as a standalone chip in IHP SG13G2. It takes 12-bit complex baseband from a four-element hydrophone array at 12 kS/s per channel, correlates it against 64 transponder codes of 255 BPSK chips in three Doppler bins, declares arrivals with a fixed seven-cycle report latency, measures their range and direction cosines, and updates 64 tracks with an interacting-multiple-model filter after each listening window. The core runs at 120 MHz; the die has a ring of 61 pads, seven SRAMs and six copies of the hardened correlator lane.

<img src="runs/pictures/chip_eco_route.png" width="480" alt="routed chip of release 1.2: pad ring, seven SRAMs and six lanes, each framed and named by instance">

The picture is the routed chip of release 1.2 from the release run `release_1.2` at commit 1686941 (runs/release_1.2.rst), with each SRAM and lane framed and named by its instance (`u_hist0` is `u_core.u_hist0.g_macro.u_macro`, `g_lane[0]` is `u_core.g_lane[0].u_lane`). runs/pictures/chip_route.png shows the base of release 1.1 and runs/pictures/lane_route.png the routed lane.

## Status

**Release 1.2 is commit 1686941.** It adds the code enables (`CODE_EN0` to `CODE_EN3` at 0x14 to 0x17, `VERSION` 0x02; interface document, Code enables) as a functional ECO on the routed chip of release 1.1. In one `make signoff RUN_NAME=release_1.2` from a fresh clone with an empty build folder (4,175 s), the lane, the chip of release 1.1 and the ECO were rebuilt to GDS and **all three gave SIGNOFF PASS with `signoff run --release`** (lane 28 checks, chip 31, chip_eco 32), with the figures within 2% of runs/signoff.csv. The own checks, the four-state check, the ECO's unit benches, the scan shift of the ECO's netlist, the bus plan, the pad list, the release reports and the hand-off views followed in the same run and passed (runs/release_1.2.rst). `signoff/pending` is empty. CI passed 9 of 9 at 1686941.

**Release 1.1 (commit dd047d9) is the frozen base.** Its RTL, testbench, cases and scripts are unchanged, and make rebuilds its chip and lane byte for byte (runs/release_1.1.rst). The change of release 1.2 stands as patches in eco/code_enable that make applies to a copy; `flow/eco.mk` synthesises the changed RTL, copies the changed cones into the routed base (1,611 cells, 71 of them registers; 795 base gates removed; 2 base cells shifted a site), proves the patched chip equal to the new netlist, and repairs, refills and streams it (runs/eco_code_enable.rst). The RTL of release 1.1 was frozen at commit 7fe924e (runs/rtl_freeze.rst).

Figures below come from the release run `release_1.2` at commit 1686941, for the ECO's layout unless the base is named; runs/runs.csv lists every run, and runs/ holds a record of each that decided something.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, routed lane, both modes, three corners | setup and hold not negative | setup +2.529 ns, hold +0.052 ns | lane sign-off, `--release` |
| Core clock, routed chip of release 1.2, both modes, three corners | setup and hold not negative | func setup +0.046 ns, hold +0.066 ns; shift setup +12.819 ns | chip_eco sign-off, `--release` |
| Core clock, base of release 1.1 | setup and hold not negative | setup +0.216 ns, hold +0.059 ns | chip sign-off, `--release` |
| Flat timing across chip and lanes (own check) | not negative | func setup +0.034 ns, hold +0.066 ns; shift hold +0.066 ns | `make own-checks` on the ECO |
| Lag of all codes, bins and channels | 10,000 cycles | 8,464 cycles at six lanes | sign-off bench figure |
| All 64 tracks after the window closes | 120,000 cycles | 43,420 in the workload | sign-off bench figure |
| Report latency without contention | 7 cycles | exactly 7, also on the ECO's routed netlist (gatesim) | sign-off bench and gatesim |
| Cells at synthesis, chip level and lane | planned 52,000 and 3,200 | 51,841 (base 51,493) and 1,678 | sign-off `size` |
| ECO scope | at most 2,000 cells added, 10 moved (goals of signoff/chip_eco.toml) | 1,827 added, 795 removed, 4 moved | sign-off `frozen`, `goals` |
| Die area (outline at RTL freeze) | at most 7,118,224 um2 | 7,118,224 um2 (2,668 x 2,668 um) | sign-off `placement` |
| Core utilization | 52% at RTL freeze | base 51.9% placed, 53.4% routed; ECO 53.7% routed (+13,251 um2, 52.2% on the base's placed figure) | `make own-checks` |
| Static IR drop | 2% per rail (1.6% chip, 0.4% lane) | VDD: chip 1.050%, lane 0.157%, 1.207% added; VSS 0.989% added | sign-off ir, `make own-checks` |
| Signal layers | Metal1 to Metal5 | lane Metal2 to Metal4, chip Metal1 to Metal5 | sign-off routing |
| Seal ring, fill, density | present, density passing | passing | sign-off drc |
| DRC and LVS | clean | clean at every level (the chip's extra DRC rules are not run at a release of over 10,000 cells) | sign-off drc, lvs |
| Antenna | the kit's rules | passing at every level | sign-off antenna |
| Coverage | 90% lines and branches | ECO 95.0% lines, 91.4% branches; lane 100% | sign-off coverage |
| Mutants | 85% of all, 70% of control | ECO 93.3% and 100%; base 93.3% and 95%; lane 96.7% and 100% | sign-off mutants, `--release` |
| Sign-off at every level | SIGNOFF PASS | lane, chip and chip_eco PASS, all `--release` | runs/release_1.2.rst |

Open at this commit:

- The ECO's setup margin is small (+0.046 ns at the slow corner, on the SPI read path from the tracker's SRAM to `answer_data_q`, whose read multiplexer gained the four enable registers).
- The cell count is about 1.7 times the 31,000 of the requirements (detector, rotator, tracker and measurement unit); the locked plan is corrected to 52,000 at the chip level.
- The router counts each bond pad's metal into its pad's net. The ECO's stages now read those nets as sign-off does, which also showed that the false `rpt_data` hold misses of release 1.1's ECO came from this and not from mixed corners (runs/eco_port_nets.rst); release 1.1's own stages keep the old reading, and `irq` keeps its flow-only budget.
- Global route's slew and load margins are not sized from the measured routed loads (runs/grt_margins_table.rst); sign-off's electrical check passed.
- One lane mutant survives ("first is never reset"), since no document gives the sums a value between a reset and the next `first` (runs/lane_mutants.rst). Two chip mutants survive in unchanged logic: the multiplier's step counter of `serial_mult` held at zero (it then shifts on after its product has been taken, which no output shows) and the SPI request synchroniser's first stage without reset. The base's sign-off also leaves one control mutant in `corr_sched` (95% of control).
- The stricter copy of the kit's antenna deck runs by hand, not from the build. It found no item on the GDS of release 1.1 (runs/lane_input_diodes.rst) and of release 1.2 (runs/eco_code_enable.rst).
- The ECO's bench runs take 59 s in sign-off's build, over the 40 s at which it notes that gate-level simulation and mutants run slowly (772 s and 946 s in the release run).
- A `CODE_EN` write while lags run is tested only far from the declarations of the codes that it changes, since the interface leaves the order free for passes already started; a detector that read the enable at the declaration instead of at the fetch would pass it.

## Tools

The project needs the `signoff` command installed on the machine; it is the project's sign-off, and only its SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and equivalence run through the tools named in [tools/README.rst](tools/README.rst), with their versions. OpenROAD draws the pictures and KLayout names their blocks, KLayout merges the GDS and draws the fill, the kit's generator draws the seal ring, and Verilator runs the testbench.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

`make ci` took 1,136 s in a fresh clone at 1686941 on this machine, beside the release run (9 parts passed). It checks the case files against the model, runs the unit testbenches and the four-state reset check, runs `signoff run --only lock,design,bench,coverage,mutants` at both levels and on the release 1.2 ECO's patched RTL (with the ECO's case check, unit benches and four-state check), builds both levels through placement with their stage and floorplan checks, shifts every scan chain, runs early sign-off on each placed level and proves the placed netlists equal to the RTL. Other targets:

    make lane chip               both levels through placement (LANES=6 by default)
    make lane-final chip-final   both levels routed, with GDS, seal ring, fill and pictures (about 10 minutes)
    make eco-final               the release 1.2 ECO on the routed chip, with GDS and picture (build/chip_eco)
    make signoff RUN_NAME=NAME   the release: both levels and the ECO to GDS, signoff run --release of lane, chip
                                 and chip_eco, the own checks, the four-state, unit bench and scan checks of the ECO, the generated
                                 documents and the hand-off views of the ECO; logs and times in build/release
    make own-checks              flat timing across both levels, static IR and DC current, utilization
    make bus-plan pad-list RUN_NAME=NAME   doc/bus_plan.rst and doc/pads.rst from the routed chip
    make handoff RUN_NAME=NAME   GDS, LEF, Liberty, netlists (also with supplies), SPEF and SDC in build/handoff,
                                 with a manifest of checksums, commit, run and step
    make release-reports RUN_NAME=NAME   timing and IR excerpts of the sign-off runs in runs/release_reports.rst
    make grt-margins RUN_NAME=NAME   global route's estimates against the routed chip in runs/grt_margins_table.rst
    python3 flow/port_slack.py build/signoff/chip/timing   worst sign-off slack at each group of ports
    python3 model/gen_cases.py   regenerate the test cases from the reference model

Run `make lane-final chip-final eco-final` in sequence (not with `-j`): the chip is synthesised against the routed lane's views, which `lane-final` writes, and the ECO starts from the routed chip.

## Contents

| Folder | Contents |
|---|---|
| doc/ | specification, interface, integration notes, design review, bus plan, pad and bond list, unit sections in doc/spec/ |
| rtl/ | the Verilog of release 1.1, one module per file; rtl/files.f lists it in order |
| eco/ | the release 1.2 change as patches to the sources of release 1.1 (eco/code_enable) |
| model/ | the bit-exact reference model and the case generator |
| tb/ | the chip testbench and the lane's own testbench |
| tests/ | generated cases (tests/cases), cell models for simulation (tests/models), unit testbenches (tests/unit), the four-state and scan shift benches |
| constraints/ | SDC by level and mode |
| flow/ | the layout scripts and settings, the fill, the own checks and the hand-off rules |
| signoff/ | sign-off configurations, locked limits and the pending list |
| runs/ | the table of runs, run records, sign-off figures (runs/signoff.csv), pictures and report excerpts |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
