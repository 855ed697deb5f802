# Tuskegee-DCE: dual-reference die-to-die compare engine

The die compare engine is one 256-pixel strip slice of a wafer inspector's
defect processor. It takes the same strip from the test die and from two
reference dies over three AXI4-Stream inputs, registers each reference to the
test die patch by patch with a sub-pixel shift, and sends out, for every test
pixel, its difference from the median of the three dies with a defect flag.
Sixteen engines side by side cover a 4,096-pixel swath at 72 Gpixel/s. The
block is built in ASAP7 at 1.125 GHz (889 ps) with four SRAM macros.

<img src="runs/run6-routed.png" alt="Routed layout: signal wires on M2 to M7 over a tall block, SRAM column on the west edge" height="400">

*Routed layout of run6 (flow of e9e30c4), drawn from its GDS: signal wires
on M2 to M7 and the M5 to M7 straps of the power grid. The SRAMs in the west column have no layout in the kit and show
only their labels.*

The specification is [doc/spec.rst](doc/spec.rst), the ports and transfers are
in [doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The RTL is complete at full size and passes
every testbench run at four and three lanes. Run6 rebuilt the block from
synthesis through scan stitching, the clock tree, routing, the timing ECO and
a GDS with this round's flow fixes, and the whole sign-off ran on that layout
in both modes at every corner ([runs/run6-closure.rst](runs/run6-closure.rst)).
The main flow now ends at the ECO's database; the threshold-voltage recovery
is no longer part of it.

Run6 fixed what it aimed at in the tree stage and the router. Cutting the scan
chains again after the tree by clock leaf took the tree stage's hold buffers
from 11,969 to 9,783, and those on scan inputs from 6,935 to 862. The global
router's overflow is now read from its summary, and it is 0. The ECO's step
that moved late port registers up the tree made the clock worse, though. It
hung the seven reset registers on a long trunk net of the free registers'
subtree, which slowed that net, so setup, hold and port skew all got worse
than in run5. The sign-off run ended `SIGNOFF OPEN`: 25 checks
passed, and slack, clocks and electrical are open, each with its row in
[signoff/pending](signoff/pending). Function, gate-level runs, equivalence,
RTL, crossings, constraints, routing, DRC, LVS, the power grid, IR drop,
power, coverage and mutants pass, and so do all the project's own checks.

The figures come from run6: the flow of commit e9e30c4 on the RTL of
d1280dc, and its whole sign-off run (`make signoff SIGNOFF_FLAGS=--record`,
recorded in `runs/signoff.csv`). Run5's figures are in its records.

| Target | Limit | Measured (run6) | Source | State |
|---|---|---|---|---|
| Clock | 889 ps (1.125 GHz) | setup -33.9 ps at SS on 152 of 59,149 endpoints (enables of clock gates launched by `u_control.run_reg`, and reference A's ingest window inputs); +55.7 ps at TT, +95.0 ps at FF; extracted parasitics and 5% OCV | sign-off `slack` | open |
| Hold at SS, TT and FF | no negative slack, and 6 ps of margin in the flow | -2.1 ps at SS, -16.3 ps at TT, -27.0 ps at FF (10 endpoints, `rst_n` into the reset registers), in both modes | sign-off `slack` | open |
| Input / output delay | 356 / 400 ps from the mean clock arrival | in the SDC; port registers 58.4 ps at SS, 65.5 ps at TT and 71.6 ps at FF on 5 of 871 port registers (the moved reset registers) against 44.5 ps | sign-off `sdc`, `clocks` | budgets met, port skew open |
| Clock slew | 60 ps at TT | 282.2 ps at TT on 6 of 27,946 register clock pins (the moved reset registers) | sign-off `clocks` | open |
| Electrical | Liberty's slew and capacitance limits | 10 pins over the 0.32 ns slew limit at SS, worst 0.334 ns, on the scan enable tree | sign-off `electrical` | open |
| Throughput | 1 pixel per lane per cycle (0.99 at least) | 4.0 pixels a cycle at 4 lanes (4.5 Gpixel/s) | sign-off `goals`, bench run `workload` | met |
| Latency, test-store read to output register | at most 12 cycles | 11 for the later lane group | `make latency-count` on the final netlist, RTL assertion | met |
| Static IR drop | at most 3% per rail | 2.38% (16.6 mV) at 78.8 mW, fed at the bump points | sign-off `ir` | met |
| SLVT share | at most 25% of cells at every step | at most 0.6% (782 cells, final) | `scripts/vt_mix.tcl`, every stage | met |
| RVT share at hand-off | at least 35% | 57.9% as synthesized and repaired, with no recovery | final stage | met |
| Size | about 112,000 cells at four lanes (planned at 50,000 before trial synthesis); the sign-off bar is 150,000 | 111,962 synthesized, 124,969 placed (fill and taps aside) | sign-off `size`, `placement` | met |
| Outline | frozen: core 104.652 x 523.260 um, die 108.972 x 527.580 um (at most 57,500 um2) | as frozen, set as fixed numbers in `flow/settings.tcl` | sign-off `placement`, `scripts/check_floorplan.tcl` | met (die 57,491 um2) |
| Routing, DRC, LVS | signals on M1 to M7, no violation | 0 router violations, 731,750 um of wire and 1,305,032 vias; 0 deck violations on 117 of 583 windows; LVS traced to the cells' pins | sign-off `routing`, `drc`, `lvs` | met |
| Global route overflow | none | 0, before and after the stage's repair | `flow/global_route.tcl`, router's summary | met |
| Scan | 16 chains within one flop; `scan_en` protocol kept | 16 chains of 1,746 to 1,747 flops, cut by clock leaf after the tree; shift through all of them passes on the final netlist, with the protocol kept at its 3 changes | `make scan-shift` | met |
| Four-state reset | no control output unknown after reset | passes on the final netlist | `make four-state` | met |
| Coverage, mutants | 90% lines and branches; 85% of 30 and 70% of 20 mutants | 99.64% lines, 99.46% branches; 28 of 30 and 20 of 20, the survivors proved (`make proofs`) | sign-off `coverage`, `mutants` | met |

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
| Yosys with `read_slang`, SymbiYosys | synthesis; the proofs (`make proofs`) |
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

builds the flow from synthesis to GDS (`make flow-final`), then runs the whole
sign-off (`signoff run signoff/dce.toml`, both modes, every corner) and, beside
it, the project's own checks: the floorplan check on the final database, the
threshold-voltage mix of every stage, the scan shift through all 16 chains
with its `scan_en` protocol, the four-state reset run and the latency register
count. Both run to the end, and the target fails if either failed; their logs
go to `build/logs/`. `make signoff SIGNOFF_FLAGS=--record` also writes the
run's figures to `runs/signoff.csv`. Each stage's wall time and peak memory
goes to `build/flow/usage.txt`. In run6 the flow took about 3 h 40 min at 8
threads, with the detailed route (93 minutes, 44.6 GiB) and the ECO (54
minutes, 45.5 GiB) needing the machine's memory to themselves, so the machine
needs swap. The sign-off run took 39 minutes on 12 cores.

Other targets: `make sim` (the twelve testbench runs at four lanes),
`make sim-lanes3` (the same at three lanes, outside sign-off; 2.91 pixels a
cycle, 32/33 of a pixel per lane per cycle by design), `make model-test`,
`make proofs` (five proofs, about 20 minutes), `make flow-STAGE` for each stage (`synth`,
`floorplan`, `pdn`, `global-place`, `detail-place`, `scan`, `cts`,
`global-route`, `detail-route`, `eco`, `final`), and for each own check a
`-fails` target that runs it on a broken copy and must see it fail. A stage is
redone when the content of its sources changes, not their dates.
`make flow-vt-recovery` still writes the old recovery swaps from the ECO's
database, outside the main flow; the final stage does not read them.

CI runs `bash .ci/run`, which installs pytest, checks that the tools are
present and runs `make ci`. It passed on commit 5a7689b in a fresh clone with
an empty HOME (5 passed, 0 failed, 19 minutes). Later commits had not run in
CI when this was written.

## Open items and known weaknesses

- Port register clocks. The ECO moved the seven reset registers onto a trunk
  net (`net6747`, after the repeater `wire6748`) whose 150 um of wire already
  fed the free registers' four leaf buffers. It judged each move by the
  arrival before the new branches were routed, and the extra load made those
  registers and every free register below the net later (latest register
  574.6 ps at SS against 520.6 in run5). The reset registers are late in the
  first place because the tree builder puts the block's few free registers
  on a subtree of their own with long leaf nets
  ([runs/run6-closure.rst](runs/run6-closure.rst)). The next attempt should
  give them a leaf buffer of their own near them and check the arrival again
  after routing before it keeps a move.
- Setup at SS misses on clock gate enables (row fetch B's prefetch gate,
  solver A's table gates) launched by `u_control.run_reg`, a free register
  below the slowed net, and on reference A's ingest window inputs. Hold
  misses at SS and FF on `rst_n` into the reset registers, whose capture
  clock now comes late. All but the ingest inputs, which missed in run5 too,
  follow from the clock change above (final stage's reports). The ECO's hold step keeps 30 ps
  of setup for each delay chain and puts chains ahead of the endpoint where
  the endpoint's setup cannot pay. In run6 it placed all 84 cells at their
  endpoints.
- Electrical: 10 pins of the scan enable tree end over the slew limit after
  routing (worst 0.334 ns at SS in the final stage's report). The ECO's
  `repair_design` ran on the routed parasitics and left them.
- The clock tree has an insertion delay of about 450 ps at SS, and every
  picosecond outside the common path is derated by 5%. A shorter tree (trunk
  on the upper layers, stronger drivers at the root) and a calibration of the
  tree stage's clock wire estimate were not tried. The tree stage's estimate
  put the mean at 490.3 ps at SS, and the final extraction at 453.1 ps.
- Port registers are not placed by their pins.
- `make signoff` ran once in this session as one target (sign-off and own
  checks side by side), but on a flow that had been built stage by stage
  earlier in the same session. It has not yet run from a fresh clone at the
  start of a session.
- The leakage recovery left the main flow. As an ECO on the closed database
  it is not yet written or run.
- The flow frees `scan_en` for repair and gives its paths a 7/6-cycle
  multicycle. The scan protocol that makes this safe is stated in
  [doc/interface.rst](doc/interface.rst), and the scan shift run asserts it on
  its own stimulus. Nothing checks a tester's patterns against it.
- Proofs (`make proofs`): the two surviving mutants of the current draw, two
  of the first draw (a moment unit's product-valid flag and a row fetch's
  request flag in reset), and the result buffer with its stop loop (at most
  seven beats, every beat once and in order, by k-induction). Some proofs rest
  on assumptions that are not proved. The current draw's proofs assume a patch
  spacing and a read window that follow from the band timing. The row fetch
  proof uses a model of the control's schedule after reset, which was only
  compared with the control in the bench's runs, and covers reference B's
  row fetch. The result buffer proof takes the arbitration's pushes as free
  inputs.
- The SRAMs have no layout in the kit: DRC and LVS take them as their LEF pins,
  and power and IR count them at the configured 6 and 2 mW.
- The sign-off DRC deck runs on a sample of windows, as the command chooses
  them.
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
| `tests/proofs/` | proofs that surviving mutants change nothing the engine reads, and the result buffer proof |
| `flow/` | constraints by mode and one Tcl script per stage |
| `scripts/` | the floorplan check, the threshold-voltage report, the GDS stream, the layout pictures and the own netlist checks |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `runs/` | the run table, run records and the layout picture |
| `doc/` | specification, interface, design review |
