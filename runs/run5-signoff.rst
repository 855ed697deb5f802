Run5: the whole sign-off after the hold ECO
===========================================

Run: ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=13`` on the final
database of run5 (RTL of d1280dc, flow of fcc0a61), which ran the recovery and
final stages and then ``signoff run signoff/dce.toml --record``. The build
folder started empty this session. Synthesis, placement, scan, the clock tree,
global and detailed routing ran as ``make flow-scan``, ``make
flow-global-route`` and ``make flow-final`` with the same stamps, and the ECO
ran three times as described in `run5-clock-tree.rst <run5-clock-tree.rst>`_.
The project's own checks ran as ``make own-checks`` on the same final database
beside the sign-off run, not after it inside ``make signoff``.

Before the run, ``signoff/pending`` was set to what the flow's own timing
predicted: slack and clocks open, and the rows of run4 for gate-level runs,
equivalence, RTL and electrical removed. Electrical failed with no row, so
the run ended FAIL; the row is now in ``signoff/pending`` with the run's
figures, and the run has not been repeated since.

::

    SIGNOFF FAIL dce (not signed off): 25 passed; failed: electrical; open: slack, clocks;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Run4
     - Run5
   * - gatesim
     - open: every run failed from the second random start
     - pass, 24 of 24 (twelve runs on both netlists)
   * - equiv, rtl
     - open: the sum store's SRAM gate
     - pass (41 of 85,870 compare points of ``rtl`` rest on 20,000 random
       cycles)
   * - slack, setup at SS
     - -20.5 ps, 4 endpoints
     - -18.0 ps, 10 of 59,149 endpoints
   * - slack, hold
     - -127.7 ps at SS, -81.7 ps at TT, -62.0 ps at FF
     - met at SS, TT and FF
   * - clocks, register clock slew at TT
     - 274.5 ps on 2,111 pins
     - met (limit 60 ps)
   * - clocks, port register skew
     - 61.6 ps at SS, 6 of 864
     - 62.8 ps at SS, 56.7 ps at TT, 53.4 ps at FF, 5 of 865
   * - electrical
     - slew up to 8.1 ns on 731 tie-cell pins, 5 unbuffered inputs
     - slew up to 0.402 ns at SS on 305 pins (limit 0.32 ns)
   * - routing, drc, lvs, grid, ir, power
     - pass
     - pass: 0 router violations, 724,549 um of wire; DRC 0 on 117 windows; IR drop 2.37% (16.6 mV); 78.4 mW

The own checks on the final netlist and database all passed:

::

    PASS scan_shift: 16 chains, 27946 flops, 3558 cycles, seed 1
    PASS four_state: s_test_tready, s_refa_tready, s_refb_tready, m_res_tvalid known from edge 1 to edge 204, rst_n low for 4 edges
    PASS latency_netlist: 11 cycles (limit 12)
    5 passed, 0 failed

Causes and fixes
----------------

The setup misses are the input paths from ``s_refa_tuser`` into reference A's
ingest window, the same endpoints on which the ECO put ``BUFx2`` cells for
hold at FF. In the flow's routed timing, derates included, the capture clock
of these registers came 50 ps after the mean at FF and 46 ps before it at SS,
while the port's data counts from the mean at both, so the two corners leave
a narrow window. The ECO estimated 30 ps for the buffer at SS against 42 to
47 ps of setup slack, and sign-off, with its own extraction, sees the worst
path 18 ps short.

The port skew misses are five reset registers, the worst
``u_control.reset_reg`` at 0.521 ns against a mean of 0.458 ns at SS. We have
not yet traced why the tree clocks them late.

The slew misses appeared after routing. Two of the worst drivers, an
``AND3x1`` to 23 loads in row fetch B and a ``BUFx6f`` to 43 loads in moments
B, are among the cells that the recovery stage moved from LVT to RVT, which
judges setup slack only. Others are long wires, such as a resampler register
that drives a load 104 um away. No stage after global route repairs slew on
routed parasitics.

None of these is fixed yet. The next run needs slew and capacitance limits in
the recovery stage's swaps, a design repair on the routed parasitics in the
ECO, a look at the reset registers' clock arrival, and the ECO's hold cells at the ingest window sized against the
setup slack that sign-off reads.

Not checked
-----------

- The DRC deck ran on a sample of 117 windows, as the command draws them.
- The SRAMs have no layout, so DRC and LVS take them as their LEF pins.
- Power and IR drop count the SRAMs at the configured 6 and 2 mW.
- ``make signoff`` did not run its own checks after the sign-off command in
  this run: they ran beside it, from a separate ``make own-checks``.
