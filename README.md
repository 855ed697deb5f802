# Tuskegee-DCE: dual-reference die-to-die compare engine

The die compare engine is one 256-pixel strip slice of a wafer inspector's
defect processor. It takes the same strip from the test die and from two
reference dies over three AXI4-Stream inputs, registers each reference to the
test die patch by patch with a sub-pixel shift, and sends out, for every test
pixel, its difference from the median of the three dies with a defect flag.
Sixteen engines side by side cover a 4,096-pixel swath at 72 Gpixel/s. The
block is built in ASAP7 at 1.125 GHz (889 ps) with four SRAM macros.

<img src="runs/run19-routed.png" alt="Routed layout: signal wires on M2 to M7 over a tall block, clock trunk in red down the logic column, SRAM column on the west edge" height="400">

*Routed layout of release 1.1 (run19, commit 0907dff), drawn from the final
GDS by `scripts/routed_picture.py`: signal wires on M2 to M7, the M5 to M7
straps of the power grid, and in red the clock trunk's, the regions' and the
late branches' nets from the DEF. The recovered database that is handed off
has the same wires. The SRAMs in the west column have no layout in the kit
and show only their labels.*

The specification is [doc/spec.rst](doc/spec.rst), the ports and transfers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), and what the chip team needs
to place the block is in [doc/integration.rst](doc/integration.rst).

## Status

**Release 1.1** is the design and flow of commit 0907dff (tag `release-1.1`;
release 1.0 is tag `release-1.0`), recorded with this README. Its databases were built by one uninterrupted `make signoff
SIGNOFF_FLAGS=--record`, started at the opening of a session on a fresh
clone of 0907dff with an empty build folder, beside the locked copy of the
specification's limits, so that both sign-off runs compared the lock (run19,
[runs/run19-release.rst](runs/run19-release.rst)). Both databases are
**signed off**:

- the closed database: `signoff run signoff/dce.toml`, in both modes at every
  corner, ended `SIGNOFF PASS dce` (28 checks passed; not applicable:
  `frozen`, `antenna`, `rebuilt`, `levels`, `faults`, and `record`, whose
  figures `--record` wrote);
- the leakage-recovered database, the one handed off (98.2% RVT, 0.1% SLVT):
  `signoff run signoff/dce_vt.toml`, with placement, pins, outline, clock tree
  and every metal layer frozen to the closed database, ended `SIGNOFF PASS
  dce_vt` (29 checks passed, `frozen` 24 of 24 items unchanged among
  them, `lock` compared; not applicable: `antenna`, `rebuilt`, `levels`,
  `faults`, `record`);
- the own checks on the closed database passed (5 of 5), and the recovery
  branch's RVT and SLVT targets, hand-off views and their consumer check
  passed (3 of 3).

Release 1.1 replaces 1.0's builder-made clock tree with a designed one (see
the specification's section on scan, clock tree and supply feed), and mends
a hang at a late frame start (commit 6d6745b; design review, DF1). Outline,
pins, SRAM places, port budgets and every limit are those of 1.0. Commits
after 0907dff change documents, run records and CI's list of steps only:
run20 read waiting periods in simulation to correct the specification's
text, and since 9846d63 CI also runs the testbench at three lanes (run21).
The design, bench, vectors, flow and sign-off inputs are release 1.1's.

The figures below come from run19's two sign-off runs (commit 0907dff, rows
of `runs/signoff.csv` written by `--record` and committed with this README),
its final stage and its recovery stage. Closed: every sign-off check of both
databases of the release, and every release 1.1 target but one. Open:
release 1.1's mean insertion at SS (414.6 ps against 375 ps, listed in
`signoff/pending`) and the weaknesses under Open items and known weaknesses.

| Target | Limit | Measured (run19) | Source | State |
|---|---|---|---|---|
| Clock | 889 ps (1.125 GHz) | setup +13.5 ps at SS, +115.4 ps at TT, +158.0 ps at FF in func mode; extracted parasitics and 5% OCV | sign-off `slack` | met |
| Hold at SS, TT and FF | no negative slack, and 6 ps of margin in the flow | +21.9 ps at SS, +14.8 ps at TT, +7.3 ps at FF, in both modes | sign-off `slack` | met |
| Input / output delay | 356 / 400 ps from the mean clock arrival | in the SDC; port registers at most 42.9 ps from the mean at SS, 36.1 ps at TT and 32.2 ps at FF (limit 44.45 ps), 0 of 869 over | sign-off `sdc`, `clocks` | met |
| Clock slew | 60 ps at TT | 39.8 ps at TT, the worst of 27,994 register clock pins | sign-off `clocks` | met |
| Electrical | Liberty's slew and capacitance limits | no pin over, at any corner in either mode | sign-off `electrical` | met |
| Throughput | 1 pixel per lane per cycle (0.99 at least) | 4.0 pixels a cycle at 4 lanes (4.5 Gpixel/s) | sign-off `goals`, bench run `workload` | met |
| Latency, test-store read to output register | at most 12 cycles | 11 for the later lane group | `make latency-count` on the final netlist, RTL assertion | met |
| Static IR drop | at most 3% per rail | 2.33% on VSS (16.3 mV) and 1.61% on VDD (11.3 mV) at 75.4 mW, fed at the bump points | sign-off `ir` | met |
| SLVT share | at most 25% of cells at every step | at most 0.5% (final stage), 0.1% after recovery | `scripts/vt_mix.tcl`, every stage | met |
| RVT share at hand-off | at least 35% | 98.2% after the recovery ECO (60.8% in the closed database) | `make flow-vt-targets`, recovery stage | met |
| Leakage at TT | recovered by Vt swaps | standard cells 103.5 to 23.5 uW (-77%); about 539 uW with the SRAMs' typical-view figure, an estimate | recovery stage | done |
| Size | about 112,000 cells at four lanes (planned at 50,000 before trial synthesis); the locked ceiling is 100,000, twice the first estimate, and the size check allows 1.5 times it | 112,304 synthesized, 117,615 placed (fill and taps aside) | sign-off `size`, `placement` | met |
| Outline | frozen: core 104.652 x 523.260 um, die 108.972 x 527.580 um (at most 57,500 um2) | as frozen, set as fixed numbers in `flow/settings.tcl` | sign-off `placement`, `scripts/check_floorplan.tcl` | met (die 57,491 um2) |
| Routing, DRC, LVS | signals on M1 to M7, no violation | 0 router violations, 0 opens and shorts on 118,866 signal nets, 723,881 um of wire; 0 deck violations (258 rules, on the windows that the command samples); LVS traced to the cells' pins, every port labelled | sign-off `routing`, `drc`, `lvs` | met |
| Global route overflow | none | 0 | `flow/global_route.tcl`, router's summary | met |
| Scan | 16 chains within one flop; `scan_en` protocol kept | 16 chains of 1,749 to 1,750 flops, cut by clock leaf after the tree; shift through all of them passes on the final netlist, with the protocol kept at its 3 changes | `make scan-shift` | met |
| Four-state reset | no control output unknown after reset | passes on the final netlist | `make four-state` | met |
| Coverage, mutants | 90% lines and branches; 85% of 30 and 70% of 20 mutants | 99.64% lines, 99.47% branches; 28 of 30 and 20 of 20, the survivors proved (`make proofs`) | sign-off `coverage`, `mutants` | met |

The recovered database's own figures (run19, `dce_vt`): setup +5.0, +100.8
and +150.0 ps and hold +29.4, +17.2 and +7.6 ps at SS, TT and FF; port
registers at most 42.8, 36.1 and 32.1 ps from the mean; clock slew 39.2 ps at
TT; IR drop 2.32% (VSS) and 1.59% (VDD) at 74.2 mW.

### Release 1.1 against its targets

Release 1.1's targets were set against a baseline, release 1.0's flow
rebuilt from 5dc39e5 and closed (run14). Each figure is measured with the
project's own scripts (`make clock-levels`, `make power-groups`) or read
from the sign-off run's report or the stage logs. Power and the skew
outside the late branches were measured by run18 on its trial t26, whose
final DEF, netlist and SPEF run19 reproduced from a fresh clone
([runs/run19-release.rst](runs/run19-release.rst)); they were not measured
again on run19.

| Figure | Target | Baseline (run14) | Release 1.1 (run19) | State |
|---|---|---|---|---|
| Clock network power X, TT, workload | at most 8.843 mW (-25%) | 11.791 mW | 8.784 mW (-25.5%) | met |
| Standard-cell power, TT, workload | at most 43.999 mW (-0.25 X - 0.5 H) | 47.128 mW | 43.784 mW | met |
| Hold and delay cells | at most 4,911 (half) | 9,823 | 2,875 (2,564 in the tree stage, 311 in the ECO) | met |
| Placed cells | fewer | 125,058 | 117,615 | met |
| Mean insertion at SS | at most 375 ps (goal 350) | 454.8 ps | 414.6 ps | missed in three attempts, listed |
| Skew at SS outside the late branches | at most 45 ps | 65.7 ps (all registers) | 44.3 ps (68.9 ps over all) | met |
| Port registers against the mean | within 44.5 ps (5% of the period, 44.45 ps) at SS, TT, FF | -24.4 to +36.3 ps at SS | -13.2 to +42.9 (SS), -9.5 to +36.1 (TT), -8.2 to +32.2 ps (FF); sign-off 42.88 ps at SS | met |
| Setup at SS, func | at least +10 ps | +3.9 ps | +13.5 ps (sign-off; `s_refb_tuser[2]` into ingest B's window registers) | met |
| Hold at SS / TT / FF | at least +6 ps | +15.7 / - / +5.9 ps | +21.9 / +14.8 / +7.3 ps (sign-off, both modes) | met |
| Sign-off, closed and recovered | `SIGNOFF PASS` | pass (1.0, run13) | pass (run19) | met |

Mean insertion at SS stays listed in `signoff/pending` under the project's
own key (`release-1.1:insertion_mean_ss`), with its best figure (409.8 ps,
run16's trial t16) and what limits it: the trunk alone brings the clock to
the eight regions' heads at about 205 ps at SS. No sign-off check is listed
there.

What 1.1 changed in the flow:

- The tree: a trunk of `BUFx16f` buffers on double-width M7 and
  triple-width M6 (rule M6.W.3) from the pin to eight regions, local trees
  by the tree builder, gates moved to the leaf level where the builder hung
  them higher, pads ahead of early gates, and a late branch for each
  reference ingest tuned on its latest port register, which replaced 1.0's
  ECO buffer chains ahead of ingest gates.
- Hold and delay cells: the kit's delay cells (`HB4xp67`) instead of
  `BUFx2`, and hold by flavour ahead of them, in the tree stage, the ECO
  and the swap stage: a cell of the hold path one flavour slower where its
  setup slack allows it.
- The ECO routes its edits in a stage of its own (`eco_route`), in a
  session that holds no timing, with fill placed first, and by default from
  the guides with every signal wire removed.
- The setup swap stage aims at 12 ps at SS on the extracted wires and moves
  path cells one flavour faster, and a late port register's gate past
  44.2 ps.
- The stage stamps of `make signoff`'s branches no longer race (6734aaa).

### Release 1.0

**Release 1.0** is the design and flow of commit 5dc39e5. Its databases were
built from a clone of the repository by `make signoff
SIGNOFF_FLAGS=--record` and signed off:

- the closed database: `signoff run signoff/dce.toml` ended `SIGNOFF PASS`
  (27 checks passed, no pending row);
- the leakage-recovered database (97.6% RVT, 0.3% SLVT):
  `signoff run signoff/dce_vt.toml` ended `SIGNOFF PASS dce_vt` (28 checks
  passed, `frozen` among them);
- the own checks on the closed database passed (5 of 5), and the recovery
  branch's RVT and SLVT targets, hand-off views and their consumer check
  passed (3 of 3).

The release came in two runs on one clone
([runs/run12-release.rst](runs/run12-release.rst)). Run12 started from a
fresh clone of 053eb0c with an empty build folder at the opening of a
session and went through the flow and the ECO without a router stop, but the
final stage read setup -4.5 ps at SS on three input paths of reference B,
and the closed database's sign-off failed `slack`. The miss came from a
buffer that the ECO's electrical repair put on an input wire whose routed
load it could not see. Run13 pulled 5dc39e5, which adds a setup swap stage
on the extracted wires between the ECO and the final stage, into the same
clone and ran `make signoff SIGNOFF_FLAGS=--record` again: the stages up to
the ECO were kept, their inputs being unchanged, and the swap stage moved
five cells one flavour faster (setup +7.9 ps at SS, hold unchanged). The
clone had no locked copy beside it, so neither sign-off run compared the
lock.

Earlier, run10 (the ECO and final stage of 8d7b814 on run6's routed
database) and its recovery were signed off the same way, built stage by
stage across sessions ([runs/run10-closure.rst](runs/run10-closure.rst),
[runs/run10-vt-recovery.rst](runs/run10-vt-recovery.rst)).

Release 1.0's figures, from run13's two sign-off runs (commit 5dc39e5):

| Target | Limit | Measured (run13) | Source | State |
|---|---|---|---|---|

| Target | Limit | Measured (run13) | Source | State |
|---|---|---|---|---|
| Clock | 889 ps (1.125 GHz) | setup +7.6 ps at SS, +80.5 ps at TT, +114.3 ps at FF in func mode; extracted parasitics and 5% OCV | sign-off `slack` | met |
| Hold at SS, TT and FF | no negative slack, and 6 ps of margin in the flow | +15.1 ps at SS, +9.5 ps at TT, +4.9 ps at FF, in both modes | sign-off `slack` | met; margin 1.1 ps short at FF |
| Input / output delay | 356 / 400 ps from the mean clock arrival | in the SDC; port registers at most 38.5 ps from the mean at SS, 25.6 ps at TT and 19.7 ps at FF (limit 44.5 ps), 0 of 871 over | sign-off `sdc`, `clocks` | met |
| Clock slew | 60 ps at TT | 42.7 ps at TT, the worst of 27,946 register clock pins | sign-off `clocks` | met |
| Electrical | Liberty's slew and capacitance limits | no pin over, at any corner in either mode | sign-off `electrical` | met |
| Throughput | 1 pixel per lane per cycle (0.99 at least) | 4.0 pixels a cycle at 4 lanes (4.5 Gpixel/s) | sign-off `goals`, bench run `workload` | met |
| Latency, test-store read to output register | at most 12 cycles | 11 for the later lane group | `make latency-count` on the final netlist, RTL assertion | met |
| Static IR drop | at most 3% per rail | 2.38% on VSS (16.6 mV) and 1.74% on VDD (12.1 mV) at 78.8 mW, fed at the bump points | sign-off `ir` | met |
| SLVT share | at most 25% of cells at every step | at most 0.7% (923 cells, swap and final stages), 0.3% after recovery | `scripts/vt_mix.tcl`, every stage | met |
| RVT share at hand-off | at least 35% | 97.6% after the recovery ECO (57.8% in the closed database) | `make flow-vt-targets`, recovery stage | met |
| Leakage at TT | recovered by Vt swaps | standard cells 125.8 to 30.1 uW (-76%); about 546 uW with the SRAMs' typical-view figure, an estimate | recovery stage | done |
| Size | about 112,000 cells at four lanes (planned at 50,000 before trial synthesis); the locked ceiling is 100,000, twice the first estimate, and the size check allows 1.5 times it | 111,962 synthesized, 125,052 placed (fill and taps aside) | sign-off `size`, `placement` | met |
| Outline | frozen: core 104.652 x 523.260 um, die 108.972 x 527.580 um (at most 57,500 um2) | as frozen, set as fixed numbers in `flow/settings.tcl` | sign-off `placement`, `scripts/check_floorplan.tcl` | met (die 57,491 um2) |
| Routing, DRC, LVS | signals on M1 to M7, no violation | 0 router violations, 0 opens and shorts on 126,303 signal nets, 731,386 um of wire; 0 deck violations (258 rules, on the windows that the command samples); LVS traced to the cells' pins, every port labelled | sign-off `routing`, `drc`, `lvs` | met |
| Global route overflow | none | 0, before and after the stage's repair (run12's global route, which run13 builds on) | `flow/global_route.tcl`, router's summary | met |
| Scan | 16 chains within one flop; `scan_en` protocol kept | 16 chains of 1,746 to 1,747 flops, cut by clock leaf after the tree; shift through all of them passes on the final netlist, with the protocol kept at its 3 changes | `make scan-shift` | met |
| Four-state reset | no control output unknown after reset | passes on the final netlist | `make four-state` | met |
| Coverage, mutants | 90% lines and branches; 85% of 30 and 70% of 20 mutants | 99.64% lines, 99.46% branches; 28 of 30 and 20 of 20, the survivors proved (`make proofs`) | sign-off `coverage`, `mutants` | met |

The recovered database's own figures (run13, `dce_vt`): setup +5.0, +77.3 and +112.7 ps and hold +27.8, +14.5 and +6.9 ps at SS, TT and FF; port registers at most 38.8, 25.9 and 19.7 ps from the mean; clock slew 42.1 ps at TT; IR drop 2.36% (VSS) and 1.69% (VDD) at 77.5 mW.

Known faults of release 1.0:

- In `make signoff`, the own checks and the recovery branch ran make on the
  flow's stage stamps at the same moment, and both wrote and removed the
  same temporary file, so the recovery branch could stop at once (`rm:
  cannot remove 'build/flow/stamps/detail_place.sum.new'`). Run13 passed by
  the order in which its branches happened to run. A clean checkout of
  15a372b met the fault, and commit 6734aaa fixes it: each stamp update
  writes a temporary file of its own and renames it into place. Two makes
  on all twelve stamps at once, 200 times over, failed 97 of 400 makes
  before the fix and none after it. To rebuild 1.0 with `make signoff`,
  apply 6734aaa to its checkout; the fix changes no database.
- The engine stops for good when a test frame starts within the last two
  or three output periods of a frame with a reference at `dy = +4` or
  `+3`, and the new frame's reference needs lines beyond the room that
  those output lines hold (design review, DF1: for example `+4` then `-4`
  with two result lines of the first frame left). Only a reset ends it.
  Release 1.1 mends it (6d6745b), and the bench's `offsets` run covers it
  since 57ea121.

### Hand-off views

`make signoff` builds them on its way, or, on a built closed database,
`make flow-vt-recovery handoff handoff-check`. They land in
`build/handoff/`: `dce.gds`, `dce.lef`, `dce_SS.lib` and `dce_FF.lib` (each
with its clock report), `dce.v`, `dce.spef`, `dce_func.sdc` and
`dce_shift.sdc`, and the Vt report `dce_vt.txt`, listed in `contents.txt`.
They are built, not committed; what they rest on, with release 1.1's
figures, is in [doc/integration.rst](doc/integration.rst).

### RTL freeze

The RTL was frozen at commit 2fee200, on which run4 was built. The outline
that 53% starting utilization gives is a core of 104.652 x 523.260 um and a
die of 108.972 x 527.580 um. After the freeze an RTL change needs a reason
from a report, a review row or a failing test, named in its commit. Two have
been made: d1280dc, from run4's gate-level runs, and 6d6745b, which mends a
hang at a late frame start (design review, DF1).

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
mutant checks, the testbench's twelve runs at three lanes (`make
sim-lanes3`), the reference model's own tests, the flow through global
placement, the early sign-off of the placed database and the floorplan check.
It ends with a line `N passed, N failed`.

    make signoff

builds the flow from synthesis to GDS (`make flow-final`), then runs three
branches side by side: the whole sign-off of the closed database
(`signoff run signoff/dce.toml`, both modes, every corner); the project's own
checks on it (the floorplan check on the final database, the
threshold-voltage mix of every stage, the scan shift through all 16 chains
with its `scan_en` protocol, the four-state reset run and the latency
register count); and the leakage recovery ECO with its RVT and SLVT targets,
the hand-off views and their check. Once the first sign-off run has ended,
it signs off the recovered database (`signoff run signoff/dce_vt.toml`):
two sign-off runs side by side need more memory than the machine's 47 GiB
at this size (run17). Every branch runs to its end, and the target fails if
any step failed; the logs go to `build/logs/`.
`make signoff SIGNOFF_FLAGS=--record` also writes both runs' figures to
`runs/signoff.csv`. Each stage's wall time and peak memory goes to
`build/flow/usage.txt`.

In run19, release 1.1's run from a fresh clone on 8 threads, the flow took
3 h 34 min to GDS: the tree stage 20 minutes, global route 12, detailed
route 75 at 44.4 GiB, the ECO 4, the ECO's route 75 at 44.5 GiB, the swap
and final stages 6 and 7. The closed database's sign-off then reached its
last check in 53 minutes, beside the own checks and the recovery branch
(recovery stage 14 minutes, views 7), and the recovered one's took
54 minutes, so the whole run came to 5 h 20 min
([runs/run19-release.rst](runs/run19-release.rst)). The two routes need
45 GiB of the machine's 47 to themselves. Earlier machines were faster at
routing: on run17's, detailed route took 38 to 40 minutes and the ECO's
route 42 to 46 ([runs/run17-first-pass.rst](runs/run17-first-pass.rst)).

Other targets: `make sim` (the twelve testbench runs at four lanes),
`make sim-lanes3` (the same at three lanes, outside sign-off and run by CI; 2.91 pixels a
cycle, 32/33 of a pixel per lane per cycle by design), `make model-test`,
`make proofs` (five proofs, about 20 minutes), `make clock-levels CLOCK_DB=... [CLOCK_LATE=clock_late_*]` (register clock arrivals, skew and insertion by level at SS, TT and FF), `make flow-STAGE` for each stage (`synth`,
`floorplan`, `pdn`, `global-place`, `detail-place`, `scan`, `cts`,
`global-route`, `detail-route`, `eco`, `eco-route`, `eco-swap`, `final`), and for each own check a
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
present and runs `make ci`. It passed (5 of 5 steps) on the release commit
0907dff in a fresh clone with an empty HOME, in 19 minutes, beside run19's
sign-off of the recovered database. Since 9846d63 it has six steps, the
testbench at three lanes added, and it passed 6 of 6 on that commit in a
fresh clone with an empty HOME, in 14 minutes (run21). Neither clone had a
locked copy beside it, so the `lock` item read not applicable there; the
release run compared the lock and passed it. Other commits after 0907dff
change documents, run records, `runs/signoff.csv` and the reason text of the
pending row only.

## Open items and known weaknesses

- Mean insertion at SS is 414.6 ps against release 1.1's target of at most
  375 ps (run19's final stage), missed in three attempts (buffer trunk,
  inverter trunk, skew fixes; best 409.8 ps, run16's trial t16). The trunk
  alone brings the clock to the eight regions' heads at about 205 ps at SS.
  It is listed in `signoff/pending`.
- The port window has little room: the latest port register stands 42.88 ps
  after the mean at SS in the closed database (42.80 ps recovered), against
  44.45 ps. The tree stage tunes each late branch to 39 ps after the mean on
  estimated wires, and the route moved the latest port register 4.4 to 5.5 ps
  further in four builds; run16's trial t16 failed sign-off's `clocks` check
  by 0.09 ps. The swap stage moves a late register's gate one flavour faster
  past 44.2 ps, at a setup cost.
- Setup at SS has 13.5 ps in the closed database and 5.0 ps in the recovered
  one. The worst paths are input paths into the late branches
  (`s_refb_tuser[2]` to ingest B's window registers), whose cells are SLVT
  already. The ECO's full reroute took 13.5 ps from the ECO's estimate in
  run19 (+10.9 to -2.6 ps) and 13 to 32 ps in earlier builds; the swap
  stage then recovers it by flavour swaps (69 in run19), so a build whose
  reroute takes more than the swaps can give back would miss.
- The ECO's electrical repair times the nets that it splits without their
  wire, which only routing gives them: in run12 it put a `BUFx2` on
  reference B's `tuser` input wire, read +7.3 ps and got -4.5 ps once routed.
  The setup swap stage repairs such misses afterwards on the extracted wires,
  by flavour swaps only, so a miss that a swap cannot pay for would still
  reach the final stage. Since 2a464ad the ECO gives every net that its
  repairs create or change a wire estimate from placement, while the other
  nets keep their routed parasitics, and stops if drivers without
  parasitics grow.
- In the swap stage's session of release 1.0 the timer's worst-slack figure
  read -1,248 ps at SS after the swaps, where the worst path read +7.9 ps
  and the final stage, in a session of its own, read +7.9 ps too. On a small
  block the same pattern appeared after a clock buffer swap: an endpoint
  whose required time the swap had invalidated counted with its arrival as
  its slack until the required times were found again. That the 1.0 figure
  had this cause is inferred, not shown. Both ECO stages read their figures
  from worst paths since 2a464ad; the recovery's printed timing summary
  still reads the running figure, while its decisions use path lists.
- In a clone with no locked copy beside it, as in CI, the sign-off
  command's `lock` check reads "not applicable". Release 1.0's sign-off runs
  had none beside them; release 1.1's (run19) had, and compared it.
- The incremental route of the ECO's edits (`ECO_ROUTE=incremental`) can stop
  with DRT-1231 on a pin of a cell that the ECO did not change (run4, twice in
  run11 on scan inputs of the test ingest, and in run15 and run16 on
  `u_compare.u_row_fetch_b.prefetch_even[67]_reg/D`); OpenROAD's pin access
  alone found an access point for every pin. The cause was not found. The
  default route of the ECO's edits (`eco_route`, since 63d81b3 and 3d2d902)
  runs in a session without timing, fill first, from the guides with every
  signal wire removed, and converged to 0 violations on every build since
  (t14, t16, h-r1, t17, t26 and run19), at the cost of a second whole
  detailed route.
- Repeatability: release 1.1's flow has no step whose result is known to
  vary. At 8 threads the release run (run19) reproduced run18's trial t26
  from a fresh clone: the same databases up to the scan stage (SHA-1), and
  from the tree stage on the same logs, reports, final DEF, netlists and
  SPEF, while the database files differ in a few bytes that were not
  identified (161 of 66 MB after the tree stage). Release 1.0's tree stage had a
  mirroring step (`optimize_mirroring`) that gave three different results
  in three builds of the same database, so 1.0's databases cannot be
  rebuilt bit for bit; in run16 two builds of one tree stage differed in 29
  bytes that were not identified.
- Hold at FF is +7.3 ps in release 1.1's closed database and +7.6 ps in the
  recovered one, above the 6 ps left for the chip's flat timing (design
  review, CR5). Release 1.0 read +4.9 ps at FF in its closed database and
  +6.9 ps in its recovered one.
- In release 1.0, sixteen clock gates of the reference ingests take their
  clock through a buffer chain that the ECO adds, so that their registers
  capture input paths later (up to 38.5 ps after the mean at SS). The input
  paths themselves are long: reference A's `tuser` path crosses the ingest
  three times (run6's routed timing), and no stage places port registers or
  their logic by their pins. Release 1.1 gives each reference ingest a late
  branch in the tree instead, and its ECO no longer edits the clock.
- In release 1.0, the tree builder clocks the block's few free registers
  through a subtree whose middle leaves hang on one 150 um net; the ECO
  moves the fifteen late ones onto leaf buffers of their own on the
  extracted arrivals.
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
  full proof: 41 of 86,014 compare points (row fetch A's next fetch line)
  rest on 20,000 random cycles, and it compares with `scan_en` low only.
- The SRAMs have no layout in the kit: DRC and LVS take them as their LEF pins,
  and power and IR count them at the configured 6 and 2 mW.
- The sign-off DRC deck runs on a sample of windows, as the command chooses
  them.
- With every input valid, waiting periods come only from the configuration, as
  the specification allows: up to five at a frame start with a reference at
  `dy = -4` or a leading offset that must drop lines first, one or two after a
  frame whose reference lagged by four or three lines, and one at `LANES = 4`
  after a frame with a reference at `dy = +4`, unless the frame has 32 lines
  and that reference is at `dy = +4` again.
- The four-state run holds `rst_n` low for four edges, the interface's
  shortest reset. `scan_out` is not checked there, as it carries datapath flops
  in functional mode.
- At three lanes the rate is 32/33 of a pixel per lane per cycle by design.
- The sign-off command's bench, coverage and mutant checks build the design
  at its default of four lanes only. The code that only other lane counts
  switch on (among it the moment units' two sets of pair-sum trees where `LANES`
  does not divide 16, the arbitration's path for `LANES` other than 4) is
  run by the testbench at three lanes in CI, with no mutant draw and no
  coverage count of its own. The RTL also accepts five and six lanes for
  simulation, which CI does not run; all twelve bench runs passed at both
  on release 1.1's RTL in run21.
- The late frame start sweep (16,200 runs over every offset pair, start
  point and `LANES` 3 to 6, run18) ran with a bench mode that the tree no
  longer has and with scripts that were not committed; the bench keeps its
  twelve cases. Three-frame sequences were not swept.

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
