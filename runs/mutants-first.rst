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
     - One extra store read right after reset; the store then delays an
       ingest write by a cycle, which no port shows.

Not done: a proof of equivalence for these four. Survivors 20 and 28 change
behaviour in the cycle after reset only, which a test would have to observe
inside the design.
