Run6: closing run5's misses
===========================

Run6 rebuilds the block from synthesis on the RTL of d1280dc with the flow of
e9e30c4: the core and die fixed at the frozen outline, the scan
chains cut again after the tree by clock leaf, the router's overflow written
to the stage report, and an ECO that repairs slew and capacitance on the
routed parasitics, moves late port registers up the tree on the extracted
arrivals and repairs hold to 6 ps of margin. The main flow ends at the ECO's
database: the threshold-voltage recovery stage no longer runs in it. The
build folder kept run5's stages, and every stage from synthesis on ran again
because its inputs had changed.

Clock tree stage
----------------

The tree itself is the one of run5: placement and scan are unchanged, so the
tree builder met the same sinks. What changed is the order of the scan
chains. The scan stage stitches them by place before any tree exists, so in
run5 neighbours in a chain hung on different leaves, and the stage's hold
repair put a buffer on most scan inputs. The tree stage now cuts the chains
again from one order in which the flops of each leaf net follow each other
(leaves in 16 columns of equal flop count, nearest neighbour within a leaf),
keeping each chain's scan input and output buffer and 1,746 or 1,747 flops a
chain. Along the 16 chains the leaf changes 2,512 times, against once per
flop before.

We counted the hold buffers of the stage by the pin that each one drives in
the end (``hold*`` cells of the stage's database; a buffer in a chain of them
counts once, at its last load):

.. list-table::
   :header-rows: 1

   * - Hold buffer loads after the tree stage
     - Run5
     - Run6
   * - Scan inputs (``SI``)
     - 6,935
     - 862
   * - Register data inputs (``D``)
     - 3,045
     - 2,969
   * - Logic ahead of registers
     - 3,263
     - 3,300
   * - SRAM inputs
     - 200
     - 1,019
   * - Hold buffers in all
     - 11,969
     - 9,783
   * - Setup WNS / TNS at SS after the stage
     - -26.3 ps / -377.0 ps
     - -17.9 ps / -198.9 ps
   * - Hold WNS at SS / FF after the stage
     - -41.3 / -50.7 ps
     - +10.5 / +7.8 ps
   * - Cells after the stage
     - 126,828
     - 124,632

Run5's counts come from its final database, whose ``hold*`` cells are those
of the tree stage. The SRAM inputs took more buffers at this stage because the
repair, with fewer scan inputs to mend, reached them; in run5 the ECO put
delay cells on many of them instead.

Why the reset registers come late
---------------------------------

The five reset registers that missed the port skew in run5 are free registers:
no clock gate stands in front of them. The tree builder gives the few free
registers of the block a subtree of their own (``core_clk_regs``) behind seven
delay buffers that balance it against the gated branches. Those registers
stand far apart, one in each ingest, store and the control, so their leaf
nets are long. On the placement's estimate, ``clkbuf_leaf_1_core_clk_regs``
takes 82 ps at SS where a typical leaf takes 40, fed through a repeater
(``wire6748``) on the subtree's long branch. The estimate still puts them
near the gated registers, but on run5's extracted wires they came 62.8 ps
after the mean at SS, 55.3 ps at FF, measured by ``scripts/clock_report.tcl``
on run5's final database:

::

    corner      min_ps   mean_ps    max_ps   skew_ps  port_early   port_late
    SS           430.1     457.7     520.6      90.5       -20.3       +62.8
    FF           263.1     279.5     334.8      71.8       -12.0       +55.3

The ECO now measures every port register on the extracted parasitics and
moves one that lies more than 25 ps from the mean up the tree, to the first
buffer input within 60 um whose arrival lies well inside the window.

Global and detailed routing
---------------------------

The global router now prints its summary, and the stage writes the overflow
from it. It found none, before or after the stage's repair:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total          7234720       1263558           17.47%             0 /  0 /  0

Setup at SS was -28.8 ps before the stage's repair and -8.7 ps after it, on
the enables of solver A's table gates and one ingest window register; hold was
-0.7 ps at SS and -0.4 ps at FF. The detailed router finished with no
violation in 93 minutes at 8 threads, with 731,444 um of wire and 1,303,489
vias, at a peak of 44.6 GiB.

ECO on the routed database
--------------------------

The ECO read the detailed router's extraction, the same one sign-off makes
(run5's flow and sign-off parasitics agree byte for byte but for the date).
Its steps and the slack after each, from the stage's log:

::

    before: setup SS -23.0, hold SS -30.5, hold FF -17.5
    [INFO RSZ-0034] Found 102 slew violations.
    [INFO RSZ-0039] Resized 8 instances.
    [INFO RSZ-0038] Inserted 178 buffers in 98 nets.
    after electrical repair: setup SS -23.0, hold SS -30.5, hold FF -17.5
    after port register clocks: setup SS -23.0, hold SS -64.9, hold FF -65.7
    after setup repair: setup SS 5.1, hold SS -64.9, hold FF -65.7
    round 0: 76 hold endpoints
    round 1: 2 hold endpoints
    84 delay cells, 0 chains ahead of their endpoint
    485 nets to route again

The port register step found seven reset registers outside its 25 ps window on
the extracted arrivals (mean 451.9 ps at SS, 275.1 ps at FF) and moved each to
the input of a buffer higher in the tree:

::

    u_control.reset_reg off the mean by 71.0 ps, moved to net6747 (31.0 ps expected)
    u_ingest_refb.reset_reg off the mean by 44.9 ps, moved to net6747 (11.7 ps expected)

The moves cost hold on the paths that these registers launch (hold at FF fell
from -17.5 to -65.7 ps before repair), which the hold rounds then mended with
84 delay cells, all at their endpoints. No endpoint needed a chain ahead of it
in this run. The same script, tried on run5's routed database before this run
and stopped ahead of routing, put 1,755 delay cells, 17 of them ahead of
their endpoint.

The first ECO of run6 routed clean but stopped at the placement check: four
cells overlapped, where the electrical repair had upsized cells that the
legalization then held locked. The stage now legalizes resized cells with the
new ones, and the second ECO ran from the same routed database.

Final stage: the port register move went wrong
----------------------------------------------

The second ECO routed its 485 nets with no violation (731,749 um of wire,
1,305,032 vias). The final stage extracted the database again and timed it at
SS and FF, and ``scripts/clock_report.tcl`` measured the register clock
arrivals on that extraction:

::

    setup_wns_SS_ps -33.9
    setup_tns_SS_ps -1795.7
    hold_wns_SS_ps -8.1
    hold_wns_FF_ps -35.7

    corner      min_ps   mean_ps    max_ps   skew_ps  port_early   port_late
    SS           426.1     453.1     574.6     148.5       -23.3       +58.4
    FF           259.9     276.0     382.4     122.5       -13.3       +71.8

The move of the seven reset registers made the clock worse, not better. All
seven went to ``net6747``, the output of ``wire6748``, a ``BUFx16f`` repeater
at y = 216 um on the free registers' subtree. That net already runs about
150 um north to the four leaf buffers of the free registers
(``clkbuf_leaf_0``, ``1``, ``2`` and ``35`` of ``core_clk_regs``). The seven
registers and their wires added load to it, so the repeater and the whole net
slowed down. The moved registers came later than before, and so did every
free register below those leaves, up to 574.6 ps at SS against 520.6 ps in
run5. The ECO judged each move by the arrival at the buffer input before the
new branches existed, and it could not see their wire until the final
extraction. The setup misses at SS (the enables of row fetch B's prefetch gate
and solver A's table gates) and the hold misses are paths between these free
registers and the gated ones.

The next attempt should not hang registers on a long trunk net. It should
give the reset registers a leaf buffer of their own near them, fed from a
level whose arrival is known, and it should check the arrival again after
routing before it keeps the move.

The final database holds 124,969 cells, fill and taps aside: 41.4% LVT, 57.9%
RVT and 0.6% SLVT. The recovery stage did not run. The electrical report of
the final stage lists 10 pins over the 0.32 ns slew limit at SS, up to
0.334 ns, all on the scan enable tree, whose buffers the ECO's repair left
as they were.

Stage time and memory
---------------------

Each stage's wall time and peak memory (largest process) at 8 threads, from
``build/flow/usage.txt``. Synthesis, floorplan, power grid and global placement ran
before the flow recorded memory, so only their stage reports' time is given.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
   * - synthesis
     - 4 min (Yosys log)
     - not recorded
   * - floorplan, power grid, global placement
     - 0.5, 2.5 and 4.4 min
     - not recorded
   * - detailed placement, scan
     - 4.6 and 4.5 min
     - 3.5 GiB
   * - clock tree
     - 13 min
     - 4.4 GiB
   * - global route
     - 29 min
     - 6.0 GiB
   * - detailed route
     - 93 min
     - 44.6 GiB
   * - ECO (the reroute is most of it)
     - 54 min
     - 45.5 GiB
   * - final, GDS
     - 6.5 min, 16 s
     - 4.6 GiB, 0.7 GiB

A whole flow is about 3 h 40 min at 8 threads. The detailed route and the ECO
need the machine's memory to themselves, so nothing else heavy can run beside
them.

Sign-off
--------

Run: ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` on the final
database of run6, with the rows of ``signoff/pending`` set from the final
stage's reports before the run. The flow was up to date, so the target went
straight to the sign-off command and, beside it, the own checks. The command
took 39 minutes on 12 cores, and the target returned 0.

::

    SIGNOFF OPEN dce (not signed off): 25 passed; open: slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS scan_shift: 16 chains, 27946 flops, 3558 cycles, seed 1, scan_en protocol kept at 3 changes
    PASS four_state: s_test_tready, s_refa_tready, s_refb_tready, m_res_tvalid known from edge 1 to edge 204, rst_n low for 4 edges
    PASS latency_netlist: 11 cycles (limit 12)
    5 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Check
     - Run5
     - Run6
   * - slack, setup at SS
     - -18.0 ps, 10 endpoints
     - -33.9 ps, 152 endpoints (TNS -1.853 ns)
   * - slack, hold at SS / TT / FF
     - met
     - -2.1 / -16.3 / -27.0 ps
   * - clocks, port register skew at SS / TT / FF
     - 62.8 / 56.7 / 53.4 ps, 5 of 865
     - 58.4 / 65.5 / 71.6 ps, 5 of 871
   * - clocks, register clock slew at TT
     - met
     - 282.2 ps on 6 pins
   * - electrical
     - slew up to 0.402 ns on 305 pins
     - slew up to 0.334 ns on 10 pins (scan enable tree)
   * - routing, drc, lvs, grid, ir, power
     - pass
     - pass: 0 router violations, 731,750 um of wire; DRC 0 on 117 windows;
       IR drop 2.38% (16.6 mV); 78.8 mW
   * - gatesim, equiv, rtl, coverage, mutants
     - pass
     - pass (coverage 99.64% and 99.46%, mutants 28 of 30 and 20 of 20)

The electrical miss fell from 305 pins to 10 with the recovery stage gone and
the ECO's repair on the routed parasitics. The ten left are on the scan enable
tree, which the repair did not mend. Setup, hold, port skew and clock slew are
worse than in run5, all from the port register move described above.

The five worst paths at SS (setup, func mode) all run from
``u_control.run_reg`` to enables of row fetch B's prefetch gate
(``u_icg_254``, ``255``, ``237``, ``236`` and ``213``), the worst at
-33.9 ps. The five worst hold paths at FF end at the reset registers
(``rst_n`` into ``u_ingest_test.reset_reg`` at -27.0 ps and
``u_store_test.reset_reg`` at -26.6 ps, a scan path into
``u_ingest_test.reset_reg`` at -14.9 ps, ``u_result_fifo.room_reg`` into
``u_control.run_next_reg`` at -12.7 ps, and ``rst_n`` into
``u_ingest_refa.reset_reg`` at -9.2 ps). Not done: the port register fix
after routing, the slew of the scan enable tree, a shorter tree, and a whole
``make signoff`` from a fresh clone.
