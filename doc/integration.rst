Die compare engine: integration
===============================

The die compare engine (``dce``) is a hard block of 108.972 x 527.580 um in
ASAP7 with four SRAM macros, clocked by ``core_clk`` at 1.125 GHz. The chip
places sixteen of them side by side. The long east and west edges face the
neighbouring engines and carry no pins. The three pixel streams, scan, clock and
reset enter from the north, toward the sensor front-end, and the result stream
leaves from the south, toward the defect merger. Ports and transfers are
specified in *Die compare engine: interface*, and the floorplan and clocking in
*Die compare engine: specification*.

The views are built from the leakage-recovered database, which sign-off
judges again with its placement, wires and clock tree frozen to the closed
database. Figures below name the run that produced them. Those marked
"run19" come from release 1.1's run: ``make signoff SIGNOFF_FLAGS=--record``
on a fresh clone of 0907dff with an empty build folder built the
closed and the recovered database and the views, ran ``make
handoff-check``, and signed off both configurations (*Run19*, in
``runs/``). Those from "run6's final database" come from an earlier trial
before release 1.0's closure, and stand where the flow keeps run6's
floorplan, grid and chains, or where they were not read out again.

Views
-----

``make handoff`` builds the views into ``build/handoff/`` from the recovered
database (``build/flow/vt_recovery/dce.odb``, or any other database given as
``HANDOFF_DB``) and the GDS, netlist and SPEF that its stage wrote beside it.
Each OpenROAD step runs in a session of its own with two threads.
``contents.txt`` lists every file with its size and SHA-1.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``dce.gds``
     - Layout. The SRAM cells are empty, since the kit has only their LEF
       abstracts.
     - the flow, copied
   * - ``dce.lef``
     - Abstract: signal pins, supply pins on M8 and M9, and obstructions on
       M1 to M9
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``dce_SS.lib``, ``dce_FF.lib``
     - Timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), functional
       mode
     - ``write_timing_model``, one corner loaded in each session
   * - ``dce.v``
     - Netlist with fill, decap and tap cells and without supply pins
     - the flow, copied
   * - ``dce.spef``
     - Parasitics for both SS and FF. The kit's extraction rules hold one
       process corner, so one extraction serves both.
     - the flow, copied
   * - ``dce_func.sdc``, ``dce_shift.sdc``
     - Constraints of each mode as the timer reads them on the layout
     - ``write_sdc``, both corners loaded
   * - ``dce_vt.txt``
     - Threshold-voltage mix of the standard cells
     - ``scripts/vt_mix.tcl``
   * - ``dce_SS_clock.txt``, ``dce_FF_clock.txt``
     - Mean, earliest and latest register clock arrival at each corner
     - the model sessions

The timing models are written from the functional constraints with one
command left out: the driving cell on ``core_clk``. ``write_timing_model``
counts that cell into every arc, and the chip drives the pin with its own tree.
On run6's final database at SS the cell made the mean clock arrival 9.8 ps
later, every setup arc 9.1 ps shorter and every hold arc 10.4 ps longer. The
models hold no on-chip variation and no clock uncertainty, because
``write_timing_model`` sets the derates aside. The chip's own derates apply on
top. In release 1.1's models (run19) the clock tree path of ``core_clk``
reads 364.4 ps (min) and 486.2 ps (max) rising at SS, and 235.1 and
293.4 ps at FF.

In the models, 222 inputs have a setup and a hold arc against ``core_clk`` and
all 63 outputs a clock-to-output arc. Four inputs have no arc: the three
``tlast`` inputs, which the engine does not read, and ``scan_en``, which the
functional mode holds low. ``scan_in`` keeps its arcs. ``VDD`` and ``VSS``
appear in the models as plain inputs without arcs. A clock-to-output arc
carries the latest path to its output only, so hold on the block's outputs
reads optimistic through the models and must be judged in flat timing. The
setup and hold arcs of the inputs take the worst path for each check.

The mode SDCs name a register as the reference for the port budgets (see
`Clock`_). The flow's own SDCs find that register with a script of the
sign-off tool, and the written copies name it, so the chip team can read them
without that script. In the recovered database the functional mode counts
from ``u_shift_estimator.u_moments_a.g_line[0].word[245]_reg/CLK`` and the
shift mode from ``u_result_fifo.entries[3][33]_reg/CLK`` (run19).

On the recovered database the views came out as follows (run19).

.. list-table::
   :header-rows: 1

   * - View
     - Size
     - Step time and peak memory
   * - ``dce.lef``, ``dce_vt.txt``
     - 50 kB, 292 pins (290 signals, ``VDD``, ``VSS``)
     - 14 s, 1.0 GiB
   * - ``dce_SS.lib``
     - 202 kB
     - 114 s, 2.1 GiB
   * - ``dce_FF.lib``
     - 202 kB
     - 107 s, 2.1 GiB
   * - ``dce_func.sdc``
     - 146 kB
     - 92 s, 2.7 GiB
   * - ``dce_shift.sdc``
     - 134 kB
     - 65 s, 2.1 GiB
   * - ``dce.gds``, ``dce.v``, ``dce.spef``
     - 171 MB, 25 MB, 202 MB
     - copies

Pins
----

Every signal pin is on the north or the south edge, on M5 or M7. The table
lists the pins of the LEF abstract of
run6's final database, as ``make handoff-check`` reads them. Release
1.1's abstract (run19) has the same pins at the same places, layers and
edges. Positions are the
pins' centres along the edge, from the west corner. Streams keep their bits in
order.

.. list-table::
   :header-rows: 1

   * - Ports
     - Bits
     - Edge
     - Layer
     - From x (um)
     - To x (um)
   * - ``s_refb_tdata``, ``_tlast``, ``_tready``, ``_tuser``, ``_tvalid``
     - 70
     - north
     - M7
     - 47.952
     - 56.784
   * - ``scan_out``
     - 16
     - north
     - M5
     - 49.116
     - 50.556
   * - ``scan_en``, ``rst_n``, ``core_clk``
     - 3
     - north
     - M5
     - 54.396
     - 54.588
   * - ``s_test_tdata``, ``_tlast``, ``_tready``, ``_tuser``, ``_tvalid``
     - 70
     - north
     - M5
     - 56.412
     - 63.036
   * - ``s_refa_tdata``, ``_tlast``, ``_tready``, ``_tuser``, ``_tvalid``
     - 70
     - north
     - M5
     - 63.132
     - 69.756
   * - ``scan_in``
     - 16
     - north
     - M5
     - 106.716
     - 108.156
   * - ``m_res_tdata``, ``_tlast``, ``_tready``, ``_tuser``, ``_tvalid``
     - 45
     - south
     - M5
     - 52.092
     - 56.316

The floorplan script places the pins at run time: each stream as one ordered
group, the result stream on the south edge and the rest on the north edge, on
the vertical layers M5 and M7 with at least two tracks between pins. A rerun of
the flow can therefore move them along their edge. The figures above hold for
run6's layout and every database built since on its floorplan, release
1.1's (run19) among them.

The abstract obstructs M1 to M9 from x = 2.16 um to 108.179 um over the full
height, so the chip routes no signal across the block. The block's own signals
use M1 to M7.

Supply
------

The block's grid runs from the cell rails up to straps on M8 and M9, and these
straps are the ``VDD`` and ``VSS`` pins of the abstract. The straps are 1.6 um
wide at a pitch of 21.6 um per rail. M9 runs north to south, with ``VDD`` at x
= 8.56, 30.16, 51.76, 73.36 and 94.96 um and ``VSS`` at x = 5.36, 26.96, 48.56,
70.16 and 91.76 um (left edges, run6's grid, which every later database
keeps; the same in run19's abstract). M8 runs east to west, with 24 ``VDD`` and
25 ``VSS`` straps.

The chip feeds the block from its bump array, each rail's bumps 54 um apart in
two columns, each bump landing on the M9 strap below it over 12 um. The
sign-off configuration takes these landings as the sources of the static IR
analysis:

.. list-table::
   :header-rows: 1

   * - Rail
     - M9 strap at x (um)
     - Bump centres at y (um)
   * - ``VDD``
     - 30.96 and 74.16
     - 27 to 513 in steps of 54 (10 a column)
   * - ``VSS``
     - 49.36 and 92.56
     - 54 to 486 in steps of 54 (9 a column)

The specification's limit is a static drop of at most 3% per rail. Run19's
sign-off measured 2.33% (16.3 mV) on ``VSS`` and 1.61% (11.3 mV) on ``VDD``
at 75.4 mW on the closed database, and 2.32% and 1.59% at 74.2 mW on the
recovered one, with these landings as ideal sources (release 1.0, run13:
2.38% at 78.8 mW). Because the drops of the levels add, the chip's grid and bumps up to
the landings may take at most the remaining 0.66% for the total to stay within
3%. The figure counts the SRAMs at their configured powers (see `Estimates`_).

Clock
-----

``core_clk`` drives a designed tree inside the block: a trunk of ``BUFx16f``
buffers from the pin down the logic column to eight regions, each with a
local tree to its clock gates and free registers, and one late branch for
each reference ingest (see *Die compare engine: specification*, section on
scan, clock tree and supply feed). The SRAMs are clocked through gates of
their own. The table gives the register clock arrivals of the recovered
database from the model sessions, with no driving cell on the clock port
(run19).

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Model's clock tree path, min / max, rising (ps)
   * - SS
     - 27,994
     - 371.5
     - 397.6
     - 440.4
     - 364.4 / 486.2
   * - FF
     - 27,994
     - 240.5
     - 254.4
     - 286.5
     - 235.1 / 293.4

A register's arrival is the midpoint of its early and late latency. The
final stage of the closed database, which drives the port with a ``BUFx2``
and loads both corners in one session, reports means of 414.6 ps at SS and
262.3 ps at FF (run19); release 1.0's recovered database read 443.1 ps and
279.7 ps through its models (run10 recovery), so the chip's tree sees the
block about 45 ps earlier at SS than in release 1.0.

The port budgets count from the mean register clock arrival, not from the
``core_clk`` pin. An input must be stable from 0 ps to 356 ps after the edge at
the block's mean register, and an output is valid from 0 ps until 400 ps
before the next such edge. The block's SDCs express this with
``-reference_pin`` on the register nearest the mean. In the chip, the block's
``core_clk`` pin should therefore lead the neighbouring registers' clock by
the mean arrival, 397.6 ps at SS and 254.4 ps at FF in the recovered
database through its models (run19), as a clock tree
sink with that insertion delay. Sign-off holds the registers on port paths
to within 44.5 ps of the mean. In run19's sign-off of the recovered database
the latest of them was 42.8 ps after the mean at SS, 36.1 ps at TT and
32.1 ps at FF. The registers of both reference ingests take their clock on
a late branch of the tree, so that they capture the long input paths later
within that window; release 1.0 put buffer chains ahead of sixteen ingest
gates instead.

The models' arcs include the block's insertion delay, so the chip times them
with a propagated clock that arrives at the ``core_clk`` pin. Note that with an
ideal clock OpenSTA takes the edge to be at the block's registers and subtracts
the models' clock tree path from the required time, the minimum for setup and
the maximum for hold, so the budgets then count from those and not from the
mean. ``make handoff-check`` times the block as a macro with a propagated
clock and the budgets placed at the mean arrival. On the recovered database
it read the following port slack, without on-chip variation (run19):

.. list-table::
   :header-rows: 1

   * - Corner
     - Inputs, setup
     - Inputs, hold
     - Outputs, setup
     - Outputs, hold
   * - SS
     - +75.1 ps (``rst_n``)
     - +92.1 ps (``s_test_tdata[56]``)
     - +107.9 ps (``s_refb_tready``)
     - +179.9 ps (``scan_out[7]``)
   * - FF
     - +196.9 ps (``s_test_tvalid``)
     - +50.6 ps (``s_refa_tvalid``)
     - +255.4 ps (``s_refb_tready``)
     - +80.3 ps (``scan_out[7]``)

These figures judge nothing. The output hold figures use the latest
clock-to-output delay (see `Views`_). Sign-off times the ports on the layout
with 5% on-chip variation. Run6's final database, before closure, read
+54.3 ps of input setup at SS and +16.2 ps of input hold at FF through its
models.

Hold margin for flat timing
---------------------------

Hold inside a block reads 4 to 6 ps worse in flat chip timing than in the
block alone (*Design review*, row CR5). The block's ECO therefore repairs hold
to 10 ps of margin at SS and FF before its route, and the swap stage on
the extracted wires keeps no swap that takes a cell's hold slack under
6 ps at SS, TT or FF, or under its slack before, and warns where a corner
ends under 6 ps. That margin is left for the chip's flat timing, while
sign-off's bar stays at zero.
Run19's sign-off read hold at +21.9 ps at SS, +14.8 ps at TT and +7.3 ps
at FF on the closed database, and +29.4, +17.2 and +7.6 ps after the
leakage recovery. For flat timing, read ``dce.v`` and
``dce.spef`` (with ``read_spef -path`` on the block's instance at each corner)
under the chip's SDC.

Reset
-----

``rst_n`` is a synchronous reset, active low, sampled on the rising edge of
``core_clk``. The chip must deliver it synchronous to ``core_clk`` within the
same budgets as every other input. What a reset does, and the state of every
output during and after it, is specified in *Die compare engine: interface*,
section Reset. ``rst_n`` must be held low for at least four edges, and our own
four-state run holds it low for exactly four.

Scan
----

Every register is a scan flop, stitched after placement into 16 chains of
1,749 or 1,750 flops, cut again by clock leaf after the clock tree
(run19). A bit shifted in at ``scan_in[i]`` comes out of
``scan_out[i]`` after as many edges as the chain has flops, inverted when that
count is odd, because the kit's scan flop has only an inverted output. Shift
runs at 100 MHz with ``scan_en`` high. ``scan_en`` is also the test enable of
every clock gate.

``scan_en`` may change only while ``core_clk`` is held: at least 6.223 ns
before the next rising edge and at least 0.889 ns after the last one. The
rules and their reasons are in *Die compare engine: interface*, section Scan
protocol. The shift SDC gives the scan ports 4,000 ps of input and 4,500 ps of
output delay at 10 ns, again from the mean register arrival.

Estimates
---------

The following figures rest on estimates:

- The SRAMs have a typical view only. The block's SDCs derate their delays by
  10% early and late to cover SS and FF, and every timing figure inside the
  block depends on that view. The models set the derates aside. No port
  reaches an SRAM through logic alone (run6's final database), so no arc of
  the models passes through an SRAM.
- Power and static IR count each 256x256 SRAM at a configured 6 mW and the
  64x256 at 2 mW, not at a characterised figure.
- Any leakage figure that includes the SRAMs is an estimate. At TT the
  recovered database's standard cells leak 23.5 uW (103.5 uW before the
  recovery), and with the SRAMs' typical-view figure the block leaks about
  539 uW (run19).

Checks
------

``make handoff-check`` reads each view once, the way the chip will. A
generated top level (``dce_top``) instantiates the block with every port
brought out, a floorplan places it as a macro, and OpenROAD reads the LEF and
each corner's model with it. The check compares the pins of the netlist, the
LEF and the model, the pin edges, the ``VDD`` and ``VSS`` pins on M8 and M9,
the arcs of every pin, and that ``check_setup`` finds no unconstrained
endpoint. Yosys then links the netlist against the kit's Liberty at SS and
compares its cells by threshold voltage with the database's count. On the
recovered database every step passed, and the netlist held 2,031 LVT,
115,446 RVT and 138 SLVT cells and four SRAMs, as the database does
(run19). On run6's final database the same steps took about 30 s
(1.5 GiB, most of it Yosys).

``make handoff-check-fails`` runs the same checks on three broken copies (the
LEF without the pin ``m_res_tvalid``, the SS model with ``s_test_tvalid``
renamed, and the netlist with one buffer's input pin misnamed) and must see
each fail on its fault. It did on run6's final database, on release 1.0's
recovered database, on run17's candidate and on release 1.1's views (run19,
26 s, 1.4 GiB).

Not checked here: the GDS against the LEF (sign-off's DRC and LVS judge the
GDS), the models' arcs against flat timing of the netlist with SPEF, and the
shift mode's timing through the models, which hold the functional mode only.
