# Tuskegee-DCE: dual-reference die-to-die compare engine

The die compare engine is one 256-pixel strip slice of a wafer inspector's
defect processor. It takes the same strip from the test die and from two
reference dies over three AXI4-Stream inputs, registers each reference to the
test die patch by patch with a sub-pixel shift, and sends out, for every test
pixel, its difference from the median of the three dies with a defect flag.
Sixteen engines side by side cover a 4,096-pixel swath at 72 Gpixel/s. The
block is built in ASAP7 at 1.125 GHz (889 ps) with four SRAM macros.

<img src="runs/run10-routed.png" alt="Routed layout: signal wires on M2 to M7 over a tall block, SRAM column on the west edge" height="400">

*Routed layout of run10 (flow of 8d7b814), drawn from its GDS by
`scripts/routed_picture.py`: signal wires on M2 to M7 and the M5 to M7 straps
of the power grid. The SRAMs in the west column have no layout in the kit and
show only their labels. The leakage-recovered database, whose metal is frozen
to run10's, draws the same picture: the script gave a byte-identical PNG from
its GDS.*

The specification is [doc/spec.rst](doc/spec.rst), the ports and transfers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), and what the chip team needs
to place the block is in [doc/integration.rst](doc/integration.rst).

## Status

The closed database of run10 is **signed off**: `signoff run
signoff/dce.toml`, in both modes at every corner, ended `SIGNOFF PASS` with
no pending row ([runs/run10-closure.rst](runs/run10-closure.rst)). The
leakage recovery ECO then brought it to 97.5% RVT, and `signoff run
signoff/dce_vt.toml --record` on the recovered database, with placement,
pins, outline, clock tree and every metal layer frozen, ended `SIGNOFF PASS
dce_vt` with 29 checks passed, `frozen` among them: the recovered database
is **signed off** too ([runs/run10-vt-recovery.rst](runs/run10-vt-recovery.rst)).
The hand-off views were built from the recovered database and read by their
consumer check.

**Release 1.0 is not made.** Its run, the whole `make signoff` from a fresh
clone at the opening of a session (run11, commit 8f70205), reached the end
of the detailed route in 2 h 18 min, and then the ECO's router stopped twice
with DRT-1231 on scan inputs of the test ingest that the ECO had not
touched, about 50 minutes each time. The run was stopped before the final
stage to land within the session ([runs/run11-release.rst](runs/run11-release.rst)).
The same run also showed that the flow does not repeat bit for bit from the
clock tree stage on: the detailed placer's mirroring step mirrored one cell
fewer than in the earlier build of the same inputs.

Run10 is the timing ECO and final stage of the flow of 8d7b814 on run6's
routed database (synthesis to detailed route of e9e30c4, RTL of d1280dc,
whose inputs are unchanged). The ECO gives the late free registers leaf
buffers of their own on the extracted arrivals, delays the clock of the
ingest gates whose input paths are short, within the port window, and reads
the parasitics and the port budgets as sign-off does
([runs/run7-eco.rst](runs/run7-eco.rst),
[runs/run10-closure.rst](runs/run10-closure.rst)).

The figures come from run10's sign-off run on the flow of commit 8d7b814
(`make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12` as the target stood
then, figures recorded in `runs/signoff.csv` in commit d916d25). The recovery
rows come from the recovery run on the flow of 88cfb09 (commit d2cebf1) and
from its `dce_vt` sign-off with `--record`, made again on the same database
at commit 8f70205 (the `dce_vt` rows of `runs/signoff.csv`, committed with
this README). Closed: every sign-off check of the closed database and of the
recovered database. Open: release 1.0 and
the whole run from a fresh clone (see the open items below).

| Target | Limit | Measured (run10) | Source | State |
|---|---|---|---|---|
| Clock | 889 ps (1.125 GHz) | setup +7.0 ps at SS, +75.7 ps at TT, +109.1 ps at FF in func mode; extracted parasitics and 5% OCV | sign-off `slack` | met |
| Hold at SS, TT and FF | no negative slack, and 6 ps of margin in the flow | +15.1 ps at SS, +9.9 ps at TT, +5.2 ps at FF, in both modes | sign-off `slack` | met; margin 0.8 ps short at FF |
| Input / output delay | 356 / 400 ps from the mean clock arrival | in the SDC; port registers at most 37.8 ps from the mean at SS, 26.8 ps at TT and 21.7 ps at FF (limit 44.5 ps), 0 of 871 over | sign-off `sdc`, `clocks` | met |
| Clock slew | 60 ps at TT | 42.7 ps at TT, the worst of 27,946 register clock pins | sign-off `clocks` | met |
| Electrical | Liberty's slew and capacitance limits | no pin over, at any corner in either mode | sign-off `electrical` | met |
| Throughput | 1 pixel per lane per cycle (0.99 at least) | 4.0 pixels a cycle at 4 lanes (4.5 Gpixel/s) | sign-off `goals`, bench run `workload` | met |
| Latency, test-store read to output register | at most 12 cycles | 11 for the later lane group | `make latency-count` on the final netlist, RTL assertion | met |
| Static IR drop | at most 3% per rail | 2.38% on VSS (16.6 mV) and 1.73% on VDD (12.1 mV) at 78.8 mW, fed at the bump points | sign-off `ir` | met |
| SLVT share | at most 25% of cells at every step | at most 0.7% (906 cells, final), 0.2% after recovery | `scripts/vt_mix.tcl`, every stage | met |
| RVT share at hand-off | at least 35% | 97.5% after the recovery ECO (57.8% in the closed database) | `make flow-vt-targets`, recovery stage | met |
| Leakage at TT | recovered by Vt swaps | standard cells 125.6 to 28.8 uW (-77%); about 544 uW with the SRAMs' typical-view figure, an estimate | recovery stage | done |
| Size | about 112,000 cells at four lanes (planned at 50,000 before trial synthesis); the sign-off bar is 150,000 | 111,962 synthesized, 125,054 placed (fill and taps aside) | sign-off `size`, `placement` | met |
| Outline | frozen: core 104.652 x 523.260 um, die 108.972 x 527.580 um (at most 57,500 um2) | as frozen, set as fixed numbers in `flow/settings.tcl` | sign-off `placement`, `scripts/check_floorplan.tcl` | met (die 57,491 um2) |
| Routing, DRC, LVS | signals on M1 to M7, no violation | 0 router violations, 0 opens and shorts on 126,305 signal nets, 731,525 um of wire; 0 deck violations on 117 of 583 windows; LVS traced to the cells' pins, every port labelled | sign-off `routing`, `drc`, `lvs` | met |
| Global route overflow | none | 0, before and after the stage's repair (run6's global route, which run10 builds on) | `flow/global_route.tcl`, router's summary | met |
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

builds the flow from synthesis to GDS (`make flow-final`), then runs three
branches side by side: the whole sign-off of the closed database
(`signoff run signoff/dce.toml`, both modes, every corner); the project's own
checks on it (the floorplan check on the final database, the
threshold-voltage mix of every stage, the scan shift through all 16 chains
with its `scan_en` protocol, the four-state reset run and the latency
register count); and the leakage recovery ECO, followed by the sign-off of
the recovered database (`signoff run signoff/dce_vt.toml`) beside its RVT and
SLVT targets, the hand-off views and their check. Every branch runs to its
end, and the target fails if any step failed; the logs go to `build/logs/`.
`make signoff SIGNOFF_FLAGS=--record` also writes both runs' figures to
`runs/signoff.csv`. Each stage's wall time and peak memory goes to
`build/flow/usage.txt`.

In run11, from a fresh clone, the flow took 2 h 18 min to the end of the
detailed route (83 minutes and 44.7 GiB of it), on 8 threads. The ECO took
56 minutes (44.8 GiB) in run10, the final stage 8, and the sign-off of the
closed database 38 minutes on 12 cores; the recovery ECO took 15 minutes
(5.5 GiB). The detailed route and the ECO need the machine's 48 GB to
themselves, so the machine needs swap. A whole run without a router stop is
estimated at about 4 h 40 min; each DRT-1231 stop of the ECO's router costs
about 50 minutes more ([runs/run11-release.rst](runs/run11-release.rst)).

Other targets: `make sim` (the twelve testbench runs at four lanes),
`make sim-lanes3` (the same at three lanes, outside sign-off; 2.91 pixels a
cycle, 32/33 of a pixel per lane per cycle by design), `make model-test`,
`make proofs` (five proofs, about 20 minutes), `make flow-STAGE` for each stage (`synth`,
`floorplan`, `pdn`, `global-place`, `detail-place`, `scan`, `cts`,
`global-route`, `detail-route`, `eco`, `final`), and for each own check a
`-fails` target that runs it on a broken copy and must see it fail. A stage is
redone when the content of its sources changes, not their dates.

Outside the main flow, `make flow-vt-recovery` runs the leakage recovery ECO
on the closed database into `build/flow/vt_recovery/` (master swaps only),
`make flow-vt-targets` checks its RVT and SLVT shares, and
`signoff/dce_vt.toml` signs it off with the placement, pins, outline, clock
tree and every metal layer frozen to the closed database. `make handoff`
builds the hand-off views from the recovered database and `make
handoff-check` reads each of them as the chip will
([doc/integration.rst](doc/integration.rst)).

CI runs `bash .ci/run`, which installs pytest, checks that the tools are
present and runs `make ci`. It passed on commit 8e8639e in a fresh clone with
an empty HOME (1,134 s). Later commits had not run in CI when this was
written.

## Open items and known weaknesses

- Release 1.0 is not made: the whole `make signoff` from a fresh clone
  (run11) stopped in the ECO's detailed route on two DRT-1231 stops, each on
  a scan input pin (`SI`) of a test ingest flop on a net that the ECO had not
  touched, and was stopped before the final stage. The ECO's answer to such a
  stop, removing that net's wires and routing again, found a new pin each
  time, and costs about 50 minutes an attempt. OpenROAD's `pin_access` on
  the database before routing gives both pins an access point, so they lose
  it during the router's passes. The cause was not found.
- The flow does not repeat bit for bit: up to the scan stage run11's
  databases had the SHA-1 of the earlier build of the same inputs, but the
  clock tree stage's mirroring step (`optimize_mirroring`) mirrored 41,850
  cells against 41,851, and the builds part from there (global route's setup
  estimate at SS -25.6 against -8.7 ps). A fresh clone therefore builds a
  database like run10's, not run10's, and its sign-off is not yet known.
- The signed-off databases (run10 and its recovery) were built across two
  sessions from the committed inputs, stage by stage, not in one run. The
  ECO's router met no DRT-1231 stop on run10's route.
- The `make signoff` target with its three branches side by side has run
  only as far as the ECO (run11). Its orchestration was tried on the built
  databases with a stand-in for the sign-off command, once passing and once
  failing, but the two sign-off runs have not yet run side by side on 6
  cores each, so their time that way is an estimate.
- The size limit in `signoff/dce.limits.toml` is 100,000 cells, and the size
  check allows 1.5 times that (150,000). That figure is neither the
  specification's first estimate (about 50,000) nor the plan corrected to the
  trial synthesis (about 112,000). The file is kept as locked. The design is
  judged against the plan: 111,962 cells synthesized.
- Hold at FF is +5.2 ps in the closed database, 0.8 ps short of the 6 ps
  margin that the ECO repairs to before its reroute, so the chip's flat
  timing has less than the planned room at FF (design review, CR5). The
  recovered database, which is the one handed off, reads +6.4 ps at FF.
- Sixteen clock gates of the reference ingests take their clock through a
  buffer chain that the ECO adds, so that their registers capture input paths
  later. Their registers stand up to 37.8 ps after the mean at SS (limit
  44.5 ps). The input paths themselves are long: reference A's `tuser` path
  crosses the ingest three times (run6's routed timing), and no stage places
  port registers or their logic by their pins.
- The tree builder clocks the block's few free registers through a subtree
  whose middle leaves hang on one 150 um net; the ECO moves the fifteen late
  ones onto leaf buffers of their own on the extracted arrivals. The tree
  stage itself is unchanged, with an insertion delay of about 453 ps at SS,
  and a shorter tree was not tried.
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
- Sign-off's comparison of the final netlist with the RTL (`rtl`) is not a
  full proof: 41 of 85,870 compare points (row fetch A's next fetch line)
  rest on 20,000 random cycles, and it compares with `scan_en` low only.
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
