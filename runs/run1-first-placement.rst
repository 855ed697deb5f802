First placement of the whole design
===================================

Run ``run1``: ``make flow-detail-place`` on commit b1ee67c (RTL after the
first timing pass of the moments and solvers), with the flow scripts as they
stood then, 8 threads. Figures from the stage reports under
``build/flow/<stage>/report.txt``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - WNS SS (ps)
     - TNS SS (ns)
     - Hold SS / FF (ps)
     - Run time
   * - floorplan (ideal wires)
     - 128,867
     - 53.0%
     - -193
     - -42.9
     - 19.7 / -17.0
     - 26 s
   * - global placement
     - 133,005
     - 53.8%
     - -284
     - -140.5
     - 22.3 / -13.6
     - 557 s
   * - detailed placement, after setup repair
     - 133,112
     - 53.8%
     - -163
     - -35.8
     - 23.0 / -13.9
     - 547 s

What limited it, worst first:

* ``s_*_tready`` outputs, -163 ps. They were ``rst_n`` gated through logic,
  a path from the ``rst_n`` pin to the output pins that the port budgets leave
  106 ps for. Review row DR15; the outputs became plain register outputs.
* The three ingests and the control, -148 to -54 ps, all from the ``rst_n``
  pin through the ports' ready into the ingest state and the frame
  descriptors. Fixed in commit b71f446.
* The moment unit of reference B, -89 ps: a select register drives its
  hundreds of loads through a chain of eight ``BUFx2`` that synthesis built,
  which repair did not undo.
* The resamplers, -71 ps: the horizontal interpolation stage is 16 gates deep
  after the lane select.
* The result buffer, -60 ps, from the ``m_res_tready`` pin.

The layout picture (registers coloured by unit, logic grey, macros dark)
shows the second cause of long wires: the macros stack from the north and
fill only the top 55% of the column, because the design is 2.6 times the
planned size, so reference B's row fetch (pink) landed at the south end,
300 um from its store. The next floorplan spreads the macros along the
column, each beside its share of the logic.

The RTL of this run had the ingest's word-assembly fault that commit 2fee200
fixed (synthesis read a variable slice write into an array element as a write
of the lowest slice), so the synthesized ingests kept one beat of each word.
The figures above are for the floorplan and the other units, not for a
working netlist.

.. image:: run1-placed.png
