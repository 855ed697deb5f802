# Tuskegee-DCE: dual-reference die-to-die compare engine

The die compare engine is one 256-pixel strip slice of a wafer inspector's
defect processor. It takes the same strip from the test die and from two
reference dies over three AXI4-Stream inputs, registers each reference to the
test die patch by patch with a sub-pixel shift, and sends out, for every test
pixel, its difference from the median of the three dies with a defect flag.
Sixteen engines side by side cover a 4,096-pixel swath at 72 Gpixel/s. The
block is built in ASAP7 at 1.125 GHz (889 ps) with four SRAM macros.

<img src="runs/run5-routed.png" alt="Routed layout: power straps and signal wires on M2 to M7 over a tall block, SRAM column on the west edge" height="400">

*Routed layout of run5 (flow of fcc0a61), drawn from its GDS: signal wires
on M2 to M7 and the M5 to M7 straps of the power grid. The SRAMs in the west
column have no layout in the kit and show only their labels.*

The specification is [doc/spec.rst](doc/spec.rst), the ports and transfers are
in [doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The RTL is complete at full size and passes
every testbench run at four and three lanes. Run5 rebuilt it from synthesis
in an empty build folder through scan stitching, the clock tree, routing, the
hold ECO, threshold-voltage recovery and a GDS, and the whole sign-off ran on
that layout in both modes at every corner
([runs/run5-signoff.rst](runs/run5-signoff.rst)). Function, gate-level runs,
equivalence with the synthesized netlist and with the RTL, hold at every
corner, clock slew, routing, DRC, LVS, the power grid, IR drop, power,
crossings, constraints, coverage and mutants pass. Open are setup at SS
(-18.0 ps on 10 endpoints), the port register skew of five reset registers
(62.8 ps against 44.5 ps), and the slew of 305 pins after routing (0.402 ns
against 0.32 ns). Each stands with its figure and cause in
[signoff/pending](signoff/pending). The recorded run ended `SIGNOFF FAIL`
rather than `OPEN`, because the slew miss was new and had no row in
`signoff/pending` at the time; the row is there now, and the run has not been
repeated. The size is open: the design is about 2.2
times the planned 50,000 cells.

The figures come from run5: the flow of commit fcc0a61 on the RTL of d1280dc,
and its whole sign-off run (`make signoff SIGNOFF_FLAGS=--record`, recorded in
`runs/signoff.csv`).

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Clock | 889 ps (1.125 GHz) | setup -18.0 ps at SS (10 endpoints, input paths of reference A's ingest), met at TT and FF, with extracted parasitics and 5% OCV | sign-off, run5 | open |
| Hold at SS, TT and FF | no negative slack | met at every corner (worst +0.35 ps), after 1,296 delay cells of the ECO | sign-off, run5 | met |
| Input / output delay | 356 / 400 ps from the mean clock arrival | in the SDC; port register skew 62.8 ps at SS against 44.5 ps, on 5 of 865 port registers | sign-off `sdc`, `clocks`, run5 | budgets met, port skew open |
| Clock slew | 60 ps at TT | met on every register clock pin | sign-off `clocks`, run5 | met |
| Electrical | Liberty's slew and capacitance limits | 305 pins over the 0.32 ns slew limit at SS, worst 0.402 ns | sign-off `electrical`, run5 | open |
| Throughput | 1 pixel per lane per cycle (0.99 at least) | 4.0 pixels a cycle at 4 lanes (4.5 Gpixel/s) | sign-off `goals`, bench run `workload` | met |
| Latency, test-store read to output register | at most 12 cycles | 11 for the later lane group | `make latency-count` on the final netlist of run5, RTL assertion | met |
| Static IR drop | at most 3% per rail | 2.37% (16.6 mV) at 78.4 mW, fed at the bump points | sign-off `ir`, run5 | met |
| SLVT share | at most 25% of cells at every step | at most 0.5% (649 cells, final) | `scripts/vt_mix.tcl`, every stage of run5 | met |
| RVT share at hand-off | at least 35% | 76.0% after recovery (21,638 cells to RVT) | run5, recovery and final stages | met |
| Size | about 50,000 cells | 111,962 synthesized, 128,213 placed (fill aside) | sign-off `size`, `placement` | open: 2.2 times the plan |
| Outline | 5:1, 53% starting utilization | core 104.652 x 523.260 um, die 108.972 x 527.580 um | sign-off `placement`, `scripts/check_floorplan.tcl` | met, frozen |
| Routing, DRC, LVS | signals on M1 to M7, no violation | 0 router violations, 724,549 um of wire; 0 deck violations on 117 sampled windows; LVS traced to the cells' pins | sign-off, run5 | met |
| Scan | 16 chains within one flop | 16 chains of 1,746 to 1,747 flops; shift simulation through all of them passes on the final netlist | `make scan-shift`, run5 | met |
| Four-state reset | no control output unknown after reset | passes on the final netlist | `make four-state`, run5 | met |
| Coverage, mutants | 90% lines and branches; 85% of 30 and 70% of 20 mutants | 99.64% lines, 99.46% branches; 28 of 30 and 20 of 20 | sign-off `coverage`, `mutants` with the twelve bench runs ([runs/mutants-first.rst](runs/mutants-first.rst)) | met |

### RTL freeze

The RTL was frozen at commit 2fee200, on which run4 was built. The outline
that 53% starting utilization gives is a core of 104.652 x 523.260 um and a
die of 108.972 x 527.580 um. After the freeze an RTL change needs a reason
from a report, a review row or a failing test, named in its commit. One has
been made: d1280dc, from run4's gate-level runs.

## Tools

| tool | used for |
|---|---|
| `signoff` (the machine's sign-off command, needed by the project) | the project's sign-off; only `SIGNOFF PASS` is signed off |
| Verilator 5 | testbench runs (`make sim`) |
| Icarus Verilog 13 | the four-state reset run and the scan shift run on netlists |
| Yosys with `read_slang`, SymbiYosys | synthesis; the proofs of three surviving mutants (`make proofs`) |
| OpenROAD | floorplan, power grid, placement, scan stitching, clock tree, routing, extraction |
| KLayout (Python module) | the GDS stream and the layout pictures |
| Python 3 with NumPy, pytest | reference model and vectors, the own netlist checks |

The ASAP7 kit and its fakeram macros come from the installed
OpenROAD-flow-scripts platform (`$FLOW_HOME/platforms/asap7`); nothing of the
kit is copied into the repository. The SRAMs have no layout in the kit, so
their cells in the GDS are empty and only their LEF abstracts stand for them.

## Test

    make ci

runs what CI runs: the sign-off command's lock, design, bench, coverage and
mutant checks, the reference model's own tests, the flow through global
placement, the early sign-off of the placed database and the floorplan check.
It ends with a line `N passed, N failed`.

    make signoff

rebuilds the flow from synthesis to GDS (`make flow-final`), runs the whole
sign-off (`signoff run signoff/dce.toml`, both modes, every corner) and then the
project's own checks: the floorplan check on the final database, the
threshold-voltage mix of every stage, the scan shift through all 16 chains,
the four-state reset run and the latency register count. Every step runs, and
the target fails if any failed. `make signoff SIGNOFF_FLAGS=--record` also
writes the run's figures to `runs/signoff.csv`. In run5 the flow took about
four hours at 8 threads (detailed routing 88 minutes and the ECO's reroute 43,
with about 47 GB of memory at the peak, so the machine needs swap), and the
sign-off run 39 minutes on 13 cores. The scan shift run takes about 15
minutes in Icarus.

Other targets: `make sim` (the twelve testbench runs at four lanes),
`make sim-lanes3` (the same at three lanes, outside sign-off; 2.91 pixels a
cycle, 32/33 of a pixel per lane per cycle by design), `make model-test`,
`make proofs`, `make flow-STAGE` for each stage (`synth`, `floorplan`, `pdn`,
`global-place`, `detail-place`, `scan`, `cts`, `global-route`,
`detail-route`, `eco`, `vt-recovery`, `final`), and for each own check a
`-fails` target that runs it on a broken copy and must see it fail. A stage is
redone when the content of its sources changes, not their dates.

CI runs `bash .ci/run`, which installs pytest, checks that the tools are
present and runs `make ci`. It passed on commit 5a7689b in a fresh clone with an empty HOME (5 passed, 0 failed, 19 minutes).

## Open items and known weaknesses

- The open sign-off checks of run5 (slack, clocks, electrical) and their
  causes are in [runs/run5-signoff.rst](runs/run5-signoff.rst). None is fixed
  yet: the recovery stage swaps by setup slack alone and can weaken a driver
  past the slew limit, no stage repairs slew on routed parasitics, and the
  ECO's hold buffers on reference A's ingest window cost more setup at
  sign-off than the stage estimated.
- `make signoff` ran its flow and sign-off command end to end in run5, from a
  build folder that was empty at the start of the session but filled stage by
  stage by earlier `make flow-*` targets. The own checks ran beside it from
  `make own-checks`, on the same final database.
- Size: 111,962 synthesized cells against about 50,000 planned. The row delay
  and prefetch stages, the moment units' word buffers and the scan flop's QN
  output are the main reasons (see the specification, Size and floorplan).
  The clock tree stage added 11,969 hold buffers and the ECO 1,296 delay
  cells in run5.
- Hold repair: most of it is on scan inputs between registers of different
  gate groups, since the chains are stitched before the tree and cross the
  groups freely ([runs/run4-clock-tree.rst](runs/run4-clock-tree.rst)).
- The global router printed no overflow summary in this OpenROAD build; the
  detailed router finished with no violation.
- The recovery stage leaves the flops (all LVT) as they are, since it skips
  every cell on a clock net; they are the largest share of the LVT left.
- The flow frees `scan_en` for repair and gives its paths a 7/6-cycle
  multicycle; the reason is written in `flow/common.tcl`, with no proof. The
  sign-off SDC holds `scan_en` in each mode and has no such exception.
- The two surviving mutants of the current draw are proved to change nothing
  the engine reads (`make proofs`); the proofs assume a patch spacing and a
  read window that follow from the specification's band timing but are not
  proved. A third proof settles a reset-cycle survivor of the first draw in a
  moment unit. The other one of that draw, a row fetch's read request in reset,
  is argued in [runs/mutants-first.rst](runs/mutants-first.rst), not proved.
- The result buffer's unbounded proof was run once outside the repository.
- The SRAMs have no layout in the kit: DRC and LVS take them as their LEF pins,
  and power and IR count them at the configured 6 and 2 mW.
- The sign-off DRC deck ran on 117 of 583 windows, as the command samples them.
- Frame starts with a reference at `dy = -4`, or a leading offset that must
  drop lines first, cost one to five waiting periods (a pause that depends on
  the configuration only, as the specification allows).
- The four-state run holds `rst_n` low for four edges, since the interface
  gives no shortest reset; `scan_out` is not checked there, as it carries
  datapath flops in functional mode.
- At three lanes the rate is 32/33 of a pixel per lane per cycle by design.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench and the behavioural models of the macros and the clock gate |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/cases/` | generated vectors, one folder per case (the run `long` replays `workload`), and the scripts that break copies for the checks' must-fail targets |
| `tests/proofs/` | proofs that three surviving mutants change nothing the engine reads |
| `flow/` | constraints by mode and one Tcl script per stage |
| `scripts/` | the floorplan check, the threshold-voltage report, the GDS stream, the layout pictures and the own netlist checks |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `runs/` | the run table, run records and the layout picture |
| `doc/` | specification, interface, design review |
