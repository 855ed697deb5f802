Run12 and run13: the whole ``make signoff`` from a fresh clone, and its setup repair
=================================================================================

Run12 is the second run of the whole sign-off target from a fresh clone:
commit 053eb0c cloned into an empty folder with an empty build folder, and
``make signoff SIGNOFF_FLAGS=--record`` started at 11:34 UTC, two minutes
into a session, with nothing else on the machine. 053eb0c differs from
run11's commit in the ECO's answer to a DRT-1231 router stop: a stop now
removes every signal wire and routes once more from the guides, instead of
removing one net's wires at a time. That change was not tried on run11's
database before the run; the run met no stop, so it is still untried.

Run12 went through the flow and the ECO without a router stop, but the final
stage read setup -4.5 ps at SS, and the sign-off of the closed database
failed its ``slack`` check (35 of 36 items). A stage that repairs such a
miss on the extracted wires (``eco_swap``, below) was written and tried on
run12's database while the sign-off branches ran, and run12 was stopped at
15:52, with the sign-off branches part way. Run13 is the same clone pulled
to commit 5dc39e5, which adds that stage, and ``make signoff
SIGNOFF_FLAGS=--record`` started again at 15:52 on the same build folder:
the stages up to the ECO were not run again, since their inputs' content was
unchanged, and the run went on from the new stage.

Stage times of run12
--------------------

From ``build/flow/usage.txt`` (wall time and peak resident memory, 8 threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory (GiB)
     - Against run11 (same inputs up to the ECO)
   * - synthesis
     - 4 min 14 s
     - 0.6
     - netlist identical (SHA-1)
   * - floorplan
     - 42 s
     - 1.4
     - identical
   * - power grid
     - 3 min 1 s
     - 2.5
     - identical
   * - global placement
     - 4 min 41 s
     - 2.1
     - identical
   * - detailed placement
     - 4 min 7 s
     - 3.5
     - identical
   * - scan
     - 5 min 17 s
     - 3.5
     - identical
   * - clock tree
     - 15 min 29 s
     - 4.4
     - differs: mirrored 41,850 instances as in run11, but HPWL after
       mirroring 627,377.0 um against run11's 627,376.5 um
   * - global route
     - 27 min 10 s
     - 5.9
     - overflow 0; setup at SS -8.7 ps on the estimate (run11 -25.6 ps)
   * - detailed route
     - 96 min 1 s
     - 44.8
     - 0 violations
   * - ECO
     - 62 min 8 s
     - 46.1
     - one routing attempt, 0 violations, no DRT-1231 stop
   * - final
     - 8 min 34 s
     - 4.8
     -
   * - leakage recovery
     - 15 min 57 s
     - 5.5
     - beside the sign-off of the closed database

Synthesis to the end of the detailed route took 2 h 41 min, against 2 h 18
min in run11 on the same inputs; every stage ran 10 to 30% longer on the
machine of this session.

The clock tree stage gave a third result: its mirroring step mirrored as many
instances as in run11 but not the same ones. So the step does not repeat on
the same input database, which points at the step itself rather than at the
stages before it.

The ECO
-------

From ``build/flow/eco/log.txt``::

    before: setup SS -24.1, hold SS -23.8, hold FF -7.5
    electrical repair: 269 slew violations, 298 buffers in 170 nets, 107 resized
    after setup repair: setup SS -21.6
    after input path capture clocks: setup SS 7.3
    round 0: 36 hold endpoints; 36 delay cells, 3 chains ahead of their endpoint
    1190 nets to route again

The detailed route of the 1,190 nets ran in one attempt: seven passes, with
5,280, 242, 147, 5, 1, 1 and 0 violations after them. The third pass, in
which run11's router had stopped twice, went through.

The setup miss
--------------

The final stage read, on the extracted wires: setup -4.5 ps at SS (three
endpoints, -7.9 ps in all), +114.4 ps at FF; hold +15.4 ps at SS and +4.9 ps
at FF. The three endpoints are ``u_ingest_refb.s_tready_reg`` and
``line[1]``, ``line[2]``, all on paths from ``s_refb_tuser[0]``. On the worst
of them a ``BUFx2`` (LVT, ``wire17026``) drove 30.2 fF with a slew of 202 ps
and took 80.0 ps, and the AND3 after it took 96.0 ps on that slew. The buffer
came from the ECO's electrical repair, which split the input wire behind
``wire1864``. At that point the new net had no parasitics (the ECO's timer
has the routed SPEF of the nets that existed before it), so the ECO timed
the buffer as if it drove a pin alone and read +7.3 ps.

The sign-off of the closed database (``signoff run signoff/dce.toml
--record -j 6``) read the same: ``FAIL slack 35 of 36 items passed``. Before
the stop, 20 of its checks had passed (``size``, ``placement``, ``design``,
``structure``, ``bench``, ``coverage``, ``crossings``, ``grid``, ``lvs``,
``electrical``, ``parasitics``, ``corners``, ``equiv``, ``macros``,
``power``, ``sdc``, ``exceptions``, ``clocks``, ``constrained``); the
remaining checks had not ended. The own checks beside it passed (5 of 5:
floorplan, threshold-voltage mix of every stage, scan shift, four-state
reset, latency count). The recovery branch had finished the recovery ECO
(97.6% RVT, 0.3% SLVT, its targets passed) and was building the hand-off
views, with the recovered database's sign-off part way.

The setup swap stage
--------------------

``flow/eco_swap.tcl`` runs between the ECO and the final stage. It extracts
the ECO's routed database as the final stage does, takes the worst path to
every endpoint under 3 ps of setup slack at SS, and moves each cell on it one
flavour faster (RVT to LVT, LVT to SLVT), where both flavours have the same
size, pins and metal. Clock cells and registers keep their flavour. A swap
that takes a cell's output pins' hold slack below 6 ps (or below their slack
before, where that was lower) is undone. Only masters change, so no wire
moves, and the swaps are written onto a copy of the ECO's database, which
keeps the router's patches.

On run12's ECO database (4 minutes):

::

    before: setup SS -4.5 FF 114.4, hold SS 15.4 FF 4.9
    round 0: 3 endpoints below 3 ps, 5 cells, 5 swapped; setup SS 7.9 FF 114.4, hold SS 15.4 FF 4.9
    swap _142414_ AND4x1_ASAP7_75t_L
    swap wire17026 BUFx2_ASAP7_75t_SL
    swap _138857_ AO21x1_ASAP7_75t_L
    swap _138852_ OAI21x1_ASAP7_75t_L
    swap rebuffer6792 BUFx2_ASAP7_75t_SL

The final stage, run on the result in a session of its own, read setup
+7.9 ps at SS and hold +15.4 and +4.9 ps at SS and FF. In the swapping
session, the timer's own worst-slack figure read -1,248 ps at SS after the
swaps while the worst path read +7.9 ps; the stage therefore reports from
the worst paths, and the final stage times the result afresh.

This repairs the miss where it shows, on the extracted wires. Its cause, the
ECO's electrical repair timing new nets without their wire, is not removed.

Run13
-----

Commit 5dc39e5, the same clone and build folder, ``make signoff
SIGNOFF_FLAGS=--record`` from 15:52.

Stage and branch times (``build/flow/usage.txt`` and the logs' times):

::

    eco_swap      5 min 2 s    4.0 GiB   5 swaps, setup SS +7.9 ps, hold SS +15.4, FF +4.9 ps
    final         8 min 6 s    4.8 GiB   setup SS +7.9 ps, hold SS +15.4, FF +4.9 ps
    then side by side, from 16:07:
      signoff dce (-j 6)                               to 17:08, SIGNOFF PASS dce
      own checks (2 threads)                           to 16:34, 5 passed, 0 failed
      vt_recovery 17 min 12 s (5.5 GiB), then the
      targets, views and their check                   to 16:34, 3 passed, 0 failed
      beside them signoff dce_vt (-j 6), from 16:25    to 17:24, SIGNOFF PASS dce_vt

The layout picture (``runs/run13-routed.png``) was drawn from the recovered
database's GDS at 16:27, beside the sign-off branches.

Sign-off of the closed database (``signoff run signoff/dce.toml --record
-j 6``): ``SIGNOFF PASS dce: 27 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults, record``. The lock check does not apply in
a clone that has no locked copy beside it; CI compares the lock. From its
report:

::

    setup/func/SS   +7.6 ps  s_refb_tvalid to u_ingest_refb.g_shift.window[119]_reg/D
    setup/func/TT  +80.5 ps  s_refa_tuser[0] to u_ingest_refa.g_shift.offset[3]_reg/D
    setup/func/FF +114.3 ps  s_refa_tuser[0] to u_ingest_refa.g_shift.offset[3]_reg/D
    hold/func/SS   +15.1 ps  scan_in[13] to u_compare.u_row_fetch_a.delay_rows[1305]_reg/SI
    hold/func/TT    +9.5 ps  u_ingest_refa.g_shift.window[12]_reg/QN to ...window[44]_reg/SI
    hold/func/FF    +4.9 ps  the same path
    port_skew SS 38.5 ps, TT 25.6 ps, FF 19.7 ps (at most 44.5 ps), 0 of 871 over
    clock slew 42.7 ps at TT (at most 60), 0 of 27,946 pins over
    IR drop VSS 2.38% (16.6 mV), VDD 1.74% (12.1 mV) at 78.8 mW
    routing: 0 of 126,303 signal nets open, 0 shorts, 0 rule violations
    drc: 258 rules, 0 violations; lvs: 0 opens of 126,305 nets, 0 shorts, 292 ports labelled
    electrical: 0 pins over slew or capacitance at SS, TT and FF
    size: 105,530 cells, buffers and ties aside (at most 150,000)

Sign-off of the recovered database (``signoff run signoff/dce_vt.toml
--record -j 6``): ``SIGNOFF PASS dce_vt: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record``, ``frozen`` among the passed (24 of 24 items).

From its report::

    setup/func/SS   +5.0 ps, TT +77.3 ps, FF +112.7 ps
    hold/func/SS   +27.8 ps, TT +14.5 ps, FF +6.9 ps
    port_skew SS 38.8 ps, TT 25.9 ps, FF 19.7 ps, 0 of 871 over
    clock slew 42.1 ps at TT
    IR drop VSS 2.36% (16.5 mV), VDD 1.69% (11.8 mV) at 77.5 mW


What these runs decided
-----------------------

- The ECO reads its repairs before routing, and a net that its electrical
  repair splits is timed without its wire, so the ECO's +7.3 ps was -4.5 ps
  once routed. A setup repair by flavour swaps on the extracted wires, which
  moves no wire, closed it in one round of five cells.
- From a fresh clone, the flow to the final stage took 3 h 56 min on this
  session's machine (with the swap stage), and the sign-off branches about
  77 minutes more, so a whole run fits a session when the ECO's
  router does not stop.
- The clock tree stage's mirroring step does not repeat even on the same
  input database.

Logs
----

The make logs, usage file, ECO log and the sign-off branches' logs were read
from the runs' build folder. They are not committed.
