Run19: release 1.1
==================

Release 1.1's run: one uninterrupted ``make signoff SIGNOFF_FLAGS=--record``
on a fresh clone of 0907dff, with build/ linked to an empty folder and the
locked copy of the specification's limits beside the clone, started at the
opening of a session with nothing else running on the machine (47 GiB, 15
cores; run18's machine). The flow ran on 8 threads. Stage times and peak
memory come from ``usage.txt``, the figures from each stage's log and
report and from the two sign-off runs' ``report.json``.

0907dff carries the RTL of 6d6745b (the late frame start mended), the flow
of 47341ac (unchanged since), the bench of 57ea121, and documents and run
records since. Run18's trial t26 was a fresh clone of 6d6745b with the same
flow, whose sign-off runs took the bench of 57ea121.

Flow
----

Stage times and peak memory (``build/flow/usage.txt``)::

    synth            186 s    0.6 GiB
    floorplan         32 s    1.4 GiB
    pdn              118 s    2.5 GiB
    global_place     196 s    2.1 GiB
    detail_place     190 s    3.5 GiB
    scan             169 s    3.5 GiB
    cts            1,199 s    4.8 GiB
    global_route     718 s    5.8 GiB
    detail_route   4,488 s   44.4 GiB
    eco              257 s    4.5 GiB
    eco_route      4,499 s   44.5 GiB   full: 0 violations after 7 passes
    eco_swap         334 s    5.2 GiB
    final            414 s    4.8 GiB
    gds               14 s    0.7 GiB

12,814 s (3 h 34 min) to GDS. Global route had no overflow. The detailed
route went 33,675, 3,533, 2,290, 60, 20, 20 and 0 violations, and the ECO's
full route 33,586, 3,648, 2,027, 62, 12, 12 and 0.

The ECO and the swap stage, from their logs::

    before: setup SS -8.4, hold SS -28.8, hold FF -14.8
    after setup repair: setup SS 10.9, hold SS -28.8, hold FF -14.8
    after hold by flavour: setup SS 10.9, hold SS -28.8, hold FF -14.8, 483 cells one flavour slower
    311 delay cells, 0 chains ahead of their endpoint, 0 chains taken out again for setup
    before routing: setup SS 10.9, hold SS 23.0, hold FF 10.0

    before: setup SS -2.6 FF 157.6, hold SS 21.9 TT 14.8 FF 6.0
    round 0: 22 endpoints below 12 ps, 69 cells, 69 swapped; setup SS 12.5 FF 157.6, hold SS 21.9 TT 14.8 FF 6.0
    electrical swaps: 1, pins left over a limit: 0
    after: setup SS 12.5 FF 157.6, hold SS 21.9 TT 14.8 FF 7.3

Final stage (``report.txt``, ``clock_report.txt``)::

    setup_wns_SS_ps 12.5    hold_wns_SS_ps 21.9    hold_wns_FF_ps 7.3
    corner      min_ps   mean_ps    max_ps   skew_ps  port_early   port_late
    SS           388.6     414.6     457.5      68.9       -13.2       +42.9
    FF           248.2     262.3     294.5      46.2        -8.2       +32.2

Against run18's t26
~~~~~~~~~~~~~~~~~~~

Every stage's database up to the scan stage has t26's SHA-1. From the tree
stage on the databases differ in bytes (161 bytes of 66 MB after the tree
stage), while every stage's log, with run times, memory and paths aside, and every report
(paths, skew, latency, branches, chains, clock report, the ECO's hold and
electrical reports, ``vt_mix.txt``) are equal to t26's, and so are the
final stage's DEF, netlists and SPEF (its date line aside). The GDS differs
in 1,872 bytes of 171 MB; the layout picture drawn from it is equal to
run18's byte for byte. What the differing database bytes hold was not
found. So the release's layout is t26's, and the figures that run18
measured on t26's final database with ``make clock-levels`` and ``make
power-groups`` hold for it; those two were not run again.

The layout picture ``run19-routed.png`` is drawn from the final GDS by
``scripts/routed_picture.py``, with the trunk's, the regions' and the late
branches' nets (12 nets, 197 segments) in red, written from the DEF by
``python3 scripts/def_net_paths.py dce.def 'clock_trunk*_net'
'clock_late_*_net' 'clock_region_*_net'``.

Sign-off
--------

After the flow, ``make signoff`` ran three branches side by side and then
the recovered database's sign-off (``build/logs/``).

The closed database, ``signoff run signoff/dce.toml --record``, reached its
last check at 3,136 s::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 551 s
    PASS  clocks       10 of 10 items passed, 1180 s
    PASS  ir           2 of 2 items passed, 1544 s
    PASS  gatesim      24 of 24 items passed, 2296 s
    PASS  routing      6 of 6 items passed, 2970 s
    PASS  drc          3 of 3 items passed, 3112 s
    PASS  mutants      2 of 2 items passed, 3136 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +13.5, +115.4 and +158.0 ps and hold +21.9, +14.8 and
+7.3 ps at SS, TT and FF (both modes); port registers at most 42.88 ps
after the mean at SS (``u_ingest_refb.g_shift.window[31]_reg``, 0 of 869
over 44.45 ps), 36.14 ps at TT and 32.21 ps at FF; clock slew 39.8 ps at
TT; IR drop 2.33% on VSS and 1.61% on VDD at 75.44 mW; 723,881 um of wire,
0 router and 0 deck violations; cell area 20,412 um2. Every figure of its
``report.json`` equals t26's (run18) but the RTL simulation's run time.

The recovered database, ``signoff run signoff/dce_vt.toml --record``,
started once the first had ended and reached its last check at 3,235 s::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dce_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` passed with 0 changes in logic, placement, pins, outline, clock
tree and each layer V0 to V9. Its figures: setup +5.0, +100.8 and +150.0 ps
and hold +29.4, +17.2 and +7.6 ps at SS, TT and FF; port registers at most
42.80 ps after the mean at SS, 36.07 ps at TT and 32.14 ps at FF; clock
slew 39.2 ps at TT; IR drop 2.32% on VSS and 1.59% on VDD at 74.23 mW.
Every figure of its ``report.json`` equals t26's but the RTL simulation's
run time.

The whole run, from the clone's first make step to the last sign-off's
verdict, took 5 h 20 min (01:37 to 06:57), and ``make signoff`` ended with
status 0.

Own checks, recovery and views
------------------------------

Own checks on the closed database (``build/logs/own-checks.log``), 5 of 5
passed: the floorplan check on the final database, the Vt mix of every
stage, the scan shift (16 chains, 27,994 flops, ``scan_en`` protocol kept
at 3 changes), the four-state reset run and the latency count (11 cycles,
limit 12).

Recovery and views (``build/logs/recovery.log``), 3 of 3 passed: the
recovery stage (841 s, 5.4 GiB) left 2,031 LVT, 115,446 RVT and 138 SLVT
cells (98.2% RVT, 0.1% SLVT) and cut the standard cells' leakage at TT from
103.5 to 23.5 uW; the views took 14 to 114 s a step
(``build/handoff-work/usage.txt``), and their check passed at SS and FF
and on the netlist. Every view but the GDS and SPEF has t26's SHA-1; the
SPEF differs in its date line. ``make handoff-check-fails``, run afterwards
on a copy of the views, saw each broken copy fail (26 s, 1.4 GiB).

CI: ``bash .ci/run`` on a fresh clone of 0907dff with no locked copy
beside it and an empty HOME passed 5 of 5 steps in 18 min 55 s, started
beside the recovered database's sign-off; its ``lock`` item read not
applicable there.
