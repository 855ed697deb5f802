Mutants on the first complete RTL
=================================

Run: ``signoff run signoff/dce.toml --only coverage,mutants`` on the RTL of
commit e1360cf, then ``--only mutants`` after the bubbles case was changed
(commit a6b6855).

Coverage passed at the first run. Mutants caught 25 of 30 over all modules,
below the bar of 26, and passed the control-logic bar:

::

    FAIL  mutants      1 of 2 items passed, 263 s
            fail all: 83.333 % (at least 85), 25 of 30 caught
            note: survivor 22 (all): rtl/dce_row_fetch.sv:182:
              u_compare.u_row_fetch_b.selected_line[7] stuck at 0

Survivor 22 holds bit 7 of a frame line number at zero in the row fetch. No
32- or 48-line frame sets that bit, so the bench could not see it. The bubbles
case now begins with a frame of 288 lines whose leading reference (``dy = 3``)
clamps at the bottom, which needs bits up to 8. The design passes it, and the
second run caught 26 of 30:

::

    PASS  mutants      2 of 2 items passed, 242 s

The four survivors that remain were read, not proved:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why no run shows it
   * - 4
     - The divider's quotient starts at 1 instead of 0
     - The quotient register shifts in one bit per step for all of its seven
       bits, so its start value is shifted out before it is used.
   * - 5
     - Table entry 25 of solver B is written in every cycle in which the
       solver points at it, not only in the last phase
     - The entry takes intermediate values only while its bank is not read,
       and the last value written is the final one.
   * - 20
     - A moment unit's product-valid flag is 1 during reset
     - One accumulation of stale products after reset, into pair sums that
       the first word of the next pair loads afresh.
   * - 28
     - A row fetch's request flag is 1 during reset
     - The extra reads fall in reset and the cycle after it, when no ingest
       write waits, and what they capture is rewritten by the band prefetch
       and the fetch of line 0 before a lane picks it. Proved by k-induction,
       ``make -f tests/proofs/Makefile row_request``.

Not done in this run: a proof of equivalence for these four. Survivor 28 is
now proved by ``row_request``, which compares reference B's row fetch and line
store with the mutant's under a model of the control's schedule after reset,
and checks every write grant, every access that a moment read meets and every
row that a lane picks. The schedule model is not proved. We compared it with
the control's line descriptors after every reset of the bench's twelve runs,
through a monitor that is not committed. Its bounded checks
``row_request-fails`` (a request flag that stays set) and
``row_request-prefetch-fails`` (no band prefetch before line 0) fail as they
must. Survivor 20 changes behaviour in the cycle after reset only, which a test
would have to observe inside the design.

Survivors answered
------------------

Run: ``signoff run signoff/dce.toml --only coverage,mutants -j 4`` on the RTL of
commit ceb8380, before and after the bench change below. The RTL has changed
since the first run, so the draw and its numbers are new. Survivors 4 and 5 of
the first run are drawn again as 6 and 7, and its survivors 20 and 28 are not
drawn at all. We answered all of them by their description.

::

    PASS  mutants      2 of 2 items passed, 381 s
            note: survivor 5 (all): rtl/dce_control.sv:350: bit 13 of
              'frame[~slot_t].base + 16'(frame_lines)' stuck at 0
            note: survivor 6 (all): rtl/dce_divider.sv:93: bit 0 of a constant inverted
              in 'if (start) begin', in the logic of u_shift_estimator.u_solver_b.u_divider_v.quotient
            note: survivor 7 (all): rtl/dce_solver.sv:230: u_shift_estimator.u_solver_b.phase[25]
              stuck at 1 in 'run & phase[LAST_PHASE]'
            note: survivor 28 (all): bit 0 of a constant inverted in 'memwr_v2', in the logic
              of u_control.clamped_room_b
            note: survivor 101 (control): rtl/dce_ingest.sv:142: u_ingest_refa.inner stuck at 1
              as the condition of 'end else if (inner) begin', in the logic of u_ingest_refa.line

Survivor 101 keeps moving reference A's line number on while its ingest waits
before the last beat of a line. Only reference B had random
bubbles, so reference A never waited there long enough. The bubbles run now
puts random bubbles on all three streams, each with its own seed, and the
second run caught the mutant in that run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Lines covered
     - 99.64 %
     - 99.64 %
   * - Branches covered
     - 99.46 %
     - 99.46 %
   * - Mutants caught, all modules
     - 26 of 30
     - 26 of 30
   * - Mutants caught, control logic
     - 19 of 20
     - 20 of 20
   * - Coverage and mutant checks
     - 27 s and 381 s
     - 30 s and 346 s

The only lines that no run reaches are ``rtl/dce_arbitration.sv`` 94 to 97,
the clamp of the test line. The test store holds every line of its frame, so
that clamp never acts.

The other survivors
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
   * - Divider quotient starts at 1 (first run 4, now 6)
     - Proved equivalent at the solver's table by induction, ``tests/proofs/quotient_start``
   * - Entry 25 of solver B written in every cycle it is pointed at (first run 5, now 7)
     - Proved equal in every entry that the row fetch can read, ``tests/proofs/entry_write``
   * - Product-valid flag of a moment unit is 1 during reset (first run 20)
     - Argued below, later proved by induction, ``tests/proofs/product_valid``
   * - Request flag of a row fetch is 1 during reset (first run 28)
     - Argued below, not proved
   * - Frame end bit 13 stuck at 0 (now 5)
     - Not reached by any run of the bench at first, later caught by the run ``long``
   * - Room of reference B at a frame's bottom (now 28)
     - Thought to change timing only at first, later caught by the run ``lagging``

Both proofs compare a ``dce_solver`` with a copy that carries the mutant, made
from the RTL by ``tests/proofs/mutate.py``, which fails unless the changed line
is found exactly once. ``make -f tests/proofs/Makefile proofs`` runs them with
SymbiYosys and yices in 2 min 57 s. Every register other than the mutated one
is asserted equal in both copies, which keeps each induction step small. Each
proof also has cover statements. The first shows a quotient that is neither
zero nor clamped reaching the table, and the second shows the mutant's entry 25
differing from the original's while its patch is solved. Without the spacing
assumption below, a bounded check of the same comparison fails at step 55, so
the proof rests on that assumption.

Both proofs assume that patches reach a solver at least 16 running cycles
apart, since the sum store hands one over only at slot 1 of odd word periods.
In the quotient proof the seven quotient updates then always shift the start
value out before phase 23 or 25 reads the quotient. The entry proof also
assumes that the row fetch reads an entry only after its patch is written and
before that patch is taken again. The band timing of the specification gives
this, because a bank is read from period ``Y + 21`` to ``Y + 40`` and written
again from ``Y + 48``. The mutant writes entry 25 only while its pointer rests
there, which is from phase 10 of patch 9 to phase 10 of patch 10, and after
phase 25 it writes the value that the entry already holds. Neither assumption
is proved.

The moment unit's product-valid flag is 1 only in reset and in the cycle after
it, so the pair sums can take one or two stale accumulations. Reset clears the
units and the hand-over pulses, and the control's ``nx_go`` stays low until the
first period decision, so the first unit after reset is the first line of a
word. Its group 0 restarts the even pair sum and its group 4 the odd one before
the word is handed over. A bounded proof would have to reach the first hand-over
about 100 cycles after reset with two copies of the unit, and it had reached
only step 67 of 210 after 15 minutes, so we stopped it.

The row fetch's request flag is 1 in reset and in the first cycle after it. The
extra reads change no memory, and the ingest has no word waiting then, because
its count is cleared at the same edge. After a reset of three cycles or more
the one capture that follows carries a prefetch tag, since ``selected_fetch``
is reset, and it shifts one pair into the prefetch rows. The band prefetch
writes all eight pairs again before the first line of the first band after
reset uses them. After a shorter reset the capture may land in the fetch rows
instead, and those are rewritten many periods before the first result line. A
proof would need the control's schedule over 25 periods, which we did not
attempt.

Survivor 5 changes the frame end only once line coordinates pass 8,192, which
takes 8,192 running periods, about 524,000 cycles or 9 s of Verilator. The
bench has no run of that length, and adding one needs a new entry in
``design.json``.

Survivor 28 writes the clamped room of reference B's first descriptor into the
second entry, so the first keeps its start value and reference B gets no room
for one or two periods at the bottom of a frame with ``dy_b`` of 3 or 4. With
every input valid the original ingest is held at that same room limit, and no
run changed its timing. Only a reference B that lags would see an extra
waiting period, and the specification fixes no timing for input bubbles.

Long and lagging runs
---------------------

Run: ``signoff run signoff/dce.toml --only bench,coverage,mutants -j 4``, once
with the bench as committed and once with the two runs below added. The RTL is
that of d1280dc in both, and the first run drew the same survivors as above
(5, 6, 7 and 28).

Survivor 5 needs a frame that ends at line coordinate 8,192 or above. The new
run ``long`` replays the ``workload`` case 88 times, 8,448 lines at full rate,
and checks the line spacing as ``workload`` does. It takes 7 s in Verilator.
With the mutant, the frame after coordinate 8,192 starts too early, on a base
inside the frame before it:

::

    cycle 525205: mismatch in workload, result line 8176 (frame 255, line 16), beat 1:
      expected user 0 last 0 data 0180301005, got user 0 last 0 data 0080200402, ...
    523271 of 540672 results
    BENCH FAIL: 8 errors

Survivor 28 never writes entry 0 of reference B's clamped room, so a frame in
the first descriptor keeps the register's start value (all ones in the mutant
runs) as its room while the clamp acts. With ``dy_b`` of 3 or 4 that is the last
one or two output lines of the frame. The room that the specification gives
there still holds the line that the next moment pair needs. Our note above
missed that when reference B lags, the engine waits in that period for the
line, and with the mutant's room it waits for ever. No run had reference B
behind at that point of a frame with such an offset.

The new run ``lagging`` streams a new case of three frames of 32 lines, with
``dy_b`` of 4 and 3 in the two descriptors and -3 in the third frame. Reference
B pauses for 40 cycles after every line, which makes it slower than the 64-cycle
period, so every line pair waits for it. The mutant stops the engine at the
bottom of the first frame, and the watchdog ends the run:

::

    cycle 7211: no beat moved on any port for 2560 cycles, 1984 of 6144 result beats seen
    BENCH FAIL: 1 errors

Our first version of this run slowed both references, and the mutant survived
it (a full mutant check, and the mutant's bench run again by hand). A copy of the
control that keeps entry 0 at all ones and prints the room showed why.
Reference A was the slower one at the end of the first frame, so reference B
had already written up to its room when the clamp began. The current version
stops both that copy and the mutant. Reference A's clamp is still only run with
reference A at full rate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Bench runs
     - 10
     - 12
   * - Lines covered
     - 99.64 %
     - 99.64 %
   * - Branches covered
     - 99.46 %
     - 99.46 %
   * - Mutants caught, all modules
     - 26 of 30
     - 28 of 30
   * - Mutants caught, control logic
     - 20 of 20
     - 20 of 20
   * - Bench, coverage and mutant checks
     - 39 s, 43 s and 376 s
     - 46 s, 60 s and 462 s

Both runs pass on the design at four lanes (``make sim``, 12 passed) and at
three (``make sim-lanes3``, 12 passed). The twelve runs take about 9 s of
processor time together at four lanes. Survivors 6 and 7 remain, and the two
proofs above cover them.

Product-valid proof
~~~~~~~~~~~~~~~~~~~

``tests/proofs/product_valid`` compares a moment unit with a copy whose
product-valid flag is set in reset, made by ``mutate.py`` as before, and asserts
every output equal in every cycle. The harness drives the slot, the word period
and the period start as the control's counter does, and registers go and the
moment line only at the end of a period. The line's fields and the read data
are free inputs. We gave the induction these lemmas:

* The harness counts the periods with reads since reset, up to two, and keeps
  the previous period's flag. From those and the counter follow the place and
  the line of every unit in the issue, queue, pick, gradient and product stages.
* The mutant's flag differs from the original's only after a reset edge.
* Each pair sum may differ from reset until the first unit restarts it, which
  is at slot 3 of word period 2 of the first period with reads for the even
  sum, and at slot 7 for the odd one. No hand-over comes before that.
* Every other register is equal in both copies.

``make proofs`` proves it by k-induction at depth 4 in 6 min 17 s, and all
three proofs take 9 min 23 s with two solver processes. The cover shows the mutant's even pair sum taking another value at step 3 after
reset. ``make product_valid-fails`` runs a bounded check of the same miter
against a unit whose flag stays set, and it fails at step 5 in 9 s. The proof
uses the unit of reference A. Reference B's unit differs only in the line
limits that it takes from the line info, which the harness leaves free.

The row fetch's request flag was not attempted. Its read request is itself an
output and differs in reset and in the cycle after it, so a miter of the unit
alone cannot show equal outputs. A proof would need the line store and its
write grant, and either the control's band schedule up to the first output line
25 running periods after reset (about 1,700 cycles) or invariants of the
control's frame and band state. We did not expect either to finish within
15 minutes, so the argument above stands.

Not run: gatesim and the rest of sign-off, ``make ci`` and the model's pytest
suite (pytest is not installed on this machine). We compared the new case with
the model directly and ran ``make vectors-check``. The cost of ``long`` at gate
level is not measured. It repeats about 540,000 cycles from every start on both
netlists.
