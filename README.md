# MERANO-TRK

MERANO-TRK is a 64-target USBL transponder tracker sold as a standalone chip in IHP SG13G2. It takes 12-bit complex baseband from a four-element hydrophone array at 12 kS/s per channel, correlates it against 64 transponder codes of 255 BPSK chips in three Doppler bins, declares arrivals with a fixed seven-cycle report latency, measures their range and direction cosines, and updates 64 tracks with an interacting-multiple-model filter after each listening window. The core runs at 120 MHz; the die has a ring of 61 pads, seven SRAMs and six copies of the hardened correlator lane.

<img src="runs/pictures/chip_place.png" width="320" alt="placed chip: pad ring, seven SRAMs, two rows of lanes">

The picture is the placed chip of run `chip_kit_sram_liberty` (runs/chip_placement.rst).

## Status

The design is **not signed off**. The RTL, the reference model, the testbench and the layout to placement exist at full size at both levels (chip and lane); the clock tree, routing, GDS and sign-off are being brought up. The sign-off command has not yet given SIGNOFF PASS at any level. Every open item is listed in `signoff/pending` and `tb/pending`.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock at the slow corner, 5% OCV, 250 ps uncertainty | 8.333 ns; placement within 5% (WNS no worse than -0.42 ns) | lane +2.335 ns, chip -0.128 ns at placement, ideal clocks | runs `lane_284`, `chip_kit_sram_liberty` (commit 1a49715) |
| Lag of all codes, bins and channels | 10,000 cycles | 8,464 cycles at six lanes | testbench run `workload`, FIGURE lag_cycles (commit 2d89eb3) |
| All 64 tracks after the window closes | 120,000 cycles | 43,420 cycles in the workload; 97,600 with every target updated (tracker unit bench) | testbench run `workload`, FIGURE track_cycles (commit 2d89eb3); doc/spec/tracker.rst |
| Report latency without contention | 7 cycles | exactly 7 | testbench run `workload`, FIGURE report_latency_cycles (commit 2d89eb3) |
| Cells of all levels | about 31,000 | about 60,000 (chip level 51,746 and six lanes of 1,678 before the rotator and tracker were reduced) | runs/first_synthesis.rst |
| Core utilization at RTL freeze | 52% | die sized at 52% from the first synthesis; 58% after placement | flow/README.rst, runs/chip_placement.rst |
| Square die | square | 2,645 x 2,645 um | flow/README.rst |
| Static IR drop | 2% per rail (1.6% chip, 0.4% lane) | not run yet | |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5 set in the flow; not routed at the chip yet | flow/chip_settings.tcl |
| Seal ring and fill | present | not built yet | |
| Sign-off at every level | SIGNOFF PASS | not reached | signoff/pending |

Open at this commit:

- The cell count is about twice the planned 31,000; the chip level is over the planned 36,000 cells of its limits (the bar is 1.5 times that). The detector, the tracker, the rotator and the measurement unit hold most of it (runs/first_synthesis.rst).
- The testbench run `random_start` fails on reset faults found from a random start state (tb/pending).
- Clock tree, routing, GDS, seal ring, fill, IR drop, DRC and LVS are not complete, and no whole sign-off run has passed.

## Tools

The project needs the `signoff` command installed on the machine; it is the project's sign-off, and only its SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and equivalence run through the tools named in [tools/README.rst](tools/README.rst), with their versions. OpenROAD draws the pictures, KLayout merges the GDS, and Verilator runs the testbench.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the case files against the model, runs the unit testbenches, runs `signoff run --only lock,design,bench` at both levels, builds both levels through placement with their stage and floorplan checks, runs early sign-off on each placed level and checks equivalence of the placed netlist with the RTL. Other targets:

    make lane chip       both levels through placement (LANES=6 by default)
    make pictures        pictures of the placed levels
    python3 model/gen_cases.py      regenerate the test cases from the reference model

## Contents

| Folder | Contents |
|---|---|
| doc/ | specification, interface, integration notes, design review, unit sections in doc/spec/ |
| rtl/ | the Verilog, one module per file; rtl/files.f lists it in order |
| model/ | the bit-exact reference model and the case generator |
| tb/ | the chip testbench |
| tests/ | generated cases (tests/cases), cell models for simulation (tests/models), unit testbenches (tests/unit) |
| constraints/ | SDC by level and mode |
| flow/ | the layout scripts and settings |
| signoff/ | sign-off configurations, locked limits and the pending list |
| runs/ | the table of runs, run records and pictures |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
