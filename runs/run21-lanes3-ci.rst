Run21: the moment units' patch membership at three lanes
=========================================================

Run21 played the testbench at three lanes on a one-bit change in the
moment units, to find which test shows it. In ``rtl/dce_moments.sv`` each
lane of a group is given to the even or the odd patch of its word by its
column:

.. code-block:: systemverilog

   member = ALIGNED || (column >= 16 * half && column < 16 * half + 16);

With ``column > 16 * half`` for ``>=``, column 0 leaves the even patch's
sums and column 16 the odd patch's. At four lanes, the setting that the
sign-off command builds, its bench runs and its mutants draw from, ``16 %
LANES`` is 0, ``ALIGNED`` is set and the membership test is constant, so
no run there can show the change. At three lanes a group straddles the
patch boundary (group 5 holds columns 15, 16 and 17), the test is not
constant, and the change leaves one column out of the moment sums of every
patch.

What was run
------------

Each line is ``make sim-lanes3`` (the testbench's twelve runs at
``LANES = 3``, Verilator, 8 build threads) on a scratch copy of 5d6e2ff
with the one change, or on the unchanged RTL. The RTL, bench and vectors
of 5d6e2ff are release 1.1's.

.. list-table::
   :header-rows: 1

   * - RTL
     - Runs that failed
     - First mismatch (run ``workload``)
   * - unchanged
     - 0 of 12
     - none
   * - ``column > 16 * half``
     - 10 of 12 (all but ``spread`` and ``brightness``)
     - cycle 2491, result line 1, beat 4, column 16: expected diff -22, got -32
   * - ``column <= 16 * half + 16`` (the other bound, for comparison)
     - 10 of 12 (all but ``spread`` and ``brightness``)
     - not read

The bench's runs at three lanes show the change, and CI runs them as its
step ``sim-lanes3``, after the sign-off command's function checks (commit
9846d63). No RTL, bench or vector changed.

Five and six lanes
------------------

The RTL accepts 3 to 6 lanes for simulation (specification, Throughput and
latency). On the unchanged RTL of 5d6e2ff all twelve runs passed at
``LANES = 5`` and at ``LANES = 6`` too (the bench's binaries built with the
Makefile's ``lanes%`` rule, 4 threads each). CI does not run these. The
changed RTL was not run at five or six lanes.

CI on 9846d63
-------------

``bash .ci/run`` in a fresh clone of 9846d63 with an empty HOME and no
locked copy beside it (so the sign-off ``lock`` item read not applicable)
ended ``6 passed, 0 failed`` in 13 min 55 s. Its ``sim-lanes3`` step passed
12 of 12 runs (2.9094 pixels a cycle in ``workload``). The step was not run
inside ``make ci`` on the changed RTL; ``make ci`` counts a step as failed
when its target exits non-zero, as ``make sim-lanes3`` did on it.
