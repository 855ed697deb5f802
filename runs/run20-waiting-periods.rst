Run20: waiting periods read from simulation
===========================================

Two statements in the specification and README gave more waiting periods
than the design has. Before the documents were corrected, we read the
waits from simulation. The runs used a scratch copy of commit 858c8a9 (the
release 1.1 RTL and bench), with a print of each result line's start cycle
added to the bench. The bench played two-frame cases of 32 lines from the
reference model, with every input always valid and ``m_res_tready`` high.
Reference A's ``dy`` changed between frames and reference B stayed at 0.
Neither the print nor the cases are committed. Every run ended
``BENCH PASS``.

After a frame at ``dy = +4``
----------------------------

At ``LANES = 4`` the wait before moment line 26 is there unless the new
frame has 32 lines and its reference is at ``dy = +4`` again. Such a frame
holds that reference's lines only up to 27, so only one line has to be
written in that period.

.. list-table::
   :header-rows: 1

   * - Frame 0, frame 1
     - Result line 1 of frame 1 after line 0 (cycles)
   * - +4, +4 (``H = 32``)
     - 64
   * - +4, +3
     - 128
   * - +4, +4 (frame 1 ``H = 48`` or 64)
     - 128
   * - +4, 0
     - 128

Frame start
-----------

Waiting periods at frame 1's start at ``LANES = 4``, read from frame 0's
result line 7, whose period runs frame 1's first moment pair. The row is
frame 0's ``dy``, the column frame 1's.

.. list-table::
   :header-rows: 1

   * - Before
     - -4
     - -3
     - -2
     - -1
     - 0
     - +1
     - +2
     - +3
     - +4
   * - -4
     - 1
     - 1
     - 1
     - 1
     - 2
     - 2
     - 3
     - 3
     - 4
   * - -3
     - 1
     - 0
     - 0
     - 0
     - 1
     - 1
     - 2
     - 2
     - 3
   * - -2
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1
     - 1
     - 2
   * - -1
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1
   * - 0 to +4
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

At 3 lanes, 0 then +4, -1 then +4 and +4 then +4 cost none, -4 then +4
three, and 0 then -4 and -4 then -3 one each. So a leading offset after a
frame whose reference did not lag costs no waiting period, and the
specification now says "up to five" rather than "one to five". In the
``offsets`` run the frame starts cost two, four and four waiting periods
(128 to 256 cycles), while its result lines start 192 to 320 cycles apart
there. The specification's old figure of "128 to 320 cycles" was therefore
not the cost, and it was removed.

Not run: no layout or sign-off. The corrections (commits a238f87 and
0d3cbee) change the specification and README only, and release 1.1's
figures (run19) stand. The 3-lane reading covers the six pairs above, not
the whole table.
