# MERANO-TRK

MERANO-TRK is a 64-target USBL transponder tracker sold as a standalone chip in IHP SG13G2. It takes 12-bit complex baseband from a four-element hydrophone array at 12 kS/s per channel, correlates it against 64 transponder codes of 255 BPSK chips in three Doppler bins, declares arrivals with a fixed seven-cycle report latency, measures their range and direction cosines, and updates 64 tracks with an interacting-multiple-model filter after each listening window. The core runs at 120 MHz; the die has a ring of 61 pads, seven SRAMs and six copies of the hardened correlator lane.

<img src="runs/pictures/chip_place.png" width="320" alt="placed chip: pad ring, seven SRAMs, two rows of lanes">

The picture is the placed chip of run `chip_kit_sram_liberty` (runs/chip_placement.rst); runs/pictures/chip_route.png shows the routed chip.

## Status

The design is **not signed off**. The RTL, the reference model, the testbench and the layout exist at full size at both levels (chip and lane), and both levels are routed. The lane's whole sign-off run gives SIGNOFF OPEN with one item left (control mutants); the chip has a routed database and a GDS with seal ring and fill but no whole sign-off run yet. Every open item is listed in `signoff/pending`.

Figures below come from commit e015db6 and the runs named; the runs are recorded in `runs/`.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock at the slow corner, 5% OCV, 250 ps uncertainty, placed | WNS no worse than -0.42 ns | lane +2.335 ns, chip +0.192 ns | placement in `make ci` |
| Core clock, routed lane, both modes, three corners | setup and hold not negative | setup +2.536 ns, hold +0.051 ns | sign-off run of the lane, runs/lane_backend.rst |
| Core clock, routed chip | setup and hold not negative | setup -0.130 ns (1 endpoint), shift hold -1.08 ns (8 endpoints), shift removal -1.25 ns | trial sign-off run of the chip, runs/chip_backend.rst |
| Lag of all codes, bins and channels | 10,000 cycles | 8,464 cycles at six lanes | testbench run `workload`, FIGURE lag_cycles |
| All 64 tracks after the window closes | 120,000 cycles | 43,420 in the workload; about 97,600 with every target updated | testbench run `workload`; doc/spec/tracker.rst |
| Report latency without contention | 7 cycles | exactly 7 | testbench run `workload`, FIGURE report_latency_cycles |
| Cells of all levels | about 31,000 | 61,477 (chip level 51,409, six lanes of 1,678) | synthesis in `make ci`, runs/first_synthesis.rst |
| Core utilization at RTL freeze | 52% | die sized at 52%; 58% after placement | flow/README.rst |
| Square die | square | 2,645 x 2,645 um | flow/README.rst |
| Static IR drop | 2% per rail (1.6% chip, 0.4% lane) | lane 0.105%; chip not run | sign-off run of the lane |
| Signal layers | Metal1 to Metal5 | lane Metal2 to Metal4, chip Metal1 to Metal5 | routed databases |
| Seal ring and fill | present | in the chip GDS; density rules not yet met (45 markers) | runs/chip_backend.rst |
| DRC and LVS | clean | lane clean; chip not run | sign-off run of the lane |
| Sign-off at every level | SIGNOFF PASS | lane OPEN, chip not run whole | signoff/pending |

Open at this commit:

- The cell count is about twice the planned 31,000. The detector, the rotator, the tracker and the measurement unit hold most of it (runs/first_synthesis.rst).
- Mutants: the chip's bench catches 24 of 30 (85% needed) and the lane's 2 of 3 non-equivalent control mutants (70% needed); the survivors need better tests.
- The chip has not had a whole sign-off run on `signoff/chip.toml`. A trial run found one setup miss, shift-mode hold and removal misses, density markers, and crossings and equivalence items still to settle (runs/chip_backend.rst).
- The twelve testbench runs take 43 to 56 s in Verilator, over the 40 s that keeps gate-level simulation and mutants quick; about half of each generated case is the template load over SPI.
- RTL freeze is not declared.

## Tools

The project needs the `signoff` command installed on the machine; it is the project's sign-off, and only its SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and equivalence run through the tools named in [tools/README.rst](tools/README.rst), with their versions. OpenROAD draws the pictures, KLayout merges the GDS, and Verilator runs the testbench.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

`make ci` took about 13 minutes in a fresh clone on this machine (8 parts passed). It checks the case files against the model, runs the unit testbenches and the four-state reset check, runs `signoff run --only lock,design,bench,mutants` at both levels, builds both levels through placement with their stage and floorplan checks, shifts every scan chain, runs early sign-off on each placed level and proves the placed netlists equal to the RTL. Other targets:

    make lane chip       both levels through placement (LANES=6 by default)
    make lane-final chip-final   both levels routed, with GDS and pictures
    make signoff         every level to GDS, the sign-off command at each level, the four-state and scan checks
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
