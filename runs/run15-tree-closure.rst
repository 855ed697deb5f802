Run15: the tree's skew fixes, the delay cells for hold, and the routed closure of 1.1
=====================================================================================

Run15 starts on a new machine: the build folders of run14 (the 1.0
rebuild, its scan database and the trials' databases) were gone, so the
flow was run again from a fresh checkout up to the scan stage. The machine
ran each stage about twice as fast as run12's (8 threads throughout):

::

    synth           124 s   0.6 GiB
    floorplan        24 s   1.4 GiB
    pdn              80 s   2.5 GiB
    global_place    132 s   2.1 GiB
    detail_place    137 s   3.5 GiB
    scan            153 s   3.5 GiB

The scan database of this run (commit d399ffe) has SHA-1 ``8dbf80d0``,
which differs from run14's ``62fada2e``: run14's came from the 1.0 flow of
5dc39e5, whose shared stage settings have changed since. Every trial below
starts from the same scan database, and every figure of this record is
read on this machine.

Trials are judged at global route, with ``make clock-levels
CLOCK_WIRES=global_route CLOCK_LATE='clock_late_*'`` on the global-route
database (the router's layer estimate of every clock wire). The tree
stage's own figures come from its placement estimate, which reads the
trunk's wire at one layer's resistance and is given only for comparison
between trials.

Trial t12: gates at the leaf level, early gates padded, late branches on their port registers
------------------------------------------------------------------------------------------------

Run14 found three causes of t11's skew. The tree stage gained one step for
each (commit d399ffe):

- a gate hung on a buffer above the leaves of its region's tree moves to
  the nearest buffer of the same tree that drives gates at the deepest
  level;
- a gate whose registers clock more than 15 ps before their branch's mean
  at SS takes a pad buffer at its clock pin, tuned toward that mean;
- each late branch is tuned on its latest register on a port path (39 ps
  after the mean at SS, at most 40 ps at SS and FF), not on its mean.

The first run of d399ffe stopped after 414 s::

    [ERROR FLW-0066] no cell keeps clock_late_1_1's registers within the limit

and its log showed two more faults: pads stopped at ``BUFx2`` left the gates
that were more than 20 ps early 12 to 22 ps short, and the result buffer's
free register subtree stayed 28 ps early with ``HB4xp67`` at its head.
Commit 5890afa made the limit miss a warning that keeps the cell that
misses least and goes on to the next cell of the branch (the branch's
trunk driver last), let a pad take the delay cells (it drives one clock
pin), and gave a free register subtree that stays more than 10 ps early its
clock from its gate tree's root. That was trial t12 (758 s at the tree
stage, 4.8 GiB; global route 536 s, 5.8 GiB).

From its tree stage log::

    u_shift_estimator.u_moments_b.g_line\[2\].u_gate.u_icg_9 moves from depth 2 to clknet_leaf_0_clock_region_2_net at depth 3, 4.2 um away
    u_shift_estimator.u_moments_a.u_gate.u_icg_5 moves from depth 2 to clknet_leaf_0_clock_region_3_net at depth 3, 24.0 um away
    2 clock gates moved to the leaf level
    48 early clock gates padded
    clock_late_0_1 takes BUFx2_ASAP7_75t_L, -4.1 ps from the target at SS
    clkbuf_0_clock_late_0_1_net takes BUFx8_ASAP7_75t_L, -0.7 ps from the target at SS
    clock_late_1_1 takes BUFx16f_ASAP7_75t_L, +0.8 ps from the target at SS
    [INFO RSZ-0032] Inserted 7486 hold buffers.

The 48 pads ended within 5.6 ps of their targets (``BUFx3``, ``BUFx2``,
``HB1xp67`` and ``HB2xp67``). On the placement estimate the registers
outside the late branches spanned 445.1 to 485.5 ps at SS, and the latest
port registers of the late branches stood 38.7 and 40.1 ps after the mean.

At global route (overflow 0; 121,881 cells; setup +2.1 ps at SS after the
stage's repair, from -31.0 ps; hold +15.5 and +5.2 ps at SS and FF)::

    corner   mean_ps   skew_ps    late  skew_rest port_rest early_rest  late_rest port_late early_late  late_late
    SS         410.2      68.4    1742       49.0     295      -17.4        8.0      561       10.0       40.5
    TT         306.2      51.0    1742       37.7     295      -12.0        5.3      561       10.7       31.9
    FF         247.2      41.4    1742       32.1     295       -9.1        4.6      561        9.4       27.3

The port registers now stay inside the 44.5 ps window at every corner
(t11: +50.2 ps at SS). The skew over all registers fell from t11's
112.2 ps to 68.4 ps at SS; outside the late branches it is 49.0 ps, over the
target of 45 ps. Its tails are single leaves
whose global-route wires read differently from the stage's estimate: the
earliest registers (382.8 to 385.0 ps) sit behind three gates on one leaf
of region 1 (``clkbuf_leaf_13_clock_region_1_net``), none of them early on
the stage's estimate, and the latest (430.1 to 431.8 ps) behind two gates
on two leaves of region 3. The 1st to 99th percentiles span 392.5 to
427.3 ps. Region means at global route: 402.6 ps (region 6) to 413.6 ps
(region 3).

The insertion at SS by level, median register (408.9 ps): pin 9.3, trunk
246.3, local tree 105.2, gate 47.8 ps. The trunk splits as: pin buffer
out at 38.9 ps, root in at 73.4 and out at 120.9 ps, first trunk level out
at 170.7 ps, second at 205.4 ps, and the region head (``BUFx3``, one of the
heads slowed to the latest region) out at 252.5 ps.

Trial t13: an inverter trunk
----------------------------

An inverter drives its load in one stage where a buffer takes two, so
t13 (5890afa with the trunk's pin, root and two trunk levels as
``INVx13``, four stages, not committed) tried to cut the trunk's delay.
At global route its mean insertion was 420.9 ps at SS, 10.7 ps more than
t12's, with skew outside the late branches 48.5 ps and setup +5.2 ps. The
inverter's input (7.2 fF against 2.3 fF for ``BUFx16f``) sits at the far
end of each trunk wire: core_clk to the pin inverter took 23.8 ps (t12:
9.3 ps), and the pin-to-root wire 41.9 ps (t12: 34.5 ps). The buffers
stayed.

Where the hold buffers go
-------------------------

A walk of t12's tree-stage database from each chain of hold buffers to its
loads put about 1,300 on the SRAMs' write data and address inputs (about
five on each, as the kit's SRAM model asks for about 50 ps of hold),
2,178 on register D pins and 1,135 on scan inputs fed straight from a flop,
and the rest on logic. The resizer inserts the buffer with the most delay
at the fast corner among those allowed, which was ``BUFx2_ASAP7_75t_R``,
since the flow bars the kit's delay cells (``*xp*``). ``HB4xp67`` gives about
three times a ``BUFx2``'s delay at 1.4 fF for 1.4 times its area.

Trial t14: delay cells for hold, gates padded from 10 ps
--------------------------------------------------------

Commit 0e08aba split the tree stage's repair into setup repair and then
hold repair, with ``HB1xp67`` to ``HB4xp67`` (flavour R) allowed for the
hold repair alone, and padded gates from 10 ps early instead of 15. From
the tree stage's log and report (730 s)::

    113 early clock gates padded
    [INFO RSZ-0032] Inserted 4229 hold buffers.
    cells 119326
    setup_wns_SS_ps -17.7
    hold_wns_SS_ps 10.7
    hold_wns_FF_ps 9.1

The hold buffers fell from t12's 7,486 to 4,229 at the same 10 ps margin,
and the stage's cells from 121,808 to 119,326. The resizer's message counts
places, not cells: t14's tree stage database holds 4,937 cells named
``hold<N>`` (all ``HB4xp67_ASAP7_75t_R``), since some places took a chain
of several. The counts of this record that come from that message (t12's
7,486, t13's 7,119, t14's 4,229) are therefore places; the cell counts
below are read from the databases by name. At global route (529 s,
5.8 GiB; overflow 0, 119,403 cells, setup +5.2 ps at SS, hold +15.0 and
+7.2 ps at SS and FF)::

    corner   mean_ps   skew_ps    late  skew_rest port_rest early_rest  late_rest port_late early_late  late_late
    SS         410.4      68.8    1742       47.3     295      -21.1        7.9      561        8.2       40.1
    TT         306.3      52.8    1742       37.7     295      -15.9        5.3      561       10.6       31.5
    FF         247.2      43.8    1742       33.1     295      -13.0        4.6      561        9.3       26.7

The 65 more pads moved the skew outside the late branches by 1.7 ps only:
the tails are set on the global route's wires, which the tree stage does
not see.

Trial t15: pads tuned again on the global route (dropped)
---------------------------------------------------------

t15 moved the tree stage's tuning procedures into a file of their own,
shared with the global route stage, and added a step to that stage after
its repair: every gate measured again on the router's wires, a pad ahead
of each gate more than 10 ps early, a new tuning of every pad more than
5 ps off, and the pads' nets routed incrementally (not committed). The
tree stage's result was the same as t14's (the logs agree line for line
and the DEFs written from both databases are identical; the database files
differ in SHA-1). The global route stage's log::

    180 clock gates padded or their pads tuned again on the global route

(132 new pads, 48 tuned again). At its end it read worse than t14::

    corner   mean_ps   skew_ps    late  skew_rest port_rest early_rest  late_rest port_late early_late  late_late
    SS         410.8      75.2    1742       53.8     295      -17.9       11.6      561        2.3       40.0

with hold at -8.2 and -9.2 ps at SS and FF before the ECO and 119,535
cells. The earliest registers (376.9 to 385.6 ps at SS) now sit behind
gates of row fetch A that hang directly on four leaves of region 6
(``clknet_leaf_7``, ``_14``, ``_15`` and ``_16``), gates that had no pad
and had not been early before the step. The incremental route gives a
touched leaf net a new route, so a step that reads the wires before the
last reroute can be wrong about them after it; which of the leaf nets
changed layer or length was not established, since the database keeps no
global route that the timer's wire report could read. t15 was dropped,
and t14 went on to detailed routing.

Routed closure of t14
---------------------

``make flow-final`` on t14's global route (commit 0e08aba) from 18:41.
Stage times and peak memory (``build/flow/usage.txt``, 8 threads):

::

    detail_route   3,097 s   45.1 GiB   0 violations after 7 iterations
                                          (32,818, 3,699, 2,240, 42, 2, 2, 0)
    eco            5,798 s   46.7 GiB   DRT-1231, then a full reroute that
                                          left 214 violations
    eco_swap         165 s    5.1 GiB   no swap
    final            225 s    4.8 GiB
    gds                9 s    0.7 GiB

The ECO, from its log::

    before: setup SS 1.6, hold SS -21.0, hold FF -9.5
    [INFO RSZ-0034] Found 279 slew violations.
    [INFO RSZ-0039] Resized 120 instances.
    [INFO RSZ-0038] Inserted 297 buffers in 169 nets.
    after electrical repair: setup SS 1.6, hold SS -21.0, hold FF -9.5, 0 drivers upsized
    after setup repair: setup SS 15.0, hold SS -21.0, hold FF -9.5
    round 0: 86 hold endpoints
    round 1: 5 hold endpoints
    91 delay cells, 4 chains ahead of their endpoint
    before routing: setup SS 15.0, hold SS 16.1, hold FF 8.0
    ECO route: incremental, 959 nets to route again, every other wire kept
    [ERROR DRT-1231] Pin u_compare.u_row_fetch_b.prefetch_even\[67\]_reg/D does not have access point
    ECO route stopped with DRT-1231 on u_compare.u_row_fetch_b.prefetch_even\[67\]_reg/D
    ECO route: full, every signal wire removed (120057 nets), routing again from the guides
    ECO route done: full

The incremental route had brought its violations from 5,175 to 239 in two
iterations when it stopped on a pin that the ECO had not touched. This is
the first run of the ECO's fallback. The full reroute went 33,123, 3,888,
2,426, 295 and then stayed between 214 and 226 for the remaining 60 of its
64 iterations, where the routing stage's own route of the same block from
its guides reached 0 in 7. It ended with 214 violations (61 shorts, 81
metal spacing, 44 end-of-line keep-outs, 7 cut spacing, 6 end-of-line
spacing, 6 rect-only, 9 rechecks), 119 of them on M2 and 59 on M3, spread
over the block, 75 of them against the supply rails. The ECO stage did not
read its router's report, so the swap and final stages went on. Commit
accc582 makes the ECO stop on any router violation (FLW-80), as the routing
stage does. Why the fallback's route stalls where the routing stage's
converged is not established: it runs without the fill that the routing
stage places first, and from guides that the routing stage had already
updated to its own route (``-save_guide_updates``); neither was tried
apart. This database is therefore not clean: the figures below are the
tree's and the timing's on routed and extracted wires, and no sign-off
was run on it.

Final stage on the extraction (``build/flow/final/report.txt``): setup
+3.6 ps at SS, +151.6 ps at FF; hold +19.3 ps at SS and +5.6 ps at FF, and
+14.0 ps at TT on the swap stage's extraction. Placed cells: 119,791 (fill
and taps aside; LVT 43.0%, RVT 56.7%, SLVT 0.3%). Hold and delay cells:
4,937 from the tree stage at a 10 ps margin and 91 from the ECO at 8 ps,
5,028 in all, every one an ``HB4xp67_ASAP7_75t_R``.

Five worst setup paths at SS (all from ``s_refb_tuser[2]`` into reference
B's shift window, the late branch of ingest B)::

    +3.64 ps  s_refb_tuser[2] -> u_ingest_refb.g_shift.window[179]_reg
    +4.68 ps  s_refb_tuser[2] -> u_ingest_refb.g_shift.window[169]_reg
    +5.44 ps  s_refb_tuser[2] -> u_ingest_refb.g_shift.window[152]_reg
    +6.07 ps  s_refb_tuser[2] -> u_ingest_refb.g_shift.window[177]_reg
    +6.46 ps  s_refb_tuser[2] -> u_ingest_refb.g_shift.window[153]_reg

Five worst hold paths at FF::

    +5.58 ps  u_control.frame[56]_reg -> u_control.frame[55]_reg
    +5.97 ps  u_control.test_base[12]_reg -> u_control.pair_end[0][2]_reg
    +6.70 ps  u_compare.u_row_fetch_a.delay_rows[389]_reg -> delay_rows[661]_reg
    +6.79 ps  u_compare.u_row_fetch_b.prefetch_rows[1125]_reg -> prefetch_rows[1397]_reg
    +7.12 ps  u_compare.u_row_fetch_b.prefetch_rows[1662]_reg -> prefetch_rows[1934]_reg

The ECO repaired hold to 8 ps on the routed wires before its reroute; the
full reroute and the final extraction took 2.4 ps of it back at FF.

Clock tree on the extraction (``make clock-levels CLOCK_LATE='clock_late_*'``
on the final database and its SPEF)::

    corner      min_ps   mean_ps    max_ps   skew_ps  port_early   port_late
    SS           382.5     410.9     455.4      72.9       -20.0       +43.0
    TT           293.8     314.8     349.4      55.6       -15.3       +33.1
    FF           243.1     260.0     289.1      46.0       -12.5       +27.6

    corner   mean_ps   skew_ps    late  skew_rest port_rest early_rest  late_rest port_late early_late  late_late
    SS         410.9      72.9    1742       51.1     295      -20.0        6.1      561       11.6       43.0
    TT         314.8      55.6    1742       40.9     295      -15.3        4.7      561       11.4       33.1
    FF         260.0      46.0    1742       35.3     295      -12.5        4.6      561        9.6       27.6

    corner register  arrival     pin   trunk   local    gate  gate_to_reg
    SS     median      408.8    10.0   289.8    54.8    53.7          0.6
    SS     latest      455.4    10.0   215.9   163.9    62.5          3.1

The baseline on its extraction (run14): mean 454.8 ps at SS, skew 65.7 ps,
port registers -24.4 to +36.3 ps. The designed tree takes 43.9 ps off the
mean insertion and keeps every port register within the 44.5 ps window at
SS, TT and FF, the ingests' capture now set by the tree instead of by
buffer chains ahead of their gates. Outside the late branches the skew
is 51.1 ps at SS, over the target of 45 ps.

The layout picture ``run15-routed.png`` is drawn from this database's GDS
with the trunk's nets (and the late branches' drivers) in red from its DEF
(``scripts/def_net_paths.py``): the M7 spine down the logic column from
the pin at the top, with its branches at the quarter and eighth heights.

Power by group
--------------

``make power-groups`` on the final database with its SPEF, TT, the bench's
workload activity from a gate-level run of the final netlist (Verilator
build 238 s at 5.3 GiB, compile 196 s, run 92 s; 100.0% of 120,815 output
pins annotated; the groups sum to report_power's total within 0.003%).
The script is the one that measured the baseline, unchanged. Against the
baseline's closed database (run14):

.. list-table::
   :header-rows: 1

   * - Group
     - Baseline (1.0 rebuilt), mW
     - t14 routed, mW
     - Change
   * - X clock network
     - 11.791 (buffers 8.398, gates 3.393)
     - 8.721 (buffers and inverters 5.328, gates 3.393)
     - -26.0% (target at least -25%, at most 8.843 mW)
   * - registers
     - 19.988
     - 20.002
     - +0.1%
   * - H hold and delay cells
     - 0.360 (9,823 cells)
     - 0.158 (5,028 cells)
     - cells -48.8% (target at most 4,911 cells)
   * - other logic
     - 14.989
     - 15.000
     - +0.1%
   * - standard cells
     - 47.128
     - 43.881
     - -3.247 mW (target at least 0.25 X + 0.5 H = 3.128 mW, at most
       43.999 mW)
   * - SRAMs, configured
     - 20
     - 20
     -

Clock net switching: 7.649 mW (baseline 8.267 mW), of which wire 23.9%,
register clock pins 34.2%, gate clock pins 39.2%, buffer inputs 2.2% and
SRAM clock pins 0.6%. The trunk and region buffers, 365 cells, take 5.328
mW where 1.0's builder-made tree took 8.398 mW; the gates, 2,482 in both,
are unchanged at 3.393 mW. The hold and delay cells are 117 over half the
baseline's count: the tree stage repaired to 10 ps with 4,937, the ECO
added 91.

These are the power and cell figures of a database whose ECO reroute left
214 violations; the wires that the violations concern are local (M1 to
M3), so their share of the clock and signal capacitance is small, but the
figures are not those of a clean route.

The ECO with fill before its route (run out of memory)
------------------------------------------------------

Commit 4bd38c5 placed the fill before the ECO's route, as the routing
stage does. Its ECO stage, run directly (outside make, since the routing
stage's script had changed since t14's route only in how it reads the
router's report) on t14's routed database from 21:32, gave the first
ECO's summary lines from ``before:`` to ``ECO route: incremental`` again,
unchanged (setup +15.0 ps, 91 delay cells, 959 nets to route again) and was killed by the kernel 1,114 s in, during the
incremental route::

    Out of memory: Killed process 17739 (openroad.bin) total-vm:49890104kB, anon-rss:49003356kB

The first ECO's router, without fill, had peaked at 47.8 GB by its own
count (``DRT-0267 ... peak = 47773.62 (MB)``); the routing stage's, with
fill, at 45.1 GiB. The ECO's router shares its session with both corners'
timing graphs and the routed parasitics, so it has less room than the
routing stage. Commit 9529d78 reverts 4bd38c5. Routing the ECO's edits in
a session of its own, as the routing stage does, is the next step; it was
not tried in this run.
