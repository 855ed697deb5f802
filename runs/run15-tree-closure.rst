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
and the stage's cells from 121,808 to 119,326. At global route (529 s,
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
