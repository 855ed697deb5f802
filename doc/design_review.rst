Design review
=============

The plan was reviewed before any design work, from the requirements and the
plan alone, and again while the specification was written. Each row is a
fault shown with a concrete case. The last column names the test or run
that covers it and, once run, its result.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - One band holds a patch with ``v = -90`` and another with ``v = +70``.
       A window of seven lines costs 1 write, 2 moment reads and 7 window
       reads, 10 accesses per 8-cycle word period, so the band runs slow and
       the output delay depends on pixel data.
     - blocker
     - Per-patch row fetch: only the new lower row is read per patch and line,
       the upper row comes from a one-line row delay, and the next band's
       upper rows are prefetched in a spare slot.
     - Bench run ``spread`` (shifts alternating between -96 and +96): exact
       results and 64 cycles between result lines. Passes (commit 2fee200).
   * - DR2
     - Gradients halved by an arithmetic shift average -1/4 on odd
       differences, so flat noisy patches under a brightness offset solve to
       shifts of 1.5 to 2.7 pixels.
     - major
     - Halve toward zero.
     - Bench run ``brightness``; the vector generator asserts every solved
       shift of that case is under half a pixel. Passes. With noise of one
       level every gradient halves to zero, so all shifts are 0; a model with
       floor halving clamps every patch to 96 instead (a model test).
   * - DR3
     - With no end-of-frame marker the last band of a frame is never solved
       and its lines never come out.
     - major
     - ``tuser[1]`` marks the last beat of a frame; the engine runs void
       periods after it until the frame is out; line numbers run on.
     - Bench runs ``idle`` (one frame, then idle inputs) and ``workload``
       (three back-to-back frames). Both pass.
   * - DR4
     - Coarse offsets of -8 lines read the previous frame's lines or overrun
       the store; an unshifted newest line breaks ``gy`` at ``dx = +8``.
     - major
     - ``dy`` limited to -4 to +4; alignment on the write side with edge
       clamping; lines outside the frame are clamped, not stored.
     - Bench run ``offsets`` (offsets at both limits and signs across frame
       boundaries). Passes.
   * - DR5
     - RVT-first synthesis with the stock adder map leaves 8x8 multipliers
       160 ps short; repairing it with SLVT breaks the 25% cap.
     - major
     - LVT first without the stock adder map, RVT allowed, RVT brought to 35%
       by a recovery stage after closure.
     - Threshold-voltage mix after every stage; placed timing at SS. Run3:
       0.03% SLVT and -3.9 ps at SS after detailed placement. Run10: at most
       0.7% SLVT at every stage and setup +7.0 ps at SS at sign-off; the
       recovery ECO then brought RVT to 97.5% with setup and hold met at SS,
       TT and FF (run10 recovery record).
   * - DR6
     - The size table left out window storage and about 5,200 hold buffers at
       the SRAM inputs.
     - major
     - Size restated as placed cells; ``LANES`` chosen among 3 and 4.
     - Cell count per unit at the first synthesis and placed cells: 112,100
       synthesized and 111,587 placed (run3), twice the first plan's 50,000.
       The plan was corrected to the trial synthesis, about 112,000 cells at
       four lanes, with the difference stated by unit in the specification.
       Run10: 111,962 synthesized and 125,054 placed (fill and taps aside);
       sign-off ``size`` and ``placement`` pass.
   * - DR7
     - The later lane group of each test read reaches the output register one
       cycle later than the table showed.
     - minor
     - Text corrected; the RTL asserts the later group's depth.
     - Assertions in the arbitration and the result buffer, checked in every
       bench run. Pass; the later group needs 11 cycles.
   * - DR8
     - At ``LANES = 6`` each line's last beat carries two empty lanes that the
       port cannot mark.
     - minor
     - The output is always four pixels a beat; an output gearbox packs other
       lane counts.
     - Make target ``sim-lanes3``. Passes all twelve runs.

Review of the specification
---------------------------

These faults were found while the plan was made exact, and again in a second
review of the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR9
     - A moment unit that reads reference lines ``y-1``, ``y`` and ``y+1`` for
       every line needs 24 reads a line. With 8 writes, up to 32 row-fetch
       reads and 2 prefetch reads, the reference store needs 66 slots in a
       64-cycle line period at ``LANES = 4``.
     - blocker
     - The moment units work on pairs of lines and read four lines per pair,
       16 reads a line, so the worst case is 8 of 8 slots with a prefetch due
       and 7 of 8 without.
     - Bench runs ``spread`` and ``workload``: 64 cycles between result lines.
       Both pass.
   * - DR10
     - The resampler picks two patches' rows out of sixteen with a per-word
       address, a 544-bit 8-to-1 multiplexer per reference in the window-mux
       risk path.
     - major
     - The row store is a delay line of eight word-period stages, so the pair
       in use is always in the same register.
     - Placed timing at SS: the row fetchers and resamplers meet it in run3.
   * - DR11
     - A reference taken before its frame's configuration beat is aligned with
       the old offsets (a leading reference skips lines of the next frame
       under the old ``dy``).
     - major
     - A reference's first beat of a frame waits until the test stream has
       taken its first beat of the same frame; the shadow configuration is
       applied then.
     - Bench runs ``config`` and ``offsets`` (offsets change at every frame).
       Both pass.
   * - DR12
     - Frames of a length that is not a multiple of 16 lines mix two frames in
       one band, and a short band lets a new band overwrite sums before they
       are solved.
     - major
     - Bands restart at every frame start, and the specification requires
       ``H`` to be a multiple of 16 and at least 32.
     - Bench runs ``config`` (frames of 32, 48 and 32 lines) and ``bubbles``
       (288 and 32 lines). Both pass.
   * - DR13
     - The rule that picks ``LANES`` by cell count selects 3, which gives the
       chip 54 instead of 72 Gpixel/s, and no sign-off bar catches it.
     - major
     - ``LANES = 4`` is fixed for the hardened block; 3 is a simulated setting
       only.
     - Workload figure ``px_per_cycle``: 4.0.
   * - DR14
     - When ``m_res_tready`` falls, about ten beats are in flight, a same-cycle
       stop across 400 um is not possible, and the moments would run past the
       27-line limit while the output stands.
     - major
     - An eight-beat result buffer at the south edge and a registered stop
       signal that gates the clock of the whole engine.
     - Bench run ``backpressure`` passes. ``make proofs`` proves by
       k-induction of length eight that the buffer and its stop loop hold at
       most seven beats and pass every beat once and in order, for any
       ``m_res_tready``.
   * - DR15
     - Outputs held low by ``rst_n`` through logic make paths from the
       ``rst_n`` pin to the output pins, which the port budgets leave 106 ps
       for (889 - 356 - 400 - 27). After global placement ``s_*_tready`` missed
       by up to 260 ps.
     - minor
     - Every ``s_*_tready`` and ``m_res_tvalid`` is a register output that
       falls at the first edge at which ``rst_n`` is sampled low; a beat offered
       in that cycle belongs to the stream that the reset cuts.
     - Bench run ``reset`` passes; the port paths meet timing in run3. The
       gate-level runs of run4 failed from a random power-up state, in which
       the ingest's clock gate was shut at the first edge with ``rst_n`` low.
       The gate opens on ``rst_n`` since d1280dc: the gate-level runs of the
       synthesized netlist of run5 pass from every start (sign-off
       ``gatesim``, twelve runs, 312 s).
   * - DR16
     - At ``LANES = 3`` a 32-pixel word takes 10.67 cycles, which no fixed slot
       program can follow.
     - minor
     - Word periods of ``max(8, ceil(32 / LANES))`` cycles, so ``LANES = 3``
       runs at 32/33 of a pixel per lane per cycle.
     - Make target ``sim-lanes3``: 2.91 pixels a cycle, 0.97 a lane, below
       0.99 by design.

Review of the clock tree
------------------------

These faults were shown by the first clock trees of the full design (run4,
and DR20 by the trial tree of run5), each by its timing report.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR17
     - A gate at the top of its bank's subtree (up to 2,468 registers, four
       buffer levels) has its clock pin at 275 ps while the registers that
       launch its enable are at 855 ps (SS). The enable paths start 429 ps
       short, and gates clocked by other gates add their delay again.
     - major
     - Gates clocked by a gate take the free clock with the AND of both
       enables; every gate is cloned for each group of at most 16 registers,
       so the clones stand at the leaves of one tree.
     - Run4 clock tree stage: 111 gates moved, 2,250 clones; setup at SS
       +3.6 ps after the stage's repair, -20.5 ps at sign-off. The sign-off
       equivalence check failed on the one moved gate in front of an SRAM,
       which the stage now leaves in place. Run5 clock tree stage: 110 gates
       moved, 2,325 clones, setup at SS -26.3 ps after the stage, on the
       enables of the ingest gates from ``rst_n`` (DR15), and -3.3 ps after
       global route.
   * - DR18
     - The smallest gate drives an SRAM's 25 fF clock pin with a slew of
       477 ps and a delay of 209 ps at SS, so the SRAM is clocked about 300 ps
       after the registers that write it, and its inputs miss hold by 140 ps.
     - major
     - A gate in front of an SRAM is an ``ICGx4``.
     - Run4 clock tree stage: the SRAM inputs left the list of worst hold
       paths (worst -123 ps, on a scan input); no SRAM input is among the
       five worst hold paths that sign-off reports at SS and FF. In run5 the
       SRAM clock pins are at 545 to 628 ps at SS against a register median of
       524 ps, with 76 ps of slew.
   * - DR20
     - A gate whose registers form one group was never moved from where
       placement put it, up to 35 um from its registers, and each SRAM gate
       stood up to 138 um from its macro. Register clock slews reached 89 ps
       at SS on the placement's estimate.
     - major
     - Every gate and clone is placed at the middle of its sinks' clock pins,
       an SRAM gate at the macro's clock pin.
     - Run5 clock tree stage against its trial: register clock pins over
       60 ps at SS fell from 512 to 9 (worst 60.3 ps).
   * - DR19
     - The scan enable reaches all 27,946 flops; the resizer made no progress
       on that net in ten minutes.
     - minor
     - The scan stage builds the enable's tree itself along the chain order,
       24 loads a buffer.
     - Run4 scan stage: three levels, 21 slew repairs left to the resizer.


Review of the closure plan
--------------------------

The plan to close run5's misses and then recover leakage was reviewed before
the work started. These are the faults it showed, each with its case.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR1
     - A clock gate clone swapped to RVT delays its 16 registers' clock by
       about 14 ps at SS, and the gate's own slack does not show it, because
       the gate is a clock cell to the timer only on its clock pin.
     - major
     - The main flow makes no Vt swaps. The leakage recovery becomes an ECO
       on the closed database that leaves every cell on a clock net as it
       is.
     - Run10 recovery: the ECO traced the clock network from the clock
       port and kept its 3,292 cells, and the 48 cells on the clock path of
       the port budgets' reference register, in their flavour; the mean
       register clock arrival moved by 0.37 ps at SS, from the flops' clock
       pins alone (run10 recovery record).
   * - CR2
     - Reference A's ingest input paths miss setup mostly through the 5% OCV
       on the capture clock's insertion delay (about 23 ps of 458 ps at SS)
       against a port budget counted from the mean, so balancing the capture
       registers to the mean alone does not close them.
     - major
     - Hold delay goes ahead of the endpoint, on the short path only, where
       the endpoint's setup slack cannot pay for it, and every delay chain
       keeps 30 ps of setup slack for the wire that the ECO cannot see. A
       shorter tree was not tried.
     - Run6 ECO: no endpoint needed a chain ahead of it (84 delay cells, all
       at their endpoints), and the ingest window paths still missed setup by
       up to 15.0 ps at SS. Run10 ECO: a gate whose registers end input paths
       within 10 ps of missing takes a buffer chain ahead of its clock pin,
       so that its registers capture later, within 38 ps of the mean. Sixteen
       gates of the two reference ingests took one, and the final stage read
       setup +7.3 ps at SS with the port registers at most 37.8 ps after the
       mean (run10 record). A shorter tree was not tried.
   * - CR3
     - The tree stage's latency estimate (504 to 543 ps, 5th to 95th
       percentile) lies 46 to 85 ps off sign-off's extracted mean (458 ps),
       more than the port skew window of 44.5 ps, so balancing at the tree
       stage cannot settle the port registers.
     - major
     - The last balancing of the port registers runs in the routed ECO on
       the extracted parasitics, and ``scripts/clock_report.tcl`` measures
       the arrivals on the final extraction as sign-off does.
     - Run6: the ECO's move of seven reset registers onto a trunk net was
       judged on arrivals before the new branches were routed and made them
       later (+71.8 ps at FF). Run7 and run10: each group of late free
       registers gets a leaf buffer of its own, tapped at the gates' clock
       level and chosen on the extracted arrivals. Run7's sign-off read port
       register skew of 28.5, 19.6 and 14.3 ps at SS, TT and FF (limit
       44.5 ps) and passed the clock check; run10's final stage read 37.8 ps
       at SS and 21.7 ps at FF (run7 and run10 records).
   * - CR4
     - A whole ``make signoff``, one step after another, takes about five
       hours (flow about four, sign-off 39 minutes, own checks about 40), more
       than a session leaves once it has started.
     - major
     - The own checks run beside the sign-off command, and every stage's
       time and peak memory is recorded so that a run can be planned.
     - Run6 and run10: ``make signoff`` ran the sign-off command and the own
       checks side by side on the final database (39 and 38 minutes on 12
       cores), after the flow had been built stage by stage. Since 8f70205
       the target also runs the recovery ECO and the recovered database's
       sign-off, beside the first. Run11, from a fresh clone at the opening
       of a session: 2 h 18 min to the end of the detailed route, then two
       DRT-1231 stops of the ECO's router of about 50 minutes each, and the
       run was stopped before the final stage (run11 record). Run12, from a
       fresh clone at the opening of a session: 2 h 41 min to the end of
       the detailed route, the ECO in 62 minutes without a stop, then a
       setup miss at SS in the final stage; run13 added the setup swap stage
       on the same build folder and ran the swap stage, the final stage and
       both sign-off branches in 91 minutes (run12 and run13 record).
       The whole run, from a fresh clone to both verdicts, comes to about
       5 h 15 min, within a session, but was not made in one piece.
   * - CR5
     - Hold closed at +0.35 ps leaves no margin for the chip's flat timing,
       in which a block's hold reads 4 to 6 ps worse than alone.
     - major
     - The ECO repairs hold to 6 ps of margin at SS and FF; sign-off's bar
       stays at zero.
     - Run6's final stage read -8.1 ps at SS and -35.7 ps at FF after the
       clock moves of CR3. Run7's sign-off read hold at +15.2, +13.2 and
       +6.4 ps at SS, TT and FF. Run10 repairs hold with each corner's own
       parasitics, and its final stage read +15.6 ps at SS and +5.2 ps at FF,
       so the margin at FF is 0.8 ps short of 6 ps (run10 record). Release
       1.0 (run13): sign-off read +15.1, +9.5 and +4.9 ps at SS, TT and FF
       on the closed database, 1.1 ps short at FF, and +27.8, +14.5 and
       +6.9 ps on the recovered database that is handed off (run12 and run13
       record).

Review of the release 1.1 plan
------------------------------

The plan for the designed clock tree of release 1.1 was reviewed by reading
and arithmetic before the work started. These are the faults it showed.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RR1
     - The plan forbade buffer chains ahead of gates without replacing what
       they did. In 1.0 the ECO's chains on 16 ingest gates took the
       reference ingests' input paths from -25.4 to +4.9 ps at SS, and a
       shorter tree gives back only about 5 ps of capture derate.
     - blocker
     - The tree gives each reference ingest a late branch of its own, tuned
       on its latest port register to 39 ps after the mean at SS and no
       more than 40 ps at SS or FF, and the ECO no longer edits the clock
       network.
     - Run15, trial t14 on its final extraction: the late branches' port
       registers up to +43.0, +33.1 and +27.6 ps after the mean at SS, TT
       and FF, within 44.5 ps, and no ECO chain ahead of a gate; reference
       B's input paths at +3.6 ps at SS. Run16, t16 signed off as a
       trial: the clocks check failed, ingest A's latest port registers
       0.09 ps outside the 44.45 ps window at SS (+43.4 ps on t14's clean
       route). Run17, candidate h-r1b (0c852c6's tree): sign-off's clocks
       check passed at 43.52 ps at SS (43.60 ps recovered), 0.93 ps inside
       the window. Met on the candidate, with little room: the route moved
       the latest port register 4.4 to 5.5 ps past the tree stage's
       estimate in four builds. Run19, release 1.1: 42.88 ps at SS (42.80 ps
       recovered), 1.57 ps inside the window. Met.
   * - RR2
     - Hold repaired to 6 ps before the reroute read +4.9 ps at FF after
       it, since the reroute and extraction took 1.1 ps back.
     - major
     - The ECO repairs hold to 10 ps, and the swap stage repairs it to
       7 ps at SS, TT and FF on its own extraction by flavour swaps and
       warns under 6 ps.
     - Run16, t16: +10.0 ps at FF before the ECO's route, +6.8 ps at FF
       (+14.8 at TT, +19.8 at SS) on the final extraction; t14 on its
       clean route +7.1 ps at FF. Met on both. Run17, the candidate's
       sign-off: +20.3, +15.6 and +7.9 ps at SS, TT and FF (+19.3, +17.8
       and +6.7 ps recovered). Met. Run19, release 1.1: +21.9, +14.8 and
       +7.3 ps (+29.4, +17.2 and +7.6 ps recovered). Met.
   * - RR3
     - A 10% cut of standard-cell power does not follow from the levers:
       on estimates the clock network is about 9.5 mW and hold cells about
       2.9 mW, so the cuts planned give about 6.5%.
     - major
     - The target is derived from the measured baseline, 0.25 X + 0.5 H,
       and the gate size is chosen from measured power.
     - Run14 (baseline: standard cells 47.128 mW, X 11.791 mW, 9,823 hold
       and delay cells), run15 (t14 routed: 43.881 mW, X 8.721 mW, 5,028
       cells), run16 (t16: 43.682 mW, X 8.720 mW, 2,676 cells) and run17
       (the candidate: 43.685 mW, X 8.724 mW, 2,664 cells) and run18 (t26,
       whose final DEF, netlist and SPEF release 1.1's run19 reproduced:
       43.784 mW, X 8.784 mW, 2,875 cells), all with ``make power-groups``
       unchanged. The gate size was not chosen again;
       every gate stays an ``ICGx4`` of up to 16 registers.
   * - RR4
     - The baseline, the trials and a clean ``make signoff`` do not fit one
       run of six hours, and a rebuilt 1.0 is not the released database
       because 1.0's tree stage does not repeat.
     - major
     - Baseline rebuilt as a run of its own, trials from the scan stage's
       database, the new tree stage without a step whose result varies.
     - Run14: the baseline's scan database served every trial, and two
       builds of the new tree stage at 8 threads (t10, t10b) gave the same
       database. Run16: two builds of 781f454's tree stage gave the same
       log and DEF but not the same database (two pairs of net ids); the
       cause is fixed in 23128fc. Two builds of 0c852c6's tree stage then
       agreed in every id, connection, place and rule and in their DEF, but
       their files differ in 29 bytes not identified (run16). Run17: a
       third build of the same sources from the same scan database gave
       the SHA-1 of h-r1's tree stage. Met on that pair; run16's
       difference is not explained. Run19, release 1.1 from a fresh clone:
       every stage's log and report, and the final DEF, netlists and SPEF,
       equal run18's t26; the databases from the tree stage on differ in a
       few bytes (161 after the tree stage), not identified. Release 1.1
       came from one run of 5 h 20 min, flow and both sign-offs.
   * - RR5
     - Regions of 105 um give five rows, which a balanced binary tree
       cannot feed, and 350 ps of insertion holds only with a wide trunk.
     - minor
     - Eight regions of 65.41 um, and the trunk at double spacing on M6
       and M7, double width on M7 and (since 0c852c6) triple width on M6.
     - Run15, t14's final extraction: mean insertion 410.9 ps at SS
       (baseline 454.8 ps), the trunk bringing the clock to the region
       heads at about 205 ps; the target of 375 ps was missed. Run16, t16:
       409.8 ps. Sign-off of t16 failed drc on M6.W.3 (an M6 width may not
       be an even multiple of its minimum); since 0c852c6 the trunk is
       three times the minimum width on M6. Run17, the candidate: drc
       passed with no marker, and mean insertion 410.0 ps at SS. Run19,
       release 1.1: 414.6 ps at SS; the target stays missed and listed.

Defects after release 1.0
-------------------------

Faults of the released design, each with the case that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DF1
     - Frame 0 (``H = 32``) with reference A at ``dy = +4``, then frame 1 at
       ``dy = -4`` whose test stream starts only after result line 29 of
       frame 0 has been taken. Frame 1's base was the next period line, so
       its first moment pair needed reference coordinate ``base + 4``, two
       lines beyond the room that frame 0's last output line holds
       (``hi + 31``). That period could not run, its output line kept the
       room where it was, and the engine stopped for good with every stream
       offered and the output ready. The same happens with three lines left
       for ``+4`` then ``-4``, and with two lines left for ``+3`` then ``-4``
       and ``+4`` then ``-3``, on either reference, at 3 and 4 lanes.
     - blocker
     - A frame base that falls in the previous frame's output, with
       ``base + 4`` beyond that room for either reference, moves to the
       period after the previous frame's last output line (commit 6d6745b;
       specification, Periods and word periods). Back-to-back frames are
       never affected, so no full-rate figure changes.
     - Bench run ``offsets``, which after its own case plays the three
       offset pairs at two and three lines left on each reference, each
       after a reset and with a stall limit of 40 line periods: fails on
       the old control at its first play, passes all twelve on 6d6745b at 4
       and 3 lanes. Played one by one on the old control, eight of the
       twelve hang; the two mixed pairs at three lines left do not. A sweep outside
       the bench (run18) of every pair of offsets from -4 to +4 on each
       reference, with frame 1 held until 0 to 6 lines were left or
       offered after frame 0's end, at 3 to 6 lanes, 16,200 runs against
       the model's results: all pass on 6d6745b, while the old control hung
       in eight configurations at 4 and at 3 lanes. Release 1.1 (run19):
       the bench passed in both sign-off runs.
