Die compare engine: interface
=============================

The engine has one clock, three pixel input streams on the north edge, one result
stream on the south edge, a synchronous reset and the scan ports. Every stream
follows the AXI4-Stream handshake: a beat moves on a rising edge of ``core_clk``
at which both ``tvalid`` and ``tready`` are high. The engine never makes
``tready`` depend on ``tvalid`` within a cycle.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - north
     - The only clock, 1.125 GHz in functional mode, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - north
     - Synchronous reset, active low
   * - ``s_test_tdata``
     - in
     - 64
     - north
     - Test-die pixels, eight per beat, or a configuration word
   * - ``s_test_tvalid``, ``s_test_tready``
     - in, out
     - 1, 1
     - north
     - Handshake
   * - ``s_test_tlast``
     - in
     - 1
     - north
     - Last beat of a line (not read by the engine)
   * - ``s_test_tuser``
     - in
     - 3
     - north
     - [0] first beat of a frame, [1] last beat of a frame, [2] configuration beat
   * - ``s_refa_*``, ``s_refb_*``
     - as test
     - as test
     - north
     - Reference dies A and B. A beat with ``tuser[2]`` set is taken and dropped
   * - ``m_res_tdata``
     - out
     - 40
     - south
     - Four results per beat
   * - ``m_res_tvalid``, ``m_res_tready``
     - out, in
     - 1, 1
     - south
     - Handshake
   * - ``m_res_tlast``
     - out
     - 1
     - south
     - Last beat of a line
   * - ``m_res_tuser``
     - out
     - 2
     - south
     - [0] first beat of a frame, [1] last beat of a frame
   * - ``scan_en``
     - in
     - 1
     - north
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - north
     - Sixteen scan chains. The RTL ties ``scan_out`` low; the chains are
       stitched after placement

Scan protocol
-------------

``scan_en`` switches only around scan shift, so the flow gives the paths from it
seven functional periods for setup and checks their hold at the edge that
launches the change. That timing holds only if ``scan_en`` changes while
``core_clk`` is held, with the margins below. A low phase of the 100 MHz shift
clock lasts 5 ns, which is less than the setup figure, so the clock must be
stopped around every change.

.. list-table::
   :header-rows: 1

   * - Rule
     - Figure
     - Checked by
   * - Time from a change of ``scan_en`` to the next rising edge of
       ``core_clk``
     - At least 6.223 ns (seven periods of 0.889 ns)
     - ``make scan-shift``, at every change of its stimulus
   * - Time from a rising edge of ``core_clk`` to the next change of
       ``scan_en``
     - At least 0.889 ns
     - ``make scan-shift``, at every change of its stimulus

The flow counts the minimum input delay of ``scan_en`` (0 ns) from the mean
clock arrival at the registers, about 0.5 ns after the port's edge at the slow
corner. One functional period covers that arrival with margin, which is why the
hold figure is 0.889 ns.

Pixel streams
-------------

A frame is ``H`` lines of 256 pixels. ``H`` must be a multiple of 16 and at
least 32. A line is 32 beats, and beat ``b`` of a line carries columns ``8b`` to
``8b+7``, column ``8b+i`` in ``tdata[8i+7:8i]``. Pixels are 8-bit unsigned.
``tuser[0]`` is set on beat 0 of line 0 and ``tuser[1]`` on beat 31 of line
``H-1``. ``tlast`` is expected on beat 31 of every line; the engine counts
beats and does not read it. ``tuser[1]`` is read on beat 31 only, ``tuser[0]``
inside a frame is ignored. ``H`` is at most 4,080.

The three streams carry the same strip from the three dies, frame for frame.
They need not be in step: each stream is taken as fast as its line store has
room. Between frames and after a reset a reference stream is not taken until
the test stream has started its next frame, and then every beat ahead of that
frame's first beat is taken and dropped.

Result stream
-------------

The engine sends every frame back in input order, line by line, 64 beats a
line. Beat ``b`` of line ``y`` carries columns ``4b`` to ``4b+3``, column
``4b+i`` in ``tdata[10i+9:10i]`` as ``{flag, diff[8:0]}``. ``diff`` is the
two's complement difference of the specification and ``flag`` is its defect
flag. ``tlast`` is set on beat 63 of every line, ``tuser[0]`` on beat 0 of line
0 and ``tuser[1]`` on beat 63 of line ``H-1``.

With every input always valid and the output always ready, a line leaves in 64
consecutive cycles at ``LANES = 4`` (at 3 lanes it leaves within its 88-cycle
period), and line ``y`` of a frame starts a fixed time after the same line of
the test stream was taken. The time is one cycle less for line 0 of a frame
that follows another, because the first beat of such a frame is taken one
cycle later than its line store's room allows.

``m_res_tready`` may fall at any time. The engine stops as a whole three edges
after five beats wait in its result buffer, which therefore holds at most
seven. No beat is lost, and ``m_res_tdata`` stays stable while
``m_res_tvalid`` is high and ``m_res_tready`` is low.

Configuration
-------------

A configuration beat has ``s_test_tuser[2]`` set. It carries no pixels, is
taken at any point of the test stream, and is written into a shadow register.
The shadow is copied into the frame's own configuration when the test stream's
first beat of the next frame is taken. Every later stage uses the configuration
of the frame that its data belongs to. Of two configuration beats before one
frame start, the later one wins.

.. list-table:: Configuration beat
   :header-rows: 1

   * - Bits
     - Field
     - Range
     - After reset
   * - ``[4:0]``
     - ``dx_a``, column offset of reference A, two's complement
     - -8 to +8
     - 0
   * - ``[11:8]``
     - ``dy_a``, line offset of reference A, two's complement
     - -4 to +4
     - 0
   * - ``[20:16]``
     - ``dx_b``
     - -8 to +8
     - 0
   * - ``[27:24]``
     - ``dy_b``
     - -4 to +4
     - 0
   * - ``[39:32]``
     - ``bright``, unsigned
     - 0 to 255
     - 255
   * - ``[47:40]``
     - ``dark``, unsigned
     - 0 to 255
     - 255

Offsets outside their range are saturated to it. All other bits are ignored.
A configuration beat must have ``tuser[1:0] = 0``; it may fall between two beats
of a line, and it is not counted as one of the line's 32 beats.
A reference pixel at test-die position ``(x, y)`` is taken from reference
position ``(x + dx, y + dy)``, clamped into that reference frame.

Because a reference stream's frame is not taken before the test stream has
started it (`Pixel streams`_), every reference frame is aligned with its own
configuration. The test stream never waits for a reference.

Reset
-----

``rst_n`` is sampled on the rising edge of ``core_clk`` and must be held low
for at least four edges. The engine has one reset, and every part of it is
reset together.

* Every ``s_*_tready`` and ``m_res_tvalid`` is low from the first rising edge
  at which ``rst_n`` is sampled low, while ``rst_n`` stays low, and, for the
  ``tready`` outputs, in the cycle after the first edge at which ``rst_n`` is
  sampled high. Each of these ports is
  driven straight from a register, because the port budgets (356 ps in, 400 ps
  out) leave no time for a path from ``rst_n`` through logic to an output. A
  beat offered in the cycle in which ``rst_n`` first falls may still be taken;
  it belongs to the stream that the reset cuts and is dropped with it.
* Reset clears the configuration to the values in the table above, empties the
  line stores and the result buffer, and drops every frame in progress. A
  stream that was cut by reset must start again with a frame start. Pixel beats
  before it are taken and dropped, and a configuration beat is written into the
  shadow as at any time.
* Datapath registers and memory contents are not reset. No result comes out
  before the first frame after reset has been taken.

Resources shared by requests
----------------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that meet
     - Outcome
   * - Line store port
     - Ingest write, moment reads, row fetch, band prefetch, test pixel reads
     - Fixed slot program per word period (see the specification). A slot has
       one owner, so no two requests meet. In a period without processing every
       slot is a write slot
   * - Line store slot of line ``c``
     - Ingest write of line ``c + 32`` and a read of line ``c``
     - The write is held until line ``c`` is no longer needed, so a read
       always returns line ``c``
   * - Sum store word
     - Read-modify-write of both moment units, solver read
     - Fixed slots. The solvers read the bank that the moment units do not write
   * - Shift table entry
     - Solver write, row fetch and prefetch read
     - Banks alternate by band; a bank is written only after its last read
   * - Configuration shadow
     - Configuration beat and frame start
     - A beat taken before the frame start is part of that frame's
       configuration; one taken after it waits for the next frame
   * - Result buffer
     - Arbitration push and port pop in one cycle
     - Both happen; a push into an empty buffer reaches ``m_res_tdata`` one
       cycle later
