Die compare engine: specification
=================================

The die compare engine (module ``dce``) takes one 256-pixel strip of the sensor
swath from the test die and from two reference dies, registers each reference to
the test die patch by patch with a sub-pixel shift, and reports for every test
pixel its difference from the median of the three dies, with a defect flag. The
inspector carries sixteen engines side by side, so the block is long and narrow
and talks only to the sensor front-end in the north and the defect merger in the
south. It runs on one clock, ``core_clk``, at 1.125 GHz (889 ps) in ASAP7, with
four SRAM macros. Ports, stream formats and the configuration beat are in
:doc:`interface`.

Function
--------

Frames and coordinates
~~~~~~~~~~~~~~~~~~~~~~

A frame is ``H`` lines of ``W = 256`` pixels, with ``H`` a multiple of 16 and at
least 32. A patch is 16 x 16 pixels and a band is 16 lines, so a band holds 16
patches and a frame ``H / 16`` bands. Patch ``p`` of a band covers columns
``16p`` to ``16p+15``. Every computation below is done frame by frame, and a
coordinate outside the frame is clamped to its nearest edge:
``clampx(x) = min(max(x, 0), 255)`` and ``clampy(y) = min(max(y, 0), H-1)``.

Coarse alignment
~~~~~~~~~~~~~~~~

With the frame's offsets ``(dx, dy)`` of a reference ``R``, the aligned
reference is

``R'[y][x] = R[clampy(y + dy)][clampx(x + dx)]`` for ``0 <= x < 256`` and
``0 <= y < H``.

From here on the references are ``A'`` and ``B'``, and reads outside the frame
clamp into them, so ``A'[clampy(y)][clampx(x)]`` is meant wherever a coordinate
may fall outside. Note that the clamp applies twice at a frame edge: a leading
reference (``dy > 0``) never uses its first ``dy`` lines.

Moments
~~~~~~~

For each aligned reference ``r`` (either ``A'`` or ``B'``), test frame ``t`` and
pixel ``(x, y)``:

* ``gx = (r[y][x+1] - r[y][x-1]) / 2``, truncated toward zero, -127 to 127
* ``gy = (r[y+1][x] - r[y-1][x]) / 2``, truncated toward zero
* ``d = t[y][x] - r[y][x]``, 9-bit signed

Halving toward zero keeps a gradient unbiased. With an arithmetic shift the
average error on odd differences is -1/4, which on a flat, noisy patch under a
brightness offset turns into a shift of one to three pixels. Each patch of each
band gets five sums over its 256 pixels:

``Sxx = sum(gx*gx)``, ``Sxy = sum(gx*gy)``, ``Syy = sum(gy*gy)``,
``Sxd = sum(gx*d)``, ``Syd = sum(gy*d)``.

The largest magnitude is ``256 * 127 * 255 = 8,290,560``, so every sum is exact
as a 24-bit two's complement number.

Shift solver
~~~~~~~~~~~~

Per patch, with 48-bit products:

* ``det = Sxx*Syy - Sxy*Sxy`` (never negative)
* ``nu = Syy*Sxd - Sxy*Syd``
* ``nv = Sxx*Syd - Sxy*Sxd``

When ``det`` is 0 the shift is ``u = v = 0``. Otherwise
``u = clamp(trunc(32*nu / det), -96, 96)``, with ``trunc`` toward zero, and
``v`` alike from ``nv``. ``u`` and ``v`` are 8-bit two's complement numbers in
units of 1/32 pixel, so the shift is limited to three pixels. Note that
``|nu|`` can exceed ``det`` by far on a near-singular patch; the clamp, not the
quotient's width, bounds the result. In hardware the clamp is decided first
(``32*|nu| >= 97*det``), and only a quotient below 97 is divided out.

Resampling
~~~~~~~~~~

Each test pixel ``(x, y)`` of band ``b`` and patch ``p`` gets a resampled pixel
from each reference with that patch's shift ``(u, v)``:

* ``ix = u >> 5`` and ``iy = v >> 5`` (arithmetic shift, so floor),
  ``fx = u & 31`` and ``fy = v & 31``
* ``p00 = r[y+iy][x+ix]``, ``p01 = r[y+iy][x+ix+1]``,
  ``p10 = r[y+iy+1][x+ix]``, ``p11 = r[y+iy+1][x+ix+1]``, each coordinate
  clamped on its own
* ``h0 = 32*p00 + fx*(p01 - p00)``, ``h1 = 32*p10 + fx*(p11 - p10)``
* ``v = 32*h0 + fy*(h1 - h0)``
* result ``= (v + 512) >> 10``, which is 0 to 255

Arbitration
~~~~~~~~~~~

``m`` is the median of the test pixel ``t`` and the two resampled pixels, and
``diff = t - m`` (9-bit signed, -255 to 255). The pixel's flag is set when
``diff > bright`` or ``-diff > dark``, with the frame's thresholds. The result
is ``{flag, diff}``, 10 bits.

Example
~~~~~~~

A flat test patch at 120, reference A' at 118 and reference B' at 200 with a
defect: the gradients are zero, so ``det = 0`` and both shifts are zero. The
median of 120, 118 and 200 is 120, so ``diff = 0`` and there is no flag. A
defect pixel of 180 on the test die gives a median of 180 and ``diff = 0`` too,
because the defect is outvoted only where both references agree: with B' at 119
the median is 119 and ``diff = 61``, flagged when ``bright`` is below 61.

Throughput and latency
----------------------

``LANES`` pixels of each die are processed per cycle. The hardened block uses
``LANES = 4``, which gives one result pixel per lane per cycle, 4.5 Gpixel/s
per engine and 72 Gpixel/s for the sixteen engines of the chip. The RTL accepts
3 to 6 for simulation. The schedule below is built from word periods of
``WP = max(8, ceil(32 / LANES))`` cycles, one 32-pixel store word per die each,
so a line takes ``8 * WP`` cycles: 64 at 4, 5 and 6 lanes and 88 at 3 lanes.
At 3 lanes the rate is therefore 32/33 of a pixel per lane per cycle, and at 5
and 6 lanes it stays at four pixels a cycle. Only ``LANES = 4`` meets the
throughput target, and it is the setting that is built.

Two latencies are fixed, and neither depends on pixel data:

* A result line leaves ``LAG = 25`` line periods after the period that ran the
  moments of the same line, plus a fixed number of cycles. With inputs at full
  rate that is a fixed delay from input to output, which the merger relies on
  to align the sixteen strips. Line 0 of a frame that follows another is the
  one exception: its first beat is taken a cycle late, so its delay is one
  cycle shorter (1,992 against 1,993 cycles at ``LANES = 4``, 2,737 against
  2,738 at 3 lanes).
* From the cycle in which the test store is read for a pixel to the cycle in
  which its result is in the ``m_res_tdata`` register, at most 12 cycles for
  every lane group when the result buffer is empty. An assertion in the RTL
  checks it.

Micro-architecture
------------------

Overview
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Copies
     - Job
   * - Ingest
     - ``dce_ingest``
     - 3
     - Takes a stream, assembles 32-pixel words, shifts reference lines by
       ``dx``, skips lines outside the frame, writes its line store
   * - Line store
     - ``dce_line_store``
     - 3
     - ``fakeram7_256x256`` behind its slot program
   * - Control
     - ``dce_control``
     - 1
     - Reset, frame descriptors and configuration, period scheduler, store
       room and availability, the stop signal
   * - Moments
     - ``dce_moments``
     - 2
     - Gradients, products and patch sums of one reference
   * - Sum store
     - ``dce_sum_store``
     - 1
     - ``fakeram7_64x256``, read-modify-write of both references' sums
   * - Solver
     - ``dce_solver``
     - 2
     - Solves each patch, holds the double-banked shift table
   * - Row fetch
     - ``dce_row_fetch``
     - 2
     - Fetches and aligns reference rows, one-line row delay, band prefetch
   * - Resampler
     - ``dce_resampler``
     - 2 x ``LANES``
     - Bilinear interpolation of one lane
   * - Arbitration
     - ``dce_arbitration``
     - 1
     - Test pixel path, median, difference, flags, result beats
   * - Result buffer
     - ``dce_result_fifo``
     - 1
     - Eight-beat buffer at the south edge, drives the result port and the
       stop signal
   * - Clock gate
     - ``dce_clock_gate``
     - many
     - Wrapper around the kit's ``ICGx1_ASAP7_75t_R``

Line stores and coordinates
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lines carry an absolute coordinate that runs on across frames (16 bits,
compared modulo 2^16). A frame starts at coordinate ``base`` and its line ``i``
has coordinate ``base + i``. Line ``c`` of a store sits at addresses
``(c mod 32) * 8 + k`` for its words ``k = 0..7``, with column ``32k + j`` in
bits ``[8j+7:8j]``.

The test store holds test line ``i`` at coordinate ``base + i``. A reference
store holds aligned lines: reference line ``i`` goes to coordinate
``base + i - dy``, shifted by ``dx`` as it is written. Lines that fall before
the frame (``i < dy``) are taken and dropped. Lines that fall after it (the last
``-dy`` lines of a lagging reference) are written but never read. So a
reference store holds frame lines ``lo`` to ``hi`` of the aligned reference,
with ``lo = max(0, -dy)`` and ``hi = H - 1 - max(0, dy)``, and every read of
frame line ``i`` goes to ``clamp(i, lo, hi)``. That gives exactly the
``clampy`` of the aligned reference above.

Periods and word periods
~~~~~~~~~~~~~~~~~~~~~~~~

The processing side runs in line periods of eight word periods, each of ``WP``
cycles. A free-running counter gives the slot ``s`` (0 to ``WP-1``) and the
word period ``w`` (0 to 7). At the start of every line period the control
decides whether the period runs (``go``) or waits. A period that runs has a
period line ``n``, and ``n`` advances by one per running period. In period
``n``:

* the moment units work on line ``n`` (pairs of lines, below),
* the row fetchers, resamplers and arbitration produce output line
  ``y = n - 25``,
* the solvers and prefetch work on the band timing below.

Each of these lines is either a line of a frame or void. The decision for a
period is taken one cycle before its line information is registered. A period
runs when its moment line is a frame line and each store has either finished
that frame or holds, fully written, the last line that the moment pair reads
(``n + 2`` clamped for the first line of a pair, ``n + 1`` for the second, so a
pair is never split by a waiting period). A period with a void moment line runs
when its output line ``n - 25`` is a frame line. Otherwise the period waits,
with ``n`` held, and every slot is a write slot. So at the end of a stream the
engine runs void periods until its last line is out and then waits.

A new frame starts at ``base = max(end of the previous frame, next n)``, with
one exception. When that base is at most the period line of the previous
frame's last output line, and ``base + 4`` lies beyond the room that the
previous frame's last output lines hold for either reference (``hi + 31``, see
`Store room`_), the base moves to the period after that last output line. The
new frame's first moment pair reads reference lines up to ``max(2, -dy)``, and
the period that would run it carries one of those output lines, so neither
could move and the engine would stop for good. We bound the read by 4 for
every offset, so that the base does not depend on a configuration beat taken
just before the frame start. With equal frame heights ``hi + 31`` is the
previous frame's last output period line plus ``6 - max(0, dy)``. So only a
frame after one with a reference at ``dy = +4`` or ``+3`` is affected, when
its base would fall on that frame's last two output periods (``+4``) or its
last one (``+3``). The move costs up to two periods and one waiting period.

A frame holds at most 4,080 lines, because line numbers are 12 bits and the
value ``0xFFF`` stands for a last line that is not known yet. A frame
descriptor is freed when all three ingests have finished the frame and the
output line has passed its last line.

Waiting periods come from the input side only, so their number depends on the
configuration and the frame lengths, never on pixel data. With every input
always valid there are none, except in three cases:

* At a frame start with a reference at ``dy = -4`` or at a leading offset that
  has to drop lines first, the first moment pair needs a reference line beyond
  the room of the period before. This costs up to five waiting periods.
* After a frame whose reference lagged by four or three lines, the ingest must
  first write that frame's last lines, which sit at the next frame's first
  coordinates, and only the last period of the frame has room for the last of
  them. At ``LANES = 4``, ``dy = -4`` followed by -3, -2 or -1 costs one
  period, -4 followed by 0 two, and -3 followed by 0 one. At 3 lanes, -4
  followed by -3 to 0 costs one each.
* At ``LANES = 4``, a frame that follows one with a reference at ``dy = +4``
  waits one period before its moment line 26, unless the frame has 32 lines
  and that reference is at ``dy = +4`` again (`Store room`_).

A reference ingest takes 33 cycles for a line of 32 beats.

Store slot program
~~~~~~~~~~~~~~~~~~

Every store has one port. Within a word period the slots are fixed:

.. list-table::
   :header-rows: 1

   * - Slot ``s``
     - Reference store
     - Test store
   * - 0
     - row fetch
     - ingest write
   * - 1
     - row fetch
     - moment read
   * - 2, 3
     - row fetch
     - 2: test pixel read; 3: ingest write
   * - 4, 5
     - moment reads
     - 4: test pixel read; 5: ingest write
   * - 6
     - band prefetch when due, else ingest write
     - test pixel read
   * - 7 and above
     - ingest write
     - ingest write (at ``LANES = 3`` even slots up to 10 are test pixel
       reads)

In a period that waits, every slot of every store is a write slot. Read data
appears on the macro's ``rd_out`` in the cycle after the read slot and is valid
for that cycle only, so every reader registers it then. The worst case uses 8
of 8 reference slots at ``LANES = 4`` when a prefetch is due, 7 of 8 otherwise;
the ingest gets the spare prefetch slots, so it can run ahead.

Store room
~~~~~~~~~~

In period ``n`` the oldest line that a reference store must keep is
``L = y - 2 = n - 27`` (row fetch with ``iy = -3``), or the reference's last
stored line ``hi`` of the output line's frame when that is older. The second
case happens at the bottom of a frame with a leading reference: with
``dy = +4`` the last four output lines read line ``H - 5`` of the frame, which
is ``n - 29`` for the last one. The test store's oldest line is ``y``. An
ingest may write coordinate ``c`` only when ``c <= L + 31`` (reference) or
``c <= y + 31`` (test), which keeps 32 lines. The moment units need ``n + 2``,
so a reference ingest normally runs up to two lines ahead, which covers the
dropped lines of a leading reference at a frame start. At the bottom of a frame
with ``dy = +4`` the room stays at ``hi + 31`` for the last three output lines
and then opens by three lines. Lines 27 and 28 of the next frame must then both
be written in one period, unless the frame has 32 lines and that reference is
at ``dy = +4`` again, because such a frame holds that reference's lines only up
to 27. Two lines take 66 cycles of a 64-cycle period at ``LANES = 4`` and cost
one waiting period. At 3 lanes (88 cycles) they fit.
The same held room bounds the first lines of a frame that starts late, which
is why such a start can move (`Periods and word periods`_). Because at most 31 lines lie between the oldest line kept
and the newest line written, and ``H >= 32``, at most two frames are in flight,
and the control keeps two frame descriptors.

Moments
~~~~~~~

The moment units work on pairs of lines ``(m, m+1)``, ``m`` even within the
frame, over two periods. The second period of a pair always follows the first,
because the data for the whole pair is checked before the first one runs. Word
``k`` of the pair needs words ``k`` of reference lines ``m-1`` to ``m+2`` and of
test lines ``m`` and ``m+1``. Reads for word ``k`` happen in pair word periods
``2k`` and ``2k+1`` (pair word period ``p`` runs from 0 to 15 over the two
periods):

.. list-table::
   :header-rows: 1

   * - Slot
     - Pair word period ``2k``
     - Pair word period ``2k+1``
   * - 1 (test store, issued by the unit of reference A)
     - test line ``m``
     - test line ``m+1``
   * - 4 (reference store)
     - line ``m``
     - line ``m+1``
   * - 5 (reference store)
     - line ``m-1``
     - line ``m+2``

Word ``k`` is processed in word periods ``2k+2`` (line ``m``) and ``2k+3``
(line ``m+1``), ``LANES`` columns a cycle, so the first column of word ``k+1``,
which ``gx`` needs at the word's right edge, has been read by then. The pair
reads each reference line twice in two periods instead of three times in one,
which is what brings the reference port within eight slots. The last word of a
pair is processed in the first two word periods of the following period,
whatever that period does. The test store holds every line of its frame, so
``lo_t`` is always 0 and test reads are never clamped.

Each lane forms ``gx``, ``gy`` and ``d`` and five products; the unit adds each
line's 16-pixel patch rows into two per-patch pair sums (21 bits, at most
1,036,320 in magnitude), and after word ``k`` of both lines the sums of patches
``2k`` and ``2k+1`` go to the sum store. Both moment units run in step, so one
word at address ``{0, bank, p}`` holds both references' five sums (reference A
in bits ``[119:0]``, B in ``[239:120]``, each as ``{Syd, Sxd, Syy, Sxy, Sxx}``
from the top, bits ``[255:240]`` zero). The bank toggles at every band. The
sum store's single port is shared by fixed cycles. With ``P`` the cycle of the
last pick of line ``m+1`` of a word, the two old words are read at ``P+3`` and
``P+4`` (not at a band's first pair, whose sums are written without reading)
and written back at ``P+6`` and ``P+7``; at ``WP = 8`` these are slots 1, 2, 4
and 5 of the next even pair word period. The solvers read at slot 1 of odd word
periods only, which the moment accesses never use.

Band timing
~~~~~~~~~~~

For a band whose first line is ``Y``:

.. list-table::
   :header-rows: 1

   * - Period ``n``
     - Event
   * - ``Y`` to ``Y + 15``
     - moments of the band
   * - early in ``Y + 16``
     - last sums written; the solvers start
   * - by the start of ``Y + 21``
     - shifts of the band in the shift table (16 patches, under 18 cycles each
       with ``WP = 8``)
   * - ``Y + 21`` to ``Y + 24``
     - prefetch of the band's upper rows (32 words a reference, one per word
       period)
   * - ``Y + 25`` to ``Y + 40``
     - output lines ``Y`` to ``Y + 15``

Line ``Y + 25`` is the first that may reuse the sum bank of band ``Y``, and the
solvers write a shift bank only while the resampler uses the other one.

Solver
~~~~~~

The solvers start in word period 3 of period ``Y + 16``, after the sums of the
band's last word are written, and read one patch every two word periods, one
word serving both references. Each solver has one 24 x 24 signed multiplier (radix-4
Booth digits, a carry-save product tree and a final adder in separate stages), which forms the
six products in six cycles, and two non-restoring dividers of two cycles a
quotient bit. The clamp is decided first (``32*|n| >= 97*det``) and only a
quotient below 97 is divided out. A patch's ``{v, u}`` is in the table 26
cycles after its sums arrive, so at ``WP = 8`` the last entry of a band is
written 28 cycles before period ``Y + 21``. The shift table holds two banks of
16 entries, read by the fetchers straight from its registers.

Row fetch and row store
~~~~~~~~~~~~~~~~~~~~~~~

For output line ``y`` and patch ``p`` the resampler needs the upper row
``y + iy`` and the lower row ``y + iy + 1`` of the reference, 17 pixels from
column ``16p + ix``, clamped. The lower row of one line is the upper row of the
next, because a patch keeps its shift for its band. So each word period fetches
one lower row for each patch of one patch pair: in word period ``w`` the fetcher
reads pair ``P = w + 1`` of line ``y`` (pair 0 of line ``y + 1`` when
``w = 7``). An even patch ``2P`` reads words ``P - 1`` and ``P`` (slots 0 and
1) and an odd patch words ``P`` and ``P + 1`` (slots 2 and 3). Patch 0 never
reads word -1 and patch 15 never reads word 8, since those columns clamp to the
strip edge, so a line costs 30 reads and a band's prefetch 30. The 17 pixels
are then picked from the two words by ``ix`` and clamped at the strip edges.

The rows pass through a delay of eight word periods, one stage of two patch
rows (272 bits) each, so each pair's row arrives again as
the upper row exactly one line later. At the first line of a band the upper rows
come instead from the prefetch set, eight stages of the same form, which the
prefetch fills in pair order during the four periods before that line. No stage
is addressed, so there is no wide read multiplexer.

Arbitration and result buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In word period ``w`` of a period with a real output line, group ``j`` (columns
``32w + j*LANES`` to ``+LANES-1``) is picked from the rows at slot ``j`` and
passes through the resampler. The arbitration reads test word ``w`` at slots 2,
4 and 6 (2 to 10 at ``LANES = 3``), each read serving two groups and the last
one four, delays the test pixel to meet the
resampled pixels, takes the median, the difference and the flags, and packs the
results into four-pixel beats. The beats go to the result buffer at the south
edge.

The result buffer is a port register, a prefetch register and six places,
eight beats in all. ``m_res_tready`` drives only the load enables of the port
and prefetch registers and the pointers. The buffer's ``room`` flag is low when
its count plus this cycle's push is five or more; ``room`` passes two more
registers in the control (``run_next``, then ``run``), so the engine stops
three edges after five beats wait in the buffer, and at most seven beats are
ever held. In steady flow every ``s_*_tready`` is low 5 edges after the first
edge that samples ``m_res_tready`` low at ``LANES = 4``, and 7 at 3 lanes.
``make proofs`` proves this by k-induction of length eight on the buffer and the
control's stop register as the engine wires them, for any ``m_res_tready`` and
any sequence of pushed beats. The same proof shows that every beat leaves the
port exactly once, in order and unchanged. ``run`` enables every clock
gate of the engine. The whole engine, line stores and ingest included, then
stands still, and ``s_*_tready`` is low. A beat pushed into an empty buffer is
in the ``m_res_*`` registers one cycle later, which the latency budget counts.

Reset and clock gating
~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` is registered in the control and fanned out as the reset of all
control state; each ingest, line store and the result buffer register it once
more for themselves, so that their ports need no wire from the north pin.
``m_res_tvalid`` and every ``s_*_tready`` sample ``rst_n`` directly, so they
fall at the first edge at which it is sampled low. After reset the test stream
is first taken three edges after ``rst_n`` is sampled high, from any state,
when ``rst_n`` was held low for the four edges that the interface asks for.
The stop path (``room``, ``run_next``, ``run``) has no reset, so a shorter
reset that meets an engine stopped by ``m_res_tready`` takes the first beat 4
to 6 edges after ``rst_n`` is sampled high. A reference stream is first taken
four edges after the test stream's first beat of the frame. Datapath
registers have no reset. Every register outside the result buffer and the reset
and stop registers runs on a clock gated by ``run``; the gate is held open
during reset. Register banks that are idle most of the time (the row delay and
prefetch stages, the shift table, the solver's operand registers, the moment
sums between patches) have gates of their own. Every gate's test enable is
``scan_en``.

Size and floorplan
------------------

The size was estimated at about 50,000 cells before any synthesis. The first
synthesis of the whole design came to about 112,000 cells, 2.2 times that
estimate, and 112,000 at four lanes is now the planned size (111,962 in
run6). Of these about 28,000 are scan flops: the row delay and
prefetch stages (about 11,000), the moment units' word buffers and pair sums
(about 6,500), the solvers' shift tables and operands, and the pipelines. The
moment units (17,000 cells each) and the row fetchers (10,700 each) are the
largest units. ``LANES = 3`` does not make the block smaller, because the
moment units grow when three does not divide 16: with the flow's synthesis
script on commit 2fee200, 114,184 cells at three lanes against 112,675 at four
(both counted before flattening). ``LANES`` stays at 4, which is also the only
setting that gives the chip its 72 Gpixel/s.

The kit's scan flop has only an inverted output, so synthesis stores every
register inverted and adds an inverter wherever the logic cannot absorb the
inversion. The flow then adds repair buffers and hold buffers on top of the
synthesized cells. In run6 the tree
stage added 9,783 hold buffers (862 of them on scan inputs), and the database
held 124,707 cells after global routing, fill and taps aside. Nothing is added
or left out to meet a cell count.

The outline follows from 53% starting utilization: 19,075 um2 of synthesized
cells and 9,935 um2 of macros give a core of 104.65 x 523.26 um (5.0:1) and a
die of 108.97 x 527.58 um with a margin of 2.16 um (run3). The RTL is frozen
at commit 2fee200 with this outline: a core of 104.652 x 523.260 um and a die
of 108.972 x 527.580 um. After the freeze an RTL change needs a reason from a
report, a review row or a failing test. The four macros (33.25 um wide, 84.0 um and 46.8 um tall) stand in
one column on the west edge, mirrored so that their pins face east, in the
order reference A, test die, reference B and sum store from north to south.
Each sits in a band of the column sized by the area of the units that use it:
the three ingests (beside their pins), moments A, row fetch A and half the
resamplers with store A; the control and the arbitration with the test store;
moments B, row fetch B and the other half of the resamplers with store B; the
solvers, the sum store's logic and the result buffer with the sum store, which
is nearest the south edge where the results leave. Pins of the three input
streams, scan, clock and reset are on the north edge and the result stream on
the south edge, on M5 and M7. The power grid adds straps on M7, M8 and M9 to
the kit's rails, and the top level feeds it on M8 and M9.

Scan, clock tree and supply feed
--------------------------------

Every register is a scan flop (``SDFHx1``), stitched after placement into 16
chains of 1,746 or 1,747 flops. The flops are cut into 16 columns of equal
count by x, and each chain runs down the left half of its column and back up
the right half, so that both ends are near the north pins. The kit's scan flop
has only a ``QN`` output, so a bit shifted in at ``scan_in[i]`` comes out of
``scan_out[i]`` after as many clocks as the chain has flops, inverted when
that count is odd. No chain ends on a reset register, which samples ``rst_n``.
The scan enable reaches every flop through a tree of its own, built along the
chain order.

The clock reaches every register through a clock gate or, for the free
registers (reset, stop and result buffer), directly from the tree. Before the
tree is built, the flow reshapes the gates in two ways that keep every
register's clock edges:

- A gate that is clocked by another gate's output takes the free clock
  instead, with the AND of both enables as its enable. Two gates in a row pass
  an edge exactly when both latched enables are high, and both share the test
  enable.
- Each gate is cloned once for every group of at most 16 registers within
  30 um of half perimeter, grouped by place, and each clone drives its group
  directly. The gate's enable then has the full period less one gate delay,
  where a gate at the top of a deep subtree would lose that subtree's
  insertion delay. Every gate and clone is then placed at the middle of its
  registers' clock pins, and an SRAM's gate at the macro's clock pin.

A gate in front of an SRAM keeps its place behind the gate above it (only the
sum store's has one), since the equivalence check compares each gate's latch. Every gate is an ``ICGx4``: the smallest
gate drives an SRAM's 25 fF clock pin with a slew of nearly 500 ps at SS, and
an ``ICGx2`` with 16 scattered registers gave 275 ps at TT (run4), against a
limit of 60 ps.

The tree itself has two parts. A trunk, placed by the flow from the
floorplan, carries the clock from the pin to eight regions, and the tree
builder builds a local tree in each region from its driver to the gates and
free registers in it. The trunk's wire and buffers are shared by every
register of a region, so only the local trees are derated apart on a path
between two registers, and every region sees the same trunk.

The trunk runs down the logic column at the mean x of the clock sinks
(71.5 um from the core's west edge). A ``BUFx16f`` just inside the north
edge takes the clock from the pin and drives it to the root buffer at
mid-height, and from there the trunk splits as a balanced binary tree along
y: two buffers at a quarter and three quarters of the height, four at the
eighths, and eight region drivers at the middle of each region. The core's
523.26 um give regions of 65.41 um. Every path from the pin to a region
driver has the same five buffers and about 504 um of wire (275 um from the
pin buffer to the root, then 131, 65 and 33 um). The trunk nets are routed
at double spacing on M6 and M7, where the flow routes every clock net above
the leaves, at double width on M7 and triple width on M6, since the kit bars
an M6 wire whose width is an even multiple of its minimum. On M7 at double width (about 6.3 ohm/um and
0.17 fF/um) the wire adds about 45 ps from the pin buffer to the root and
about 15 ps below it, and the five buffers about 150 ps at SS, so a region
driver's output stands about 210 ps after the pin at SS.

The reference ingests sit beside their line stores, ingest A in regions 5
to 7 and ingest B in regions 2 to 4. Their registers capture the input
streams, whose budget counts from the mean register arrival and whose
capture clock is early-derated, so each ingest has a late branch of its own:
a sibling of the nearest region driver followed by a delay stage. A late
branch spreads over tens of picoseconds of its own, so the flow tunes it on
its latest register on a port path, not on its mean: that register clocks
39 ps after the mean at SS and no more than 40 ps after it at SS or FF. That
leaves room below the port window of 44.5 ps for the routed wires.

The regions hold between 9 and 584 sinks, so their local trees differ in
depth. The flow measures each region's mean register arrival at SS and
gives the region driver, and if needed the root of the region's gate tree,
the cell from a list of buffers and delay cells that brings it to the
latest region's. The tree builder gives a region's free registers a subtree
of their own, which it balances against the gates' clock pins rather than
the registers behind them, and the head of that subtree is tuned the same
way. Free registers and the reset registers of each unit are few (one to
seven a region, and the result buffer's 361).

Two further steps act on single gates. The tree builder can hang a gate's
clock pin on a buffer above the leaves of its tree, a whole stage early;
the flow moves such a pin to the nearest buffer of the same tree that
drives gates at the deepest level. After the regions are balanced, a gate
whose registers clock more than 10 ps before their branch's mean at SS
(its late branch, or else every register outside the late branches) takes
a pad buffer at its clock pin, tuned from the same list of cells. Since it
drives one clock pin of about 2 fF, the delay cells serve too
(``HB4xp67``'s slew there is about 34 ps at TT).

Hold repair in the tree stage runs after setup repair and takes the kit's
delay cells (``HB1xp67`` to ``HB4xp67``, flavour R), which the flow bars
everywhere else: the resizer inserts the buffer with the most delay at the
fast corner, and ``HB4xp67`` gives about three times a ``BUFx2``'s delay
for 1.4 times its area.

With a local tree of three or four levels below the region driver (about
35 ps each at SS) and a gate of about 45 ps, the mean register insertion
comes to about 390 to 420 ps at SS, against the target of at most 375 ps.
Run15 measured 410.9 ps at SS on a routed and extracted build of this
tree (trial t14), with 51.1 ps of skew outside the late branches.

The top level feeds the grid through the block's M8 and M9 pins from its bump
array. For the static IR drop we take each rail's bumps 54 um apart in two
columns, each landing on the M9 strap below it over 12 um.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - Held
   * - ``func``
     - 0.889 ns
     - ``scan_en = 0``
   * - ``shift``
     - 10 ns
     - ``scan_en = 1``

Setup is closed at SS (0.63 V, 100 C) with 5% OCV and 27 ps of setup
uncertainty, hold at SS and FF with 8 ps. Inputs have 356 ps and outputs
400 ps of outside delay in ``func`` mode, counted from the mean clock arrival at
the registers, and 40% and 45% of the period in ``shift`` mode.
