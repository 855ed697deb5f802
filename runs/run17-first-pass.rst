Run17: release 1.1's first trial that passes sign-off, and the gate enables
=========================================================================

Two builds on 8 threads on the machine of run16 (47 GiB, 15 cores). Stage
times and peak memory come from each build folder's ``usage.txt``; the
figures from each stage's log and report, and from the sign-off run's
``report.json``.

0c852c6 through the ECO and sign-off (h-r1)
-------------------------------------------

The build folder of 0c852c6 (tree stage with the triple-width M6 trunk,
global route and detailed route, recorded in run16) was taken through the
ECO, its route, the swap stage and the final stage with the flow of cfe6c03
(which differs from 0c852c6 only in documents and ``signoff/pending``)::

    detail_route   2,305 s   44.3 GiB   (run16)
    eco              147 s    4.4 GiB
    eco_route      2,523 s   44.3 GiB   full: 0 violations after 7 passes
    eco_swap         189 s    5.2 GiB
    final            218 s    4.8 GiB
    gds                7 s    0.7 GiB

The ECO, from its log::

    before: setup SS 4.1, hold SS -17.8, hold FF -18.5
    hold by flavour: 536 swaps, 269 endpoints left under 10 ps
    after hold by flavour: setup SS 13.4, hold SS -17.8, hold FF -18.5, 536 cells one flavour slower
    280 delay cells, 0 chains ahead of their endpoint, 1 chains taken out again for setup
    before routing: setup SS 13.4, hold SS 19.5, hold FF 10.0

The full route (3,227 nets without wires from the ECO, 115,430 more wires
removed) went 32,904, 3,541, 2,080, 45, 1, 1 and 0 violations. The swap
stage then read setup -11.8 ps at SS on the extracted wires: the route cost
25 ps against the ECO's estimate (run16's t16: 16 ps). Its two rounds moved
72 cells one flavour faster (+7.0 ps), one driver for a slew limit, and no
late gate::

    before: setup SS -11.8 FF 139.7, hold SS 19.3 TT 15.6 FF 7.9
    round 0: 38 endpoints below 12 ps, 69 cells, 69 swapped; setup SS 7.0 FF 144.7, ...
    round 2: 6 endpoints below 12 ps, no cell left to swap
    late gates swapped: 0, gates still behind a register over 44.2 ps: 0

Final stage (``report.txt``, ``clock_report.txt``)::

    setup_wns_SS_ps 6.8     hold_wns_SS_ps 19.3     hold_wns_FF_ps 7.9
    corner      min_ps   mean_ps    max_ps   skew_ps  port_early   port_late
    SS           382.1     410.0     453.5      71.5       -20.5       +43.5
    FF           243.1     259.6     288.4      45.3       -12.7       +28.7

117,406 placed cells (LVT 39.0%, RVT 60.7%, SLVT 0.3%).

Sign-off
~~~~~~~~

``signoff run signoff/dce.toml -j 6`` on this build (35 minutes): every
check passed except ``record``, which compares with release 1.0's recorded
figures. Its lines, as the tool printed them::

    PASS  slack        36 of 36 items passed, 289 s
    PASS  clocks       10 of 10 items passed, 684 s
    PASS  electrical   13 of 13 items passed, 286 s
    PASS  drc          3 of 3 items passed, 2011 s
    PASS  mutants      2 of 2 items passed, 2071 s
    FAIL  record       16 of 18 items passed, 0 s
            fail cell_area_um2: 20356, recorded as 20884 (within 418)
            fail power_mw: 75.347, recorded as 78.788 (within 1.58)
    SIGNOFF FAIL dce (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The two record items fail because 1.1 is smaller and uses less power than
1.0 by more than the recorded tolerance; the release run records the new
figures (``--record``). The three failures of run16's trial are gone:

- drc: no M6.W.3 marker, with the trunk triple width on M6 (0c852c6).
- clocks: ``port_skew/func/SS`` 43.495 ps (at most 44.45),
  ``u_ingest_refa.coord[1]_reg/CLK`` at 453.5 ps, mean 410.0 ps.
- electrical: slew at SS 0.293 ns at most (limit 0.32), 0 pins over.

Sign-off's slack, from its items::

    setup/func/SS  +7.645 ps   rst_n to u_ingest_refa.u_gate.u_icg_56/ENA
    setup/func/TT +102.0 ps    s_refb_tvalid to u_ingest_refb.g_shift.window[153]_reg/D
    hold/func/SS  +20.1 ps     scan_in[15] to u_control.clamp_from_b[0][12]_reg/SI
    hold/func/TT  +15.6 ps     u_compare.u_row_fetch_b.prefetch_rows[437]_reg/QN to ...prefetch_rows[709]_reg/D
    hold/func/FF   +7.87 ps    u_shift_estimator.u_moments_b.g_test[1].word[30]_reg/QN to u_compare.u_arbitration.test_word[254]_reg/SI

Hold meets the +6 ps target at every corner; setup at SS (+7.6 ps against
+10) does not. ``signoff/dce_vt.toml``, the own checks and the hand-off views
were not run on this build.

What bounds setup at SS
~~~~~~~~~~~~~~~~~~~~~~~

A session on the final database with its extracted wires listed the worst
path to every endpoint under 25 ps at SS: 278 endpoints, 21 of them under
14 ps. Of those 21, six are ``rst_n`` to ingest A's gate enables (the worst
five are all this family, +6.8 to +10.2 ps), twelve are ``s_refb_tvalid``
to ingest B's window registers, one ``s_refa_tvalid`` to ingest A's, and two
are ingest A's own ``g_shift.offset`` to ``word_data``. Every cell on the
rst_n paths was SLVT already, so the swap stage had nothing left to move.
The gate's own enable setup is 70 ps at SS for ICGx4 in RVT (the cell that
every gate used) and 52 ps in LVT, from the kit's Liberty at an enable and
clock slew of 40 ps; LVT's clock-to-output is 41.0 ps against RVT's 53.9 ps
at 40 ps slew and 11.5 fF.

The late gates in LVT (t17)
---------------------------

Commit fa2462f puts the 137 gates of both late branches in LVT before the
tree is built, so that the branch's tuning gives the 13 ps of gate delay
back ahead of the gate, and lowers the late target from 39 to 37 ps (limit
38 ps), since the route moved the latest port register 4.4 to 5.5 ps
further than the tree stage's estimate (t14, t16, h-r1). Its swap stage also
moves a gate whose enable stays under the setup margin one flavour faster,
where the gate's and its registers' setup and hold allow it and its
registers stay inside the window and no earlier than the earliest register
at SS and FF. Run on h-r1's ECO route as a test, that step took 4 of 6 gates
and setup from +7.0 to +8.0 ps at SS (two undone: one for a register's setup,
one for hold)::

    enable gate u_ingest_refa.u_gate.u_icg_57: faster flavour undone, setup of u_ingest_refa.g_shift.window[12]_reg 20.5 to 7.6 ps
    enable gate u_ingest_refa.u_gate.u_icg_64: faster flavour undone, hold of u_ingest_refa.u_gate.u_icg_64 11.6 to 5.7 ps
    enable gates: 6 below 12 ps, 4 one flavour faster; setup SS 8.0 FF 147.0, hold SS 19.3 TT 15.6 FF 7.9

t17 is fa2462f built from h-r1's scan database::

    cts              927 s    4.8 GiB   137 late branch clock gates in LVT
    global_route     557 s    5.8 GiB
    detail_route   2,417 s   43.7 GiB   0 violations after 7 passes
    eco              160 s    4.4 GiB
    eco_route      2,781 s   44.5 GiB   full: 0 violations after 7 passes
    eco_swap         187 s    5.2 GiB
    final            256 s    4.8 GiB
    gds                9 s    0.7 GiB

The late branch of ingest A ended 3.3 ps under its target with its delay
stage at ``HB1xp67_ASAP7_75t_L`` (the tuning stops within 3 ps). Global
route against h-r1's (0c852c6)::

                          h-r1     t17
    setup SS (ps)         +5.3     +4.0
    hold FF (ps)         -10.8    -11.8
    overflow                 0        0
    mean insertion SS    409.2    408.9
    skew SS               67.7     61.5
    port late SS         +40.4    +33.2

The worst path at global route moved from the gate enables of ingest A to
``u_control.run_reg`` to the solver's entry gates (+4.0 to +6.0 ps).

The ECO and the route of t17::

    before: setup SS -8.3, hold SS -17.7, hold FF -17.8
    311 delay cells, 2 chains ahead of their endpoint, 5 chains taken out again for setup
    before routing: setup SS 15.0, hold SS 19.0, hold FF 10.0

and the swap stage, after the full route (3,401 nets without wires from the
ECO, 115,261 more wires removed; 33,283 to 0 violations in 7 passes)::

    before: setup SS -17.1 FF 136.5, hold SS 20.0 TT 13.6 FF 6.2
    round 0: 25 endpoints below 12 ps, 45 cells, 45 swapped; setup SS 2.9 FF 141.1, ...
    round 3: 7 endpoints below 12 ps, no cell left to swap
    enable gates: 0 below 12 ps, 0 one flavour faster; setup SS 2.9 FF 141.5, ...
    after: setup SS 2.9 FF 141.5, hold SS 20.0 TT 15.0 FF 7.1

Final stage of t17 against h-r1's::

                          h-r1     t17
    setup SS (ps)         +6.8     +2.9
    hold SS / FF (ps)  +19.3 / +7.9   +20.0 / +7.1
    mean insertion SS    410.0    410.1
    skew SS               71.5     67.5
    port late SS         +43.5    +39.5

No gate enable is left among the endpoints under the margin: the LVT gates
did what they were meant to. But the five worst paths are now all
``s_refb_tvalid`` to ingest B's window registers (+2.9, then +10.3 to
+11.7 ps). The worst of them runs through an ``AND3x4`` of 101 ps into a
``BUFx10`` with 60 loads and an ``AOI211x1`` of 82 ps, all SLVT, and captures
at ``u_ingest_refb.u_gate.u_icg_52``'s registers. Ingest B's late branch
came out about 5 ps earlier than in h-r1 (tree stage: latest port register
+35.1 against +40.0 ps), 2 ps from the lower target and the rest from the
tuning, which stops once a branch is within 3 ps of its target. The route
also took 32 ps from the ECO's estimate (h-r1: 25). t17 was not signed off.

Commit 47341ac returns the tree stage to 0c852c6's and keeps the swap
stage's enable step. Moving the late branches to a finer tuning, with the
LVT gates and a target that keeps the latest port register at most 38.9 ps
after the mean on estimated wires (5.5 ps under the window, the largest
route shift seen), is left for a later trial.

The candidate: h-r1 with the enable step (h-r1b)
-------------------------------------------------

h-r1's ECO route, the swap stage of 47341ac (the step above: 4 of 6 gates)
and its final stage::

    eco_swap         211 s              77 swaps (72 setup, 4 enable gates, 1 electrical)
    final            206 s    4.8 GiB

    setup_wns_SS_ps 7.8     hold_wns_SS_ps 19.3     hold_wns_FF_ps 7.9
    SS           382.1     410.0     453.5      71.5       -20.5       +43.5
    FF           243.1     259.6     288.4      45.3       -12.7       +28.7

Every stage of h-r1b was built from the sources of 47341ac: the scan and
earlier stages and the tree stage of 0c852c6 (equal in ``flow/``), the
routes and ECO of cfe6c03 (equal in ``flow/`` to 0c852c6), and the swap and
final stages of 47341ac. Its stage stamps were written from those sources,
so that ``make signoff`` ran on it without rebuilding.

Trial sign-off of the candidate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` (without ``--record``) on h-r1b, as ``build/flow``, with
both sign-off runs side by side beside the own checks and the recovery,
as the Makefile then had it. The closed database's ``routing`` check ended
in an error: the kernel killed its OpenROAD session for memory, from the
kernel log::

    Out of memory: Killed process 30739 (openroad.bin) total-vm:10529004kB, anon-rss:10117796kB, ...
    ERROR routing      5 of 6 items passed, 590 s
            error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 217 STEP 2428 ;; see .../routing/tile17-2.log

The two sign-off processes held 14.5 and 9.1 GiB at that moment. Commit
5ce5308 starts the recovered database's sign-off run only once the closed
database's has ended. The routing check was then run again on its own
(``signoff run signoff/dce.toml --only routing``) and passed, 6 of 6, in
658 s.

The own checks first failed in three of five (``no model of
ICGx4_ASAP7_75t_L``: the swap stage's enable step had moved four gates to
LVT); with the models of 424cf67 they passed, 5 of 5, on the same final
netlist. The recovery branch passed, 3 of 3: RVT 98.1% and SLVT 0.1% of
117,406 cells, the hand-off views, and their check at SS and FF.

The two sign-off runs, closed and recovered::

    SIGNOFF FAIL dce (not signed off): 27 passed; failed: routing, record; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  routing      6 of 6 items passed, 658 s      (run alone)
    SIGNOFF FAIL dce_vt (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

    record, closed:     fail cell_area_um2: 20356, recorded as 20884 (within 418)
                        fail power_mw: 75.349, recorded as 78.788 (within 1.58)
    record, recovered:  fail cell_area_um2: 20356, recorded as 20884 (within 418)
                        fail power_mw: 74.166, recorded as 77.463 (within 1.55)

So every check of both configurations passed but ``record``, which holds
release 1.0's figures until the release run records 1.1's. Figures from the
two runs' ``report.json``::

                          closed (dce)                     recovered (dce_vt)
    setup SS / TT / FF    +8.8 / +102.4 / +147.5 ps        +5.0 / +98.1 / +143.6 ps
    hold SS / TT / FF     +20.3 / +15.6 / +7.9 ps          +19.3 / +17.8 / +6.7 ps
    worst setup at SS     rst_n to u_ingest_refa.u_gate.u_icg_57/ENA
                                                           u_control.line_now[9]_reg/QN to u_control.past_end[1]_reg/D
    port registers SS     43.52 ps (limit 44.45)           43.60 ps
    clock slew TT         45.37 ps (limit 60)              44.67 ps
    IR drop               2.34% VSS, 1.75% VDD             2.32% VSS
    power, TT workload    75.35 mW                         74.17 mW
    frozen                -                                24 of 24 items, 0 changes

Power by group (``make power-groups``) and clock levels (``make
clock-levels CLOCK_LATE='clock_late_*'``) on the closed database::

    X clock network      8.724 mW (2,847 cells)
    standard cells      43.685 mW
    H hold and delay     0.109 mW, 2,664 cells (2,384 tree stage, 280 ECO)
    mean insertion SS   410.0 ps; skew 71.5 ps, 48.9 ps outside the late branches
    leakage at TT       102.1 uW closed, 24.4 uW recovered (recovery stage)

The layout picture ``run17-routed.png`` is drawn from the candidate's final
GDS by ``scripts/routed_picture.py``, with the segments of the trunk's, the
regions' and the late branches' nets (12 nets, 185 segments) in red, written
from its DEF by ``python3 scripts/def_net_paths.py dce.def
'clock_trunk*_net' 'clock_late_*_net' 'clock_region_*_net'``.

Stage times of the candidate's trial sign-off, from ``build/flow/usage.txt``
and the logs: recovery stage 440 s, hand-off views 9 to 74 s a step
(``build/handoff-work/usage.txt``); the closed database's sign-off run
reached its last check at 1,708 s and the recovered one's at 1,996 s, side
by side; the routing check alone took 658 s.

Tree-stage repeat
-----------------

The tree stage of 47341ac (whose tree stage sources equal 0c852c6's) was
built again from h-r1's scan database into a folder of its own (rep2),
on 8 threads, beside CI's run (881 s, 4.8 GiB). Its database has the same
SHA-1 as h-r1's tree stage, built in run16::

    1a60832b947d483d5d50569d64e1426a4f609fe6  rep2/cts/dce.odb
    1a60832b947d483d5d50569d64e1426a4f609fe6  h-r1/cts/dce.odb

``cmp`` found no differing byte, and the logs and ``report.txt`` differ only
in their run times. In run16 two builds of 0c852c6's tree stage differed in
29 bytes of the database; which of the two was h-r1's, and what the 29
bytes held, was not recorded, so that difference stays unexplained.

A finer late tuning (t18, uncommitted, to global route)
-------------------------------------------------------

t18 is fa2462f's tree stage (LVT late gates) with the late target at
38.5 ps and its limit at 38.9 ps (5.5 ps under the window, the largest
route shift seen), and the late branches' tuning going on through the head
cells until it is within 1 ps of the target, where every other tuning stops
at 3 ps. Built from h-r1's scan database (tree stage 740 s and 4.8 GiB,
global route 418 s and 5.7 GiB), with the patch kept outside the
repository; not committed::

    clock_late_0_1 takes HB1xp67_ASAP7_75t_L, -7.8 ps from the target at SS
    clkbuf_0_clock_late_0_1_net takes BUFx8_ASAP7_75t_L, -7.0 ps from the target at SS
    clock_late_0_0 takes BUFx16f_ASAP7_75t_L, -4.6 ps from the target at SS
    clock_late_1_1 takes BUFx2_ASAP7_75t_L, -3.2 ps from the target at SS
    clkbuf_0_clock_late_1_1_net takes BUFx8_ASAP7_75t_L, +0.0 ps from the target at SS

Ingest B's branch reached its target (latest port register +38.3 ps on
estimated wires, t17 +35.1, h-r1 +40.0); ingest A's stayed at +33.7 ps, as
in t17: with its gates 13 ps faster, no cell of the tuning list on its
three head cells made up the difference within the limit. Global route::

                          h-r1     t17     t18
    setup SS (ps)         +5.3     +4.0    +4.3
    hold FF (ps)         -10.8    -11.8   -11.8
    overflow                 0        0       0
    skew SS               67.7     61.5    63.6
    port late SS         +40.4    +33.2   +36.0

The worst paths at global route are the solver's entry gate enables from
``u_control.run_reg`` (+4.3 to +5.1 ps) and ``s_refa_tuser[2]`` (+5.7 ps);
in h-r1 and t17 the route and the ECO changed the order, so global route
does not decide between them. t18 was not routed.
