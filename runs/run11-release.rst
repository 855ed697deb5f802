Run11: the whole ``make signoff`` from a fresh clone, stopped in the ECO
=======================================================================

Run11 is the first run of the whole sign-off target from a fresh clone:
commit 8f70205 cloned into an empty folder with an empty build folder, and
``make signoff SIGNOFF_FLAGS=--record`` started at the opening of a session,
at 05:49 UTC, with nothing else on the machine. Since 8f70205 the target runs,
after the flow, the sign-off of the closed database beside the own checks and
beside the recovery branch (the leakage recovery ECO, then the sign-off of the
recovered database beside its threshold-voltage targets and the hand-off
views with their check).

The run did not finish. The ECO's detailed route stopped twice on a pin
without an access point (DRT-1231), each time after about 50 minutes. Its
third attempt is another such route of about 50 minutes, and should that stop
too, the fourth removes every signal wire and routes the whole block again
from the guides, about as long as the detailed route stage (83 minutes here).
With the final stage and the two sign-off branches after it (about 75
minutes, an estimate), the run would have ended after the session's landing
time. It was stopped at 10:06, within minutes of the third attempt's start.
Release 1.0 is therefore not made, and no figure of the README comes from
this run.

Stage times
-----------

From ``build/flow/usage.txt`` of the run (wall time and peak resident memory,
8 threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory (GiB)
     - Database against the earlier build of the same inputs
   * - synthesis
     - 4 min 21 s
     - 0.6
     - netlist identical (SHA-1)
   * - floorplan
     - 48 s
     - 1.4
     - identical
   * - power grid
     - 2 min 13 s
     - 2.5
     - identical
   * - global placement
     - 4 min 11 s
     - 2.1
     - identical
   * - detailed placement
     - 3 min 43 s
     - 3.5
     - identical
   * - scan
     - 3 min 59 s
     - 3.5
     - identical
   * - clock tree
     - 12 min 37 s
     - 4.4
     - differs (below)
   * - global route
     - 23 min 16 s
     - 6.0
     - overflow 0; setup at SS -25.6 ps on the estimate, against -8.7 ps
   * - detailed route
     - 83 min 0 s
     - 44.7
     - 0 violations
   * - ECO
     - stopped after 1 h 59 min
     - 45.7 (46,791 MB, the router's own figure)
     - two detailed route attempts failed (below)

Synthesis to the end of the detailed route took 2 h 18 min.

The flow does not repeat exactly
--------------------------------

Every database up to the scan stage had the SHA-1 of the earlier build of the
same committed inputs in ``build/``. The clock tree stage's database did not:
its log is the same line for line except for the detailed placer's mirroring
step, which mirrored 41,850 instances where the earlier build had mirrored
41,851 (HPWL after it 627,376.5 against 627,377.3 um). The stage's latency,
skew, setup and hold reports were identical. From there the two builds part:
the global route stage's setup estimate at SS was -25.6 ps against -8.7 ps,
and the ECO started from -21.4 ps at SS against run10's -25.4 ps. OpenROAD's
pull request "dpl: make optimize_mirroring deterministic" names a fault of
this kind in that step; whether the installed OpenROAD (26Q2) carries that
change was not checked. The flow calls ``optimize_mirroring`` in the detailed
placement stage and in the clock tree stage.

The ECO
-------

From ``build/flow/eco/log.txt`` of the run, with run10's figures for the same
step:

::

    before: setup SS -21.4, hold SS -27.2, hold FF -9.9          (run10: -25.4, -24.0, -8.6)
    after input path capture clocks: setup SS 2.7, ...           (run10: 4.9)
    round 0: 39 hold endpoints                                   (run10: 40)
    39 delay cells, 0 chains ahead of their endpoint
    1201 nets to route again                                     (run10: 1178)

``u_ingest_refa.u_gate.u_icg_55`` took a ``BUFx2`` (RVT) ahead of its clock
pin at 34.8 ps from the mean, as in run10's class of fixes.

The detailed route of the 1,201 nets then ran as follows:

- Attempt 1: 5,050 violations after the first pass and 240 after the
  second; in the third pass the router stopped with DRT-1231 on
  ``u_ingest_test.word_data[423]_reg/SI`` (net ``_051827_``), a net that the
  ECO had not touched.
- Attempt 2, with that net's wires removed: 5,197 and 398 violations, and
  DRT-1231 in the third pass again, on ``u_ingest_test.word_index[1][1]_reg/SI``
  (net ``_051714_``), also untouched.

Run10's ECO, on the earlier build's route, met no such stop. The ECO's steps
up to the detailed route were run again on this run's routed database, with
the database written before routing, and gave the same 1,201 nets. Both flops
keep the place and orientation that they had after the detailed route stage,
with the same neighbours apart from fill, and both have their ``SI`` pin at
x = 48.947 um, in rows 35 um apart. OpenROAD's ``pin_access`` alone, run
on that database before routing (8 threads, about 12 minutes), gave every
signal pin of both flops, ``SI`` included, one preferred access point. So the
placement alone does not take the access away. It is lost during the
router's passes, with the unchanged nets' wires in place. Why that happens
was not established.

What this run decided
---------------------

- A whole run needs about 2 h 18 min to the detailed route, the ECO (56 min
  in run10 without a stop, about 50 min for each further attempt), the final
  stage (8 min) and the sign-off branches (about 75 min, an estimate), so
  about 4 h 40 min without a router stop. Each DRT-1231 stop costs about 50
  minutes more, and a fourth attempt a whole detailed route. The session's
  six hours hold one stop at most.
- The ECO's answer to DRT-1231, removing the named net's wires and routing
  again, found a new pin each time. The next fix must be judged on this run's
  routed database before a release run is started: the ECO's steps before
  routing take 8 minutes, so the stop can be reproduced in about an hour.
- The flow's repeatability ends at the clock tree stage's mirroring step, so a
  fresh clone does not rebuild run10's database bit for bit, only one like it.

Logs
----

The run's make log, usage file and ECO log, and the probe of the ECO's
database before routing, were read from the run's build folder. They are not
committed.
