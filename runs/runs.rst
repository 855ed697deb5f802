Runs
====

One row per run that decided something. Setup and hold are at the slow (SS)
and fast (FF) corners with 5% OCV, with the clock ideal up to run3 and
propagated through the built tree from run4, whose figures are sign-off's.
Cell counts include the scan ties, taps and repair buffers, and leave out
fillers.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS SS (ps)
     - TNS SS (ns)
     - Hold SS / FF (ps)
     - Overflow
     - DRC
     - Cells
     - Core (um2)
     - Record
   * - trial
     - ec696ac
     - floorplan (ideal wires)
     - -592.5
     - -412.3
     - 9.3 / -17.0
     - not routed
     - not routed
     - 124,521
     - 55,839
     - `First synthesis`_
   * - run1
     - b1ee67c
     - detailed placement
     - -163.4
     - -35.8
     - 23.0 / -13.9
     - not routed
     - not routed
     - 133,112
     - 56,929
     - `run1-first-placement.rst <run1-first-placement.rst>`_
   * - run2
     - e0433c1
     - detailed placement
     - -165.9
     - -46.5
     - 27.2 / -14.2
     - not routed
     - not routed
     - 112,052
     - 54,309
     - `run2-spread-column.rst <run2-spread-column.rst>`_
   * - run3
     - 2fee200
     - detailed placement
     - -3.9
     - -0.013
     - 26.8 / -14.1
     - not routed
     - not routed
     - 111,587
     - 54,760
     - `run3-package-timing.rst <run3-package-timing.rst>`_
   * - run4
     - 93bbb66
     - final database, GDS, whole sign-off
     - -20.5
     - -0.042
     - -127.7 / -62.0
     - none reported
     - 0 (router), 0 (deck, 117 windows)
     - 127,678
     - 54,760
     - `run4-clock-tree.rst <run4-clock-tree.rst>`_,
       `run4-signoff.rst <run4-signoff.rst>`_
   * - run5
     - fcc0a61
     - final database, GDS, whole sign-off
     - -18.0
     - -0.039
     - met / met
     - none reported
     - 0 (router), 0 (deck, 117 windows)
     - 128,213
     - 54,760
     - `run5-clock-tree.rst <run5-clock-tree.rst>`_,
       `run5-signoff.rst <run5-signoff.rst>`_
   * - run6
     - e9e30c4
     - final database, GDS, whole sign-off
     - -33.9
     - -1.853
     - -2.1 / -27.0
     - 0 (global router's summary, before and after repair)
     - 0 (router), 0 (deck, 117 windows)
     - 124,969
     - 54,760
     - `run6-closure.rst <run6-closure.rst>`_
   * - run7
     - f18aa82
     - ECO and final database on run6's route; sign-off's slack, clocks and
       electrical checks only
     - -8.5
     - -0.059
     - +15.2 / +6.4
     - run6's route (0)
     - 0 (router)
     - 124,973
     - 54,760
     - `run7-eco.rst <run7-eco.rst>`_
   * - run8
     - 738d4b3
     - ECO on run6's route; stopped after its reroute (script edited while
       it ran), nothing kept
     - -25.4 (ECO view, before repair)
     - not timed
     - not timed
     - run6's route (0)
     - not checked
     - not counted
     - 54,760
     - `run10-closure.rst <run10-closure.rst>`_
   * - run9
     - c583933
     - ECO on run6's route; stopped by hand before its reroute
     - -1.1 (ECO view)
     - not timed
     - not timed
     - run6's route (0)
     - not routed
     - not counted
     - 54,760
     - `run10-closure.rst <run10-closure.rst>`_
   * - run10
     - 8d7b814
     - ECO and final database on run6's route, GDS, whole sign-off
       (``SIGNOFF PASS``)
     - +7.0
     - 0
     - +15.1 / +5.2
     - run6's route (0)
     - 0 (router), 0 (deck, 117 windows)
     - 125,054
     - 54,760
     - `run10-closure.rst <run10-closure.rst>`_
   * - run10 recovery
     - 88cfb09
     - leakage recovery ECO on run10's closed database, GDS, whole sign-off
       of ``dce_vt`` (fails on ``record`` only; ``SIGNOFF PASS`` when run
       again with ``--record`` at 8f70205), hand-off views
     - +5.0
     - 0
     - +27.4 / +6.4
     - run6's route (0)
     - 0 (deck, 117 windows)
     - 125,054
     - 54,760
     - `run10-vt-recovery.rst <run10-vt-recovery.rst>`_
   * - run11
     - 8f70205
     - whole ``make signoff`` from a fresh clone; stopped in the ECO's
       detailed route after two DRT-1231 stops
     - -21.4 (ECO view, before repair)
     - not timed
     - not timed
     - 0
     - 0 (detailed route stage)
     - not counted
     - 54,760
     - `run11-release.rst <run11-release.rst>`_
   * - run12
     - 053eb0c
     - whole ``make signoff`` from a fresh clone, no router stop; the
       closed database's sign-off failed ``slack`` (setup at SS), and the
       run was stopped with the sign-off branches part way
     - -4.5
     - -0.008
     - +15.4 / +4.9
     - 0
     - 0 (router)
     - 125,052
     - 54,760
     - `run12-release.rst <run12-release.rst>`_
   * - run13
     - 5dc39e5
     - run12's clone pulled to add the setup swap stage; ``make signoff``:
       swap stage, final stage, ``SIGNOFF PASS dce`` (27 checks) and, on
       the recovered database, ``SIGNOFF PASS dce_vt`` (28); release 1.0
     - +7.6
     - 0
     - +15.1 / +4.9
     - 0 (run12's global route)
     - 0 (deck, 258 rules)
     - 125,052
     - 54,760
     - `run12-release.rst <run12-release.rst>`_
   * - run14
     - 5dc39e5 (baseline); 2f0801c (t10); 5cfdb8d (t11)
     - baseline: 1.0 rebuilt and closed (final stage), measured by level
       and power group; trials of the designed tree to global route
     - +3.9 (baseline, final); +2.1 (t11, global route)
     - 0 (baseline, final)
     - +15.7 / +5.9 (baseline, final); +13.3 / +6.7 (t11, global route)
     - 0 (t11, global route overflow); 0 (baseline, router)
     - 0 (baseline, router)
     - 125,058 (baseline, final); 122,048 (t11, global route)
     - 54,760
     - `run14-tree-trials.rst <run14-tree-trials.rst>`_
   * - run15
     - 0e08aba (t14, routed); 5890afa (t12); t13 and t15 uncommitted
     - t14: final stage on an ECO reroute that left 214 router violations
       (no sign-off); trials t12, t13 and t15 to global route
     - +3.6 (t14, final); +5.2 (t14, global route)
     - 0 (t14, final)
     - +19.3 / +5.6 (t14, final; TT +14.0)
     - 0 (t14, global route, before and after repair)
     - 214 (t14, ECO's full reroute; the routing stage's own route 0)
     - 119,791 (t14, final)
     - 54,760
     - `run15-tree-closure.rst <run15-tree-closure.rst>`_
   * - run16
     - 0e08aba with 63d81b3's ECO (t14); 781f454 with 3d2d902's ECO (t16);
       0c852c6 (tree stage twice, detailed route)
     - t14 and t16: final stage on the ECO's route in a session of its own
       (0 violations); ``SIGNOFF FAIL`` of t16 (drc, clocks, electrical,
       record); 0c852c6: detailed route, 0 violations
     - +12.6 (t14, final); +8.6 (t16, final)
     - 0 (t14 and t16, final)
     - +20.2 / +7.1 (t14, final; TT +14.6); +19.8 / +6.8 (t16, final; TT +14.8)
     - 0 (t16, global route, before and after repair)
     - 0 (t14 and t16, ECO's full route)
     - 119,791 (t14, final); 117,422 (t16, final)
     - 54,760
     - `run16-eco-route.rst <run16-eco-route.rst>`_
   * - run17
     - 0c852c6 with cfe6c03's flow (h-r1); 47341ac's swap and final stages
       on h-r1 (h-r1b, the candidate); fa2462f (t17); t18 uncommitted
     - h-r1b: ``make signoff`` as a trial, every check of both
       configurations passed but record (routing run again alone after a
       memory kill), own checks 5 of 5, views and their check 3 of 3;
       h-r1: ``signoff/dce.toml`` the same; t17: final stage; t18: global
       route
     - +8.8 (h-r1b, sign-off); +7.6 (h-r1, sign-off); +2.9 (t17, final);
       +4.3 (t18, global route)
     - 0 (h-r1b, sign-off)
     - +20.3 / +7.9 (h-r1b, sign-off; TT +15.6); +20.0 / +7.1 (t17, final)
     - 0 (h-r1, t17 and t18, global route)
     - 0 (h-r1b, sign-off's deck; h-r1 and t17, the ECO's route)
     - 117,406 (h-r1b, final)
     - 54,760
     - `run17-first-pass.rst <run17-first-pass.rst>`_
   * - run18
     - 6d6745b (the late frame start mended) with 47341ac's flow, from a
       fresh clone (t26); 57ea121's bench for sign-off
     - ``make flow-final``, then ``make signoff`` as a trial:
       ``signoff/dce.toml`` every check passed but record, own checks 5 of
       5, views and their check 3 of 3; ``signoff/dce_vt.toml`` every check
       passed but record
     - +13.5 (sign-off); +12.5 (final stage)
     - 0 (sign-off)
     - +21.9 / +7.3 (sign-off; TT +14.8)
     - 0 (global route)
     - 0 (sign-off's deck; both routes)
     - 117,615 (final)
     - 54,760
     - `run18-late-start.rst <run18-late-start.rst>`_
   * - run19
     - 0907dff (release 1.1), from a fresh clone beside the locked copy
     - ``make signoff SIGNOFF_FLAGS=--record``, one uninterrupted run:
       ``signoff/dce.toml`` SIGNOFF PASS (28 passed), ``signoff/dce_vt.toml``
       SIGNOFF PASS (29 passed), own checks 5 of 5, recovery, views and
       their check 3 of 3
     - +13.5 (sign-off); +12.5 (final stage)
     - 0 (sign-off)
     - +21.9 / +7.3 (sign-off; TT +14.8)
     - 0 (global route)
     - 0 (sign-off's deck; both routes)
     - 117,615 (final)
     - 54,760
     - `run19-release.rst <run19-release.rst>`_
   * - run20
     - 858c8a9 (release 1.1 RTL and bench), a scratch copy with a print of
       each result line's start cycle
     - simulation only: two-frame cases at every reference A offset pair,
       read for waiting periods (the specification's corrections a238f87,
       0d3cbee)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `run20-waiting-periods.rst <run20-waiting-periods.rst>`_
   * - run21
     - 5d6e2ff (release 1.1 RTL and bench), a scratch copy with one change in
       the moment units' patch membership; 9846d63 for CI
     - simulation only: the bench at three lanes on the changed and the
       unchanged RTL, at five and six lanes on the unchanged one, and CI
       (the three-lane bench added to CI, 9846d63)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `run21-lanes3-ci.rst <run21-lanes3-ci.rst>`_

First synthesis
---------------

The first synthesis of the whole design (commit ec696ac, the ABC script of
the time) gave 124,521 cells, of which 27,154 scan flops, 15,651 ``BUFx2`` and
9,983 inverters, against a plan of about 50,000. At the floorplan the worst path
was the solver's 48-bit product add at -592.5 ps, with the control at -460.8 and
the ingests at -405.6. That run decided the ABC delay script, the timing passes
of all three RTL packages, and the removal of double inverters that the QN-only
scan flop leaves between registers.
