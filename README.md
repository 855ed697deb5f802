# Tuskegee-DCE: dual-reference die-to-die compare engine

The die compare engine is one 256-pixel strip slice of a wafer inspector's
defect processor. It takes the same strip from the test die and from two
reference dies over three AXI4-Stream inputs, registers each reference to the
test die patch by patch with a sub-pixel shift, and sends out, for every test
pixel, its difference from the median of the three dies with a defect flag.
Sixteen engines side by side cover a 4,096-pixel swath at 72 Gpixel/s. The
block is built in ASAP7 at 1.125 GHz (889 ps) with four SRAM macros.

<img src="runs/run3-placed.png" alt="Placed layout: four SRAM macros down the west edge, registers coloured by unit" height="400">

*Placed layout of run3 (commit 2fee200): the four SRAM macros in the west
column (reference A, test die, reference B, sum store from north to south),
registers coloured by unit, other logic grey.*

The specification is [doc/spec.rst](doc/spec.rst), the ports and transfers are
in [doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The RTL is complete at full size, passes
every testbench run at four and three lanes, and meets the sign-off command's
lock, design, bench, coverage and mutant checks. The flow runs through detailed
placement. The clock tree, routing, GDS, the hand-off views, the whole sign-off
run and the threshold-voltage recovery are open, and so is the size: the
design is about twice the planned 50,000 cells. The open sign-off items are
listed, each with its reason, in [signoff/pending](signoff/pending).

The figures come from commit 2fee200: the sign-off command's function checks
(`signoff run signoff/dce.toml --only lock,design,bench,coverage,mutants`) and
the flow run `run3` recorded in [runs/](runs/runs.rst).

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Clock | 889 ps (1.125 GHz) | WNS -3.9 ps (TNS -12.9 ps) at SS after detailed placement, ideal clock | run3 | open: 3.9 ps short before the clock tree; within the 44 ps allowed at placement |
| Setup at SS with OCV, hold at SS and FF | no negative slack | hold +26.8 ps at SS and -14.1 ps at FF before the clock tree and hold repair | run3 | open |
| Input / output delay | 356 / 400 ps | in the SDC, checked by the early sign-off | `signoff --early`, run3 | met in the constraints |
| Throughput | 1 pixel per lane per cycle (0.99 at least) | 4.0 pixels a cycle at 4 lanes (4.5 Gpixel/s) | bench run `workload` | met |
| Latency, test-store read to output register | at most 12 cycles | 11 for the later lane group | RTL assertion in every bench run | met |
| SLVT share | at most 25% of cells at every step | 0% after synthesis, 0.03% (31 cells) after placement | `scripts/vt_mix.tcl`, run3 | met so far |
| RVT share at hand-off | at least 35% | 52.0% after placement; no recovery stage yet | run3 | open (no hand-off database) |
| Static IR drop | at most 3% per rail | not measured | | open |
| Size | about 50,000 cells | 112,100 synthesized, 111,587 placed (at three lanes 114,184 before flattening, so four lanes stay) | run3 | open: 2.2 times the plan |
| Outline | 5:1, 53% starting utilization | core 104.65 x 523.26 um (5.0:1), die 108.97 x 527.58 um, 53.0% at the floorplan | run3, `scripts/check_floorplan.tcl` | met |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | passed | sign-off function checks | met |

## Tools

| tool | used for |
|---|---|
| `signoff` (the machine's sign-off command, needed by the project) | the project's sign-off; only `SIGNOFF PASS` is signed off |
| KLayout | the layout picture |
| Verilator 5 | testbench runs (`make sim`) |
| Yosys with `read_slang` | synthesis |
| OpenROAD | floorplan, power grid, placement |
| Python 3 with NumPy, pytest | reference model and vectors |

The ASAP7 kit and its fakeram macros come from the installed
OpenROAD-flow-scripts platform (`$FLOW_HOME/platforms/asap7`); nothing of the
kit is copied into the repository.

## Test

    make ci

runs what CI runs: the sign-off command's lock, design and bench checks, the
reference model's own tests, the flow through global placement, the early
sign-off of the placed database and the floorplan check. It ends with a line
`N passed, N failed`.

Other targets: `make sim` (the ten testbench runs at four lanes),
`make sim-lanes3` (the same at three lanes, outside sign-off; 2.91 pixels a
cycle, 32/33 of a pixel per lane per cycle by design), `make model-test`,
`make flow-detail-place` (the flow through detailed placement, about 15
minutes at 8 threads). A stage is redone when the content of its sources
changes, not their dates. `make signoff` (the whole flow to GDS, then every
check) does not exist yet, because the flow ends at detailed placement.

CI runs `bash .ci/run`, which installs pytest, checks that the tools are
present and runs `make ci`. It took 18 minutes on commit 2fee200, most of it
synthesis, global placement and the mutant runs.

## Open items and known weaknesses

- Not routed: no clock tree, hold repair, routing, GDS, extraction, hand-off
  views (GDS, LEF, Liberty, SPEF) or whole sign-off run yet, so the IR drop,
  power, DRC and LVS targets are unmeasured. Each stands in `signoff/pending`.
- Size: 112,100 synthesized cells against about 50,000 planned. The row delay
  and prefetch stages, the moment units' word buffers and the scan flop's QN
  output are the main reasons (see the specification, Size and floorplan).
- Scan: the netlist has scan flops with their scan pins tied low; the 16
  chains are not stitched and the shift simulation is not written.
- The threshold-voltage recovery stage does not exist yet. RVT is at 52% after
  placement, but hold repair and the clock tree will add cells.
- Frame starts with a reference at `dy = -4`, or a leading offset that must
  drop lines first, cost one to five waiting periods (a pause that depends on
  the configuration only, as the specification allows).
- Four mutants survive (26 of 30 caught); they were read, not proved
  equivalent ([runs/mutants-first.rst](runs/mutants-first.rst)).
- At three lanes the rate is 32/33 of a pixel per lane per cycle by design.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench and the behavioural models of the macros and the clock gate |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/cases/` | generated vectors, one folder per testbench run |
| `flow/` | constraints by mode and one Tcl script per stage |
| `scripts/` | the floorplan check and the threshold-voltage report |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `runs/` | the run table, run records and the layout picture |
| `doc/` | specification, interface, design review |
