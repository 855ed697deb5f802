Run14: the release 1.0 baseline rebuild and the first trials of the designed tree
=================================================================================

Run14 is two things on one machine. The baseline is release 1.0 rebuilt from
commit 5dc39e5 in a clone of its own with an empty build folder (``make
flow-final`` on 8 threads, started at 01:15 UTC), because 1.0's build folder
did not survive. The tree trials are the new tree stage of this release,
each run on a copy of the flow scripts against the baseline's scan stage
database, so that every trial starts from the same placement.

Baseline up to the scan stage
-----------------------------

Stage times on this machine (``build/flow/usage.txt``), against run12's:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory (GiB)
     - Run12
   * - synthesis
     - 6 min 17 s
     - 0.6
     - 4 min 14 s
   * - floorplan
     - 1 min 19 s
     - 1.4
     - 42 s
   * - power grid
     - 6 min 15 s
     - 2.5
     - 3 min 1 s
   * - global placement
     - 7 min 59 s
     - 2.1
     - 4 min 41 s
   * - detailed placement
     - 7 min 3 s
     - 3.5
     - 4 min 7 s
   * - scan
     - 9 min 27 s
     - 3.5
     - 5 min 17 s
   * - clock tree (1.0)
     - 22 min 58 s
     - 4.4
     - 15 min 29 s
   * - global route (1.0)
     - 47 min 52 s
     - 5.9
     - 27 min 10 s
   * - detailed route (1.0)
     - 2 h 27 min
     - 45.0
     - 96 min

The detailed route took 2 h 27 min at a peak of 45.0 GiB (run12: 96 min,
44.8 GiB) and ended with 0 violations. The baseline was stopped there, at
05:33, before its ECO: the ECO needs the machine's memory for another two
hours, in which no tree trial could run. Its ECO, swap and final stages,
and the baseline's measurements, follow in the next run from this build
folder (``make flow-final`` redoes only what is missing).

The machine runs each stage 1.5 to 2 times slower than run12's. The scan
stage's database has SHA-1 ``62fada2e``; the trials read it. The detailed
route started at 03:03 and grew to 44 GiB within its first routing iteration,
which left no room for a trial beside it, so the trials below stop at the
tree stage.

The baseline's own tree stage, for comparison with the trials: 2,325 gate
clones, 9,783 hold buffers at a 10 ps margin, 124,632 cells, setup -17.9 ps
at SS and hold +10.5 and +7.8 ps at SS and FF on the placement estimate,
2,512 leaf changes along the scan chains.

The tree
--------

The stage builds the trunk by query from the floorplan: the ``core_clk``
pin's position, the core's height and the mean x of the clock sinks. From
the log of trial t3::

    2857 clock sinks on the port net
    trunk at x 71.52 um: 8 buffers, 8 regions of 65.41 um
    sinks by region from the south: 134, 584, 471, 381, 287, 388, 462, 9
    late branches: 72 sinks off region 6, 69 sinks off region 3

The reference ingests do not sit beside their pins. Ingest A's registers lie
in the bands of regions 5 to 7 and ingest B's in regions 2 to 4, next to
their line stores, so one late branch for both would have spanned 370 um.
Each ingest got a late branch of its own, hung off the region driver
nearest the mean of its sinks. The top region holds only nine sinks outside
the late branch, and region 1 holds the result buffer's 361 free registers.

Trials at the tree stage
------------------------

Every trial is judged on the stage's own placement estimate. That estimate
reads the clock wires at one layer's resistance, so its insertion delays are
not those of the routed tree. 1.0's tree stage read 46 to 85 ps over its
extraction.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Clones
     - Hold buffers
     - Cells
     - Setup SS (ps)
     - Result
   * - 1.0
     - the builder's tree from the pin
     - 2,325
     - 9,783
     - 124,632
     - -17.9
     - baseline
   * - t1, t2
     - first scripts
     - 2,325
     -
     -
     -
     - stopped: one late branch for both ingests, and a list search that
       matched no pattern
   * - t3
     - trunk and eight regions, late branch per ingest, region drivers
       tuned
     - 2,325
     - 4,971
     - 123,355
     - +4.6
     - hold buffers halved; free registers 100 ps early
   * - t4
     - trunk nets kept from repair
     - 2,325
     -
     -
     -
     - stopped: the tree builder's clock net repair tried to buffer the
       trunk (RSZ-3006); dropped
   * - t5
     - as t4 without clock net repair
     - 2,325
     -
     -
     -
     - mean insertion 525 ps at SS on the M5 wire estimate; stopped for t7
   * - t6
     - gates of up to 24 registers within 36 um
     - 1,554
     - 4,172
     - 120,551
     - -0.2
     - 2,800 fewer cells, 1,755 leaf changes; clock slew at TT not measured
   * - t7
     - clock wires estimated on M6, leaf clusters of 16 within 30 um
     - 2,325
     -
     -
     -
     - stopped for the memory of the baseline's detailed route
   * - t8
     - t7 with branch tuning by halving, gate tree roots and free register
       heads tuned
     - 2,325
     - 6,604
     - 121,918
     - -33.5
     - branches balanced in the stage, then 40 to 180 ps off at its end
   * - t10, t10b
     - swapped cells' nets estimated again; small free register subtrees
       replaced by buffers at the gates' level; region drivers in front of
       a single root buffer taken out (commit 2f0801c)
     - 2,325
     - 6,845
     - 121,866
     - +2.7
     - branches held through the stage's repair; t10 and t10b identical

In t3 the region drivers alone brought the eight regions' gated registers
within 11 ps of each other (491 to 502 ps at SS). The free registers (reset,
stop and result buffer registers) came 60 to 120 ps early: the tree builder
gives a branch's free registers a subtree of their own (``*_regs``) and
balances it against the gates' clock pins, not against the registers behind
the gates. t8 added the heads of those subtrees to the tuning, with delay
cells, which left the small ones 28 to 46 ps short and the result buffer
within 6 ps.

Why t8 came apart
-----------------

t8's branch report after tuning and its report at the end of the stage
disagree (``branches.rpt`` against ``branches_final.rpt``)::

    source      mean_SS after tuning   mean_SS at the end
    all                  481.0                513.8
    clock_late_0_1       514.7                665.5
    clock_region_0       486.1                528.2

No cell had changed master in between. A session on t8's database showed the
cause: after ``swapMaster`` the estimated wire of the cell's nets is dropped
until the nets are estimated again, so the timer reads the new cell with its
pin loads alone::

    as built BUFx2:        394.4 ps at the output
    swapped to BUFx12:     340.0 ps (no wire)
    estimated again:       373.6 ps
    back to BUFx2, nets
    estimated again:       394.4 ps

Every trial cell was thus read too fast, the weak delay cells by the most.
The stage now estimates both nets of a swapped cell before timing it
(commit 10f637d). That fix has not yet run.

Trial t10
---------

t10 ran after the baseline's detailed route, on 8 threads, with a second
build of the same stage beside it (t10b) from the same scan database. Both
wrote the same database (SHA-1 ``f39b1233``), and their logs agree line for
line, so the new tree stage repeats at a fixed thread count.

The swapped cells' nets are now estimated again, and the stage's branch
report after tuning equals the one at its end. On the M6 placement estimate
(``branches_final.rpt``)::

    source                  registers  mean_SS  min_SS  max_SS  mean_FF
    all                         27946    477.3   415.3   526.8    300.2
    clock_late_0_1                869    512.8   491.9   526.8    323.7
    clock_late_1_1                869    507.6   479.1   524.6    320.4
    clock_region_0               1754    464.5   448.5   477.1    291.0
    clock_region_1               2926    477.5   456.1   486.3    304.9
    clock_region_1_regs           361    479.7   477.5   480.9    304.1
    clock_region_2               4743    469.9   415.3   487.5    295.1
    clock_region_3               4049    480.2   421.2   494.1    302.8
    clock_region_7                 68    462.9   460.7   465.6    288.2

The late branches stand at +35.5 and +30.3 ps at SS and +23.5 and +20.2 ps
at FF. The eight small free register groups sit within 3 to 29 ps below
their branches. Outside the late branches the registers spread over 415 to
494 ps, 79 ps. Most of that is inside regions 2 and 3, whose local trees
have paths of depth 2 and 3 (the tree builder's ``Path depth 2 - 3``), so
some gates there take the clock one buffer early. Region 1 kept its driver,
because the driver also fed the result buffer's subtree, and set every
region's target about 20 ps later than the other regions needed. Taking
that driver out as well is committed (5cfdb8d) and not yet run.

The stage inserted 6,845 hold buffers, more than t3's 4,971 and short of
half of 1.0's 9,783. Where they go was not yet examined.

t10 at global route
-------------------

t10 went on through the global route stage (commit 2f0801c's script, 8
threads, 39 minutes). The router left no overflow, before or after the
stage's repair, and gave the trunk M7 for its vertical runs and M6 for its
short jogs (``trunk_layers.rpt``)::

    net                     total_wl  M6_wl   M7_wl
    clock_trunk_pin_net       279.3   17.67  261.63
    clock_trunk_root_net      264.48   1.14  263.34
    clock_trunk_1_0_net       136.23   3.42  132.81
    clock_trunk_2_1_net        88.35  21.66   66.69

.. list-table::
   :header-rows: 1

   * - Global route stage
     - 1.0 (baseline rebuild)
     - t10
   * - cells
     - 124,707
     - 121,940
   * - overflow, first and after repair
     - 0 / 0
     - 0 / 0
   * - setup at SS after repair (ps)
     - -25.6
     - +5.4
   * - hold at SS / FF (ps)
     - -0.7 / +0.8
     - +11.9 / +7.1

The stage's clock report, on the global route's layer estimate
(``clock_report.txt``)::

    corner  min_ps  mean_ps  max_ps  skew_ps  port_early  port_late
    SS       354.7    418.7   467.8    113.2       -21.6      +49.1
    FF       214.2    251.0   282.6     68.4       -13.0      +31.2

The mean insertion falls from 477 ps on the tree stage's estimate to 419 ps
here, as the trunk's wire moves from the M6 estimate to its routed layer. On
this estimate the late branches' port registers stand up to 49.1 ps after
the mean at SS, over the port window of 44.5 ps, while the tree stage had
tuned them to 30 to 36 ps on its own estimate. 1.0's extracted mean at the
same point of its flow was 455.0 ps (``make clock-levels`` on its detailed
route).

.. image:: run14-t10-placed.png
   :height: 400

*t10's global route database, drawn by ``scripts/layout_boxes.tcl`` and
``scripts/layout_picture.py``: cells coloured by unit, the trunk, region,
late branch, free register and tree builder's clock buffers in bright red,
the SRAM column in grey on the west edge. It shows placement only, so the
trunk's wire is not drawn.*

Not done in this run
--------------------

- The unequal path depth inside regions 2 and 3, and the hold buffer count,
  are not yet understood.
- The late branches are tuned on the tree stage's estimate, which places
  them 13 to 15 ps earlier than the global route's; the target must allow
  for that, or the tuning must read a closer estimate of the trunk.
- The mean insertion of 419 ps at SS on the global route's estimate is over
  the target of 375 ps.
- The gate size (16 or 24 registers) is not chosen: t6 has fewer cells and
  hold buffers, but its clock slew at TT and its power were not measured.
- The small free register subtrees (one to seven reset and stop registers
  per region) stayed 28 to 46 ps early in t8 with three delay cells each.

Run14, second part: the baseline closed, trial t11 and what it showed
---------------------------------------------------------------------

Baseline closed. ``make flow-final`` in the baseline's build folder,
started at 11:34 UTC on 8 threads, redid only the ECO, swap and final
stages (``build/flow/usage.txt``)::

    eco        5000 s   46.6 GiB
    eco_swap    311 s    4.0 GiB
    final       611 s    4.8 GiB
    gds          20 s    0.7 GiB

The ECO's log: ``after input path capture clocks: setup SS 4.8, hold SS
-27.3, hold FF -12.1`` and ``40 delay cells, 2 chains ahead of their
endpoint``. The final stage's report reads setup +3.9 ps at SS and hold
+15.7 and +5.9 ps at SS and FF, the same figures as the clean-checkout
build of 1.0 described under release 1.1 in the README, and 125,058 placed
cells (LVT 41.4%, RVT 57.8%, SLVT 0.7%). Its netlist holds 9,783 hold
buffers of the tree stage (``hold<N>``) and 40 of the ECO
(``eco_hold_<N>``). Insertion by level on this database, from ``make clock-levels``
with its extracted SPEF (CLOCK_DB and CLOCK_SPEF of the final stage, no
late branch)::

    corner      min_ps   mean_ps    max_ps   skew_ps  port_early   port_late
    SS           427.2     454.8     492.9      65.7       -24.4       +36.3
    TT           325.7     346.7     379.1      53.3       -18.1       +26.1
    FF           268.7     285.8     314.3      45.6       -14.4       +20.9

    corner register  arrival     pin   trunk   local    gate  gate_to_reg
    SS     median      455.7     6.1   309.7    95.4    44.2          0.2
    SS     latest      492.9     6.1   304.3   130.1    51.7          0.7

In 1.0's tree the "trunk" is the builder's levels above the local trees
and the four repeaters ahead of them. Power by group on this database
first stopped because the gate-level cell models (``build/checks/cells.v``)
had not been built in this checkout; it was started again at 15:25 UTC
after ``make build/checks/cells.v`` (verilator 572 s at 5.4 GiB, compile
1,282 s, simulation 230 s, power session 225 s). ``make power-groups`` with
the final stage's database, netlist and SPEF, TT on the workload activity,
100.0% of 126,082 output pins annotated::

    group                         cells      total_mW   share
    X clock network                3292      11.791     25.0%
      buffers and inverters         810       8.398
      clock gates                  2482       3.393
    registers                     27946      19.988     42.4%
    H hold and delay cells         9823       0.360      0.8%
    other logic                   83997      14.989     31.8%
    standard cells               125058      47.128    100.0%
    SRAMs, configured                 4      20.000

The groups sum to report_power's total within +0.005%. Clock net switching
8.267 mW over 3,293 nets: wire 26.5%, register clock pins 31.6%, clock gate
clock pins 36.2%, buffer inputs 5.1%, SRAM clock pins 0.5%. The targets of
release 1.1 therefore read, against this baseline: X at most 8.843 mW, hold
and delay cells at most 4,911, and standard-cell power at most
47.128 - (0.25 x 11.791 + 0.5 x 0.360) = 43.999 mW.

Trial t11 (the tree stage of commit 5cfdb8d with its global route, 8
threads): tree stage 1,794 s at 4.7 GiB, global route 1,698 s at 5.8 GiB.
The global route reads overflow 0, setup +2.1 ps at SS, hold +13.3 and
+6.7 ps at SS and FF, 122,048 cells and 6,817 hold buffers. Its clock
report: mean 410.7 ps at SS, skew 112.2 ps, port registers -17.9 to
+50.2 ps against the mean (window 44.5 ps). Region 1 now loses its driver,
and the regions' means at SS on the tree stage's estimate lie within 461 to
471 ps.

What the register arrivals of t11 show. Each register's arrival at SS on
the global route's estimate was listed with the clock cells above it (an
analysis session, not a flow step):

- Two gates hang one level above the leaves, on a first-level buffer of the
  tree builder: ``u_moments_a.u_gate.u_icg_5`` in region 3 (14 registers,
  349.2 to 350.0 ps) and ``u_moments_b.g_line[2].u_gate.u_icg_9`` in
  region 2 (16 registers, 354.6 to 356.2 ps). All other registers of a
  region are at one depth. These two gates are the "unequal path depth" of
  regions 2 and 3 and set the minimum of the skew.
- Outside the late branches (26,204 registers, mean 408.5 ps) the 1st and
  99.9th percentiles are 391.2 and 429.8 ps. Of 2,370 gates, 18 (146
  registers) sit more than 20 ps before the mean and none more than 25 ps
  after it. Without the two shallow gates the skew outside the late
  branches is 57 ps (373.2 to 430.6 ps); with the 18 early gates at the
  mean it would be about 43 ps.
- The late branches span 420.7 to 456.3 ps and 413.6 to 461.4 ps at one
  depth. They were tuned to put their mean 34 ps after the mean of all
  registers, so their latest port registers land at about +50 ps: the
  overshoot is the branches' own spread, not an estimate offset between the
  tree stage and the global route, as the first part of this record
  supposed (t10's tree stage already read +49.5 ps for the latest late
  register).

Changes that follow, for the next trial: move a gate that the tree builder
hangs above the leaf level to the nearest leaf buffer of its branch; give a
gate whose registers come more than about 15 ps before their reference a
buffer ahead of its clock pin, tuned to the reference; tune each late
branch on its latest port register rather than its mean. None of these is
written or run yet. The mean insertion (410.7 ps at SS on the global
route's estimate) stays over the 375 ps target: the trunk reaches the
region heads at about 206 ps, and the region heads are slowed by 25 to
30 ps to meet the slowest region.
