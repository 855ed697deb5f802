Run18: the late frame start, mended and laid out again
======================================================

A defect of the released design: the engine stopped for good when a test
frame started late, within the last output periods of a frame with a
leading reference (design review, DF1). Its mend, 6d6745b, changes the
control, so the block was laid out again from synthesis with the flow of
release 1.1's candidate (47341ac's flow, unchanged since). One build on 8
threads, on a new machine of the same kind (47 GiB, 15 cores), from a fresh
clone of 6d6745b with an empty build folder. Stage times and peak memory
come from ``usage.txt``, the figures from each stage's log and report.

The defect
----------

Frame 0 (``H = 32``) at ``dy_a = +4``, then a configuration beat with
``dy_a = -4``, and the test stream holds frame 1 back until result line 29
of frame 0 has been taken. Frame 1's base was the next period line, 626 in
one trace, against frame 0's base of 570. Reference A's last stored line of
frame 0 sits at coordinate 597, so its room is 628 while frame 0's output
lines read it. Frame 1's first moment pair needs coordinate 630 (line
``-dy = 4``), and the period that would run it also sends frame 0's last
output line (601), which holds the room at 628. Neither could move, and
every ``tready`` and ``m_res_tvalid`` stayed low until a reset.

With equal frame heights the held room is the previous frame's last output
period line plus ``6 - max(0, dy)``, so a frame start after a frame at
``dy = +4`` or ``+3`` can meet it when its base falls on the last one or
two output periods. The mend moves such a base to the period after the
previous frame's last output line, where the clamp has lifted. The bound
takes ``base + 4`` for every offset, so the base does not depend on a
configuration beat taken just before the frame start. Back-to-back frames
start 24 periods before the previous frame's last output line and are never
moved.

Tests
-----

The bench's ``offsets`` run now plays twelve late starts after its own case
(57ea121): the pairs ``+4/-4``, ``+3/-4`` and ``+4/-3`` at two and three
lines left, on reference A and on reference B, each after a reset::

    old control (d06826e), LANES = 4:
    cycle 17989: no beat moved on any port for 2560 cycles, 10176 of 32768 result beats seen
    waiting for frame 0, line 31 of a_lead4_lag4 with 2 lines left, with tready 000
    10176 results, 0 of 12 late starts finished
    BENCH FAIL: 1 errors

    6d6745b, LANES = 4 and 3:
    57344 results, 12 of 12 late starts finished
    BENCH PASS

Played one by one on the old control, eight of the twelve hang (all four
at two lines left on each reference, ``+4/-4`` at three); the mixed pairs
at three lines left do not. ``make sim`` and ``make sim-lanes3`` passed 12
of 12 on 6d6745b, with the workload at 4.0000 and 2.9094 pixels a cycle as
before.

A wider sweep ran outside the bench, with a bench mode that the tree no
longer has and scripts that were not committed: every pair of offsets from
-4 to +4 for the two frames, on reference A and on B with the other at 0,
with frame 1 held until 0 to 6 lines of frame 0 were left (offered at the
line end or 21 or 43 cycles later) or offered 64 to 2,000 cycles after its
end, at ``LANES`` = 3, 4, 5 and 6: 16,200 runs, each compared beat for beat
with the model's results, all passed on 6d6745b. The old control hung in 24
runs at each of 4 and 3 lanes, in the eight configurations above. A second
sweep of 120 random configurations with both references offset, random
``dx`` and frame heights of 32 to 64 lines, at 3 to 6 lanes (4,800 runs),
passed on 6d6745b. Three-frame sequences were not swept.

Layout of the mend (t26)
------------------------

A fresh clone of 6d6745b, with build/ linked to an empty folder, ran
``make flow-global-route`` and then ``make flow-final`` on 8 threads. The
detailed route waited for the bench's builds to end, so that it had the
machine's memory to itself. Stage times and peak memory::

    synth            207 s    0.6 GiB
    floorplan         44 s    1.4 GiB
    pdn              135 s    2.5 GiB
    global_place     232 s    2.1 GiB
    detail_place     198 s    3.5 GiB
    scan             204 s    3.5 GiB
    cts            1,555 s    4.8 GiB   (run17: 13 to 15 minutes)
    global_route     881 s    5.8 GiB
    detail_route   4,417 s   43.8 GiB   (run17: 2,305 s)
    eco              254 s    4.5 GiB
    eco_route      4,269 s   44.2 GiB   full: 0 violations after 7 passes (run17: 2,523 s)
    eco_swap         275 s    5.2 GiB
    final            333 s    4.8 GiB
    gds               12 s    0.7 GiB

The flow took 13,016 s (3 h 37 min) to GDS, and the tree stage and the
routes took 1.7 to 1.9 times run17's on this machine. The bench's builds
shared the machine during the stages up to global route.

The tree stage inserted 2,564 hold buffers (h-r1: 2,384) after 5,494 hold
swaps, and the late branches' port registers stood at 500.4 and 499.6 ps
at SS on estimated wires. Global route had no overflow and read setup
+5.6 ps at SS (h-r1: +5.3) and hold +16.4 and +4.6 ps at SS and FF before
the ECO. The detailed route went 33,675, 3,533, 2,290, 60, 20, 20 and 0
violations.

The ECO, from its log::

    before: setup SS -8.4, hold SS -28.8, hold FF -14.8
    after setup repair: setup SS 10.9, hold SS -28.8, hold FF -14.8
    after hold by flavour: setup SS 10.9, hold SS -28.8, hold FF -14.8, 483 cells one flavour slower
    311 delay cells, 0 chains ahead of their endpoint, 0 chains taken out again for setup
    before routing: setup SS 10.9, hold SS 23.0, hold FF 10.0

Its full route (3,168 nets without wires from the ECO, 115,698 more wires
removed) went 33,586, 3,648, 2,027, 62, 12, 12 and 0 violations. The swap
stage read -2.6 ps at SS on the extracted wires, 13.5 ps below the ECO's
estimate (h-r1: 25 ps), and one round brought it over its 12 ps aim::

    before: setup SS -2.6 FF 157.6, hold SS 21.9 TT 14.8 FF 6.0
    round 0: 22 endpoints below 12 ps, 69 cells, 69 swapped; setup SS 12.5 FF 157.6, ...
    enable gates: 0 below 12 ps, 0 one flavour faster
    electrical round 0: 4 pins over a limit, 1 drivers one flavour faster
    after: setup SS 12.5 FF 157.6, hold SS 21.9 TT 14.8 FF 7.3

Final stage (``report.txt``, ``clock_report.txt``)::

    setup_wns_SS_ps 12.5    hold_wns_SS_ps 21.9    hold_wns_FF_ps 7.3
    corner      min_ps   mean_ps    max_ps   skew_ps  port_early   port_late
    SS           388.6     414.6     457.5      68.9       -13.2       +42.9
    FF           248.2     262.3     294.5      46.2        -8.2       +32.2

117,615 placed cells (LVT 38.7%, RVT 60.8%, SLVT 0.5%). The worst setup
path at SS runs from ``s_refb_tuser[2]`` to
``u_ingest_refb.g_shift.window[153]_reg``.

Clock levels and power
~~~~~~~~~~~~~~~~~~~~~~

``make clock-levels CLOCK_LATE='clock_late_*'`` on the final database with
its SPEF::

    corner   mean_ps   skew_ps    late  skew_rest port_rest early_rest  late_rest port_late early_late  late_late
    SS         414.6      68.9    1742       44.3     294      -13.2        1.3      561        6.4       42.9
    TT         317.6      53.3    1742       33.8     294       -9.5        3.2      561        7.7       36.1
    FF         262.3      46.2    1742       29.9     294       -8.2        6.3      561        7.9       32.2

``make power-groups`` (unchanged since run14), TT on the workload
activity, 100.0% of 118,639 output pins annotated::

    X clock network                2894      3.720      5.063      0.002      8.784    20.1
    registers                     27994     15.554      4.262      0.064     19.880    45.4
    H hold and delay cells         2875      0.033      0.093      0.000      0.126     0.3
    other logic                   83852      6.966      7.987      0.040     14.993    34.2
    standard cells               117615     26.273     17.405      0.106     43.784   100.0

Against the baseline (run14) and run17's candidate:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Baseline (run14)
     - h-r1b (run17)
     - t26 (run18)
   * - Clock network power X
     - at most 8.843 mW
     - 11.791 mW
     - 8.724 mW
     - 8.784 mW
   * - Standard-cell power
     - at most 43.999 mW
     - 47.128 mW
     - 43.685 mW
     - 43.784 mW
   * - Hold and delay cells
     - at most 4,911
     - 9,823
     - 2,664
     - 2,875
   * - Placed cells
     - fewer
     - 125,058
     - 117,406
     - 117,615
   * - Mean insertion at SS
     - at most 375 ps
     - 454.8 ps
     - 410.0 ps
     - 414.6 ps
   * - Skew at SS outside the late branches
     - at most 45 ps
     - 65.7 ps (all)
     - 48.9 ps
     - 44.3 ps
   * - Setup at SS, final stage
     - at least +10 ps
     - +3.9 ps
     - +8.0 ps
     - +12.5 ps
   * - Hold at SS / FF, final stage
     - at least +6 ps
     - +15.7 / +5.9 ps
     - +19.3 / +7.9 ps
     - +21.9 / +7.3 ps

Recovery, views and own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` (no ``--record``) ran the recovery branch and the own
checks beside the closed database's sign-off. The recovery stage (734 s,
5.4 GiB) swapped 44,131 cells and held 1,599: leakage at TT 103.5 to
23.5 uW, setup +5.0 ps at SS and hold +28.6, +17.2 and +7.6 ps at SS, TT
and FF after it, RVT 98.2% and SLVT 0.1%. ``flow-vt-targets``, ``handoff``
and ``handoff-check`` passed (3 of 3), and the own checks passed (5 of 5:
floorplan, Vt mix, scan shift through 16 chains of 1,749 to 1,750 flops,
four-state reset, and the latency count at 11 cycles).

Sign-off
~~~~~~~~

``signoff run signoff/dce.toml -j 6`` on the closed database (46 minutes),
after 57ea121 had been pulled into the clone: every check passed except
``record``, which compares with release 1.0's recorded figures::

    fail cell_area_um2: 20412, recorded as 20884 (within 418)
    fail power_mw: 75.435, recorded as 78.788 (within 1.58)
    SIGNOFF FAIL dce (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Its items::

    setup/func/SS   +13.5 ps   s_refb_tuser[2] to u_ingest_refb.g_shift.window[153]_reg/D
    setup/func/TT  +115.4 ps   s_test_tuser[2] to u_ingest_test.g_plain.held[37]_reg/D
    setup/func/FF  +158.0 ps   s_test_tuser[2] to u_ingest_test.g_plain.held[37]_reg/D
    hold/func/SS    +21.9 ps   u_ingest_refa.run_reg/QN to u_ingest_test.run_reg/SI
    hold/func/TT    +14.8 ps   u_compare.u_row_fetch_a.selected_shift[2]_reg/QN to ...planned_tag[7]_reg/D
    hold/func/FF     +7.3 ps   u_shift_estimator.u_moments_a.g_line[2].word[169]_reg/QN to u_ingest_test.g_plain.held[22]_reg/SI
    port_skew/func/SS  42.88 ps (at most 44.45), u_ingest_refb.g_shift.window[31]_reg/CLK at 457.5, mean 414.6
    slew/func/TT       39.8 ps (at most 60)
    ir drop            2.33% VSS, 1.61% VDD at 75.44 mW (TT, workload)

Hold is the same in the shift mode. The DRC deck ran on 117 of 583
windows, as the command drew them.

``signoff run signoff/dce_vt.toml`` on the recovered database started once
the first run had ended, beside CI's run, and took 55 minutes. Every check
passed except ``record``::

    fail cell_area_um2: 20412, recorded as 20884 (within 418)
    fail power_mw: 74.232, recorded as 77.463 (within 1.55)
    SIGNOFF FAIL dce_vt (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

    setup/func/SS   +5.0 ps    u_shift_estimator.u_moments_b.group[0]_reg/QN to ...picked_test[24]
    hold/func/SS   +29.4 ps    hold/func/TT +17.2 ps    hold/func/FF +7.6 ps
    port_skew/func/SS  42.80 ps (at most 44.45)
    frozen             24 of 24 items
    ir drop            2.32% VSS at 74.23 mW

The layout picture ``run18-routed.png`` is drawn from the final GDS by
``scripts/routed_picture.py``, with the trunk's, the regions' and the late
branches' nets (12 nets, 197 segments) in red from the DEF.

What is open: the release run, from a fresh clone of the commit that holds
the mend and its test, with ``--record``, and mean insertion at SS
(listed).
