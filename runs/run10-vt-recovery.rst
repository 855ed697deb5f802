Run10 leakage recovery
======================

The leakage recovery ECO (``flow/vt_recovery.tcl`` of 88cfb09, ``make
flow-vt-recovery VT_THREADS=6``) ran on run10's closed database. It only
swaps masters between threshold-voltage flavours of the same cell, so the
placement, the wires and the clock tree stay as they were. It reads the final
stage's extraction at SS, TT and FF and the constraints after it, keeps the
clock network (3,293 nets, 3,292 cells, traced from the clock port) and the
48 cells on the clock path of the register that the port budgets count from,
and moves the other LVT and SLVT cells one step up by slack, in rounds from
150 ps down to 8 ps. After each round it takes back swaps until no endpoint
lies below its own earlier slack or the margin (5 ps of setup, 6 ps of hold)
at any corner, and no slew or capacitance miss is new or worse. Before it
swaps a pair, it compares the two flavours' abstracts (131 pairs, none
differ but for the implant layers).

From ``build/flow/vt_recovery/recovery.txt`` and ``report.txt``:

::

    51909 candidates
    threshold 150 ps: 43718 moved, 43293 kept, 82 s
    threshold 100 ps: 4034 moved, 3589 kept, 73 s
    ...
    threshold 8 ps: 230 moved, 16 kept, 35 s
    cells_swapped 49884
    mean_clock_shift_ps SS -0.37 TT -0.28 FF -0.24

The stage took 15 minutes at 6 threads and a peak of 5.5 GiB, the GDS 16 s.

Leakage and cells
-----------------

At TT, summed from each instance's Liberty leakage
(``build/flow/vt_recovery/leakage.txt``). The SRAMs have a typical view only,
so their row and the total are estimates. Fill, decap and tap cells have no
timing view and are not counted.

.. list-table::
   :header-rows: 1

   * - Flavour
     - Cells before
     - Cells after
     - Leakage before (nW)
     - Leakage after (nW)
   * - LVT
     - 51,828
     - 2,968
     - 103,929.5
     - 5,761.3
   * - RVT
     - 72,320 (57.8%)
     - 121,870 (97.5%)
     - 6,925.5
     - 17,169.9
   * - SLVT
     - 906 (0.7%)
     - 216 (0.2%)
     - 14,773.7
     - 5,888.8
   * - SRAM macros (estimate)
     - 4
     - 4
     - 515,600.0
     - 515,600.0
   * - All (estimate)
     - 125,058
     - 125,058
     - 641,228.7
     - 544,420.0

The standard cells' leakage fell from 125.6 uW to 28.8 uW at TT (-77%); with
the SRAMs' configured figure the block falls by 15%.

Timing in the ECO's view
------------------------

The ECO times the flow's view (functional mode with ``scan_en`` free):

::

    before
    SS  setup WNS     7.3 ps, hold WNS    15.6 ps
    TT  setup WNS    75.9 ps, hold WNS     9.9 ps
    FF  setup WNS   108.9 ps, hold WNS     5.2 ps
    after
    SS  setup WNS     5.0 ps, hold WNS    27.4 ps
    TT  setup WNS    77.1 ps, hold WNS    13.4 ps
    FF  setup WNS   110.3 ps, hold WNS     6.4 ps

The slower data cells raised hold at FF from 5.2 to 6.4 ps, so the 6 ps
margin that run10 missed by 0.8 ps holds in this view. The flops' RVT clock
pins load the leaf nets less, which moved the mean clock arrival 0.37 ps
earlier at SS. The view had one slew or capacitance miss before the swaps
and one after (``scan_out[14]`` at 0.3232 ns against 0.32, from the
electrical report after the swaps; which pin missed before was not written
down). Sign-off passed run10's electrical check in both modes at every
corner.

Sign-off
--------

``signoff run signoff/dce_vt.toml -j 12`` on the recovered database, with the
placement, pins, outline, clock tree and every metal layer frozen to run10's
closed database:

::

    PASS  frozen       24 of 24 items passed, 501 s
    PASS  slack        36 of 36 items passed, 572 s
    PASS  clocks       10 of 10 items passed, 1310 s
    PASS  drc          3 of 3 items passed, 1727 s
    FAIL  record       error run: runs/signoff.csv has no row for dce_vt: run once with --record, and commit it
    SIGNOFF FAIL dce_vt (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check but ``record`` passed. Setup was +5.0, +77.1 and +110.6 ps at SS,
TT and FF, hold +27.4, +13.4 and +6.4 ps, power 77.5 mW on the workload (78.8
mW closed). The run was made without ``--record``, so the command found no
``dce_vt`` rows in ``runs/signoff.csv`` to compare with, and the recovered
database is not signed off until a run with ``--record`` is made and its rows
committed.

Sign-off with ``--record``
--------------------------

``signoff run signoff/dce_vt.toml --record -j 14`` was then made on the same
recovered database, from a checkout at commit 8f70205 (39 minutes, nothing
else running):

::

    PASS  electrical   13 of 13 items passed, 594 s
    PASS  slack        36 of 36 items passed, 625 s
    PASS  frozen       24 of 24 items passed, 638 s
    PASS  clocks       10 of 10 items passed, 1361 s
    PASS  routing      6 of 6 items passed, 2359 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dce_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +5.0, +77.1 and +110.6 ps at SS, TT and FF in the functional mode; hold
+27.4, +13.4 and +6.4 ps in both modes; port register skew 38.2, 27.0 and
21.8 ps (limit 44.5 ps); register clock slew 42.1 ps at TT; power 77.5 mW.
The 16 ``dce_vt`` rows of ``runs/signoff.csv`` come from this run.

Hand-off views
--------------

``make handoff``, ``make handoff-check`` and ``make handoff-check-fails`` ran
on the recovered database (five OpenROAD sessions of 19 to 134 s, at most
2.7 GiB). The check passed at SS and FF and on the netlist, and it failed on
each broken copy, as it must. At SS the models, without OCV, read +78.5 ps of
input setup (``s_refb_tvalid``) and +95.4 ps of input hold
(``scan_in[13]``).
