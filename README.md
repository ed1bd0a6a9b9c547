# MERANO-TRK

MERANO-TRK is a 64-target USBL transponder tracker sold as a standalone chip in IHP SG13G2. It takes 12-bit complex baseband from a four-element hydrophone array at 12 kS/s per channel, correlates it against 64 transponder codes of 255 BPSK chips in three Doppler bins, declares arrivals with a fixed seven-cycle report latency, measures their range and direction cosines, and updates 64 tracks with an interacting-multiple-model filter after each listening window. The core runs at 120 MHz; the die has a ring of 61 pads, seven SRAMs and six copies of the hardened correlator lane.

<img src="runs/pictures/chip_route.png" width="360" alt="routed chip: pad ring, seven SRAMs, two rows of lanes">

The picture is the routed chip of run `chip_irq_budget` (runs/chip_signoff.rst); runs/pictures/lane_route.png shows the routed lane.

## Status

**Both levels give SIGNOFF PASS** from whole runs of `signoff run` in func and shift modes at the slow, typical and fast corners: the lane (run `lane_fill`, 27 checks passed) and the chip (run `chip_irq_budget`, 30 checks passed, with `--record`). `signoff/pending` is empty. Neither run is a `--release` run; see the open items.

The RTL is frozen at commit 7fe924e (runs/rtl_freeze.rst); later RTL changes need a reason from a sign-off report, a review finding or a failing test.

Figures below come from commit 829794e and the runs named; the runs are recorded in `runs/` (runs/runs.csv and one record for each stage).

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, routed lane, both modes, three corners | setup and hold not negative | setup +2.536 ns, hold +0.051 ns | lane sign-off, run `lane_fill` |
| Core clock, routed chip, both modes, three corners | setup and hold not negative | setup +0.166 ns, hold +0.013 ns | chip sign-off, run `chip_irq_budget` |
| Flat timing across chip and lanes (own check) | not negative | func setup +0.127 ns, hold +0.080 ns; shift hold +0.013 ns | `make flat-timing`, runs/chip_signoff.rst |
| Lag of all codes, bins and channels | 10,000 cycles | 8,464 cycles at six lanes | sign-off bench figure |
| All 64 tracks after the window closes | 120,000 cycles | 43,420 in the workload | sign-off bench figure |
| Report latency without contention | 7 cycles | exactly 7, also on the routed netlist (gatesim) | sign-off bench and gatesim |
| Cells at synthesis, chip level and lane | estimate 18,000 and 1,600, planned 52,000 and 3,200 (corrected to the sizes measured at six lanes) | 51,460 and 1,678 | sign-off `size`, runs `chip_irq_budget` and `lane_fill` |
| Core utilization at RTL freeze | 52% | placed 51.9%, routed 53.5% | `make utilization` |
| Die and core | square | die 2,668 x 2,668 um, core 1,987.20 x 1,988.28 um | flow/README.rst |
| Static IR drop | 2% per rail (1.6% chip, 0.4% lane) | chip 0.881%, lane 0.113%, 0.994% added | sign-off ir, `make ir-em` |
| Signal layers | Metal1 to Metal5 | lane Metal2 to Metal4, chip Metal1 to Metal5 | routed databases |
| Seal ring, fill, density | present, density passing | passing | chip sign-off drc |
| DRC and LVS | clean | clean at both levels | sign-off runs |
| Coverage | 90% lines and branches | chip 95.0% lines, 91.4% branches; lane 100% | sign-off coverage |
| Sign-off at every level | SIGNOFF PASS | lane PASS, chip PASS | runs/signoff.csv |

Open at this commit:

- Not a release: `signoff run --release` of the lane fails its control mutants (66.7% against 70%), because the extra lane testbench that catches the survivor does not count there, and the chip's pins cannot show it. The chip was not run with `--release`, so its extra DRC rules were not run.
- The cell count is about twice the planned 31,000 (detector, rotator, tracker and measurement unit).
- The router's own extraction reads about a tenth less wire capacitance than sign-off's and counts the bond pads' plates; the flow keeps margins and a flow-only irq budget for it (flow/README.rst).
- Chip hold at sign-off is +0.013 ns, thin.
- CI last passed (8 of 8, about 16 minutes) in a fresh clone at commit 118cc7a; it was not run again at this commit.

## Tools

The project needs the `signoff` command installed on the machine; it is the project's sign-off, and only its SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and equivalence run through the tools named in [tools/README.rst](tools/README.rst), with their versions. OpenROAD draws the pictures, KLayout merges the GDS and draws the fill, the kit's generator draws the seal ring, and Verilator runs the testbench.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

`make ci` took about 16 minutes in a fresh clone on this machine (8 parts passed). It checks the case files against the model, runs the unit testbenches and the four-state reset check, runs `signoff run --only lock,design,bench,coverage,mutants` at both levels (coverage of 90% of lines and branches, and the mutant scores, join CI there), builds both levels through placement with their stage and floorplan checks, shifts every scan chain, runs early sign-off on each placed level and proves the placed netlists equal to the RTL. Other targets:

    make lane chip               both levels through placement (LANES=6 by default)
    make lane-final chip-final   both levels routed, with GDS, seal ring, fill and pictures (about 10 minutes)
    make signoff                 every level to GDS, then the sign-off command at each level (about an hour
                                 at the chip), the four-state and scan checks, the own checks, the generated
                                 documents and the hand-off views
    make own-checks              flat timing across both levels, static IR and DC current, utilization
    make bus-plan pad-list RUN_NAME=NAME   doc/bus_plan.rst and doc/pads.rst from the routed chip
    make handoff                 GDS, LEF, Liberty, netlists, SPEF and SDC in build/handoff, with checksums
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
