Placement after the timing passes of all three packages
=======================================================

Run ``run3``: ``make flow-detail-place`` on commit 2fee200, 8 threads, 15
minutes from synthesis to detailed placement. Against ``run2`` it has the
timing pass of package 1 (every ``s_*_tready`` one register, the result
buffer's ``m_res_tready`` on enables and pointers only, the control's
decision over three stages), the fix of the ingest's word assembly, and the
three ingests counted toward the northern band of the column.

::

    cells 19075.3 um2, macros 9935.1 um2, core 104.652 x 523.260 um
    u_store_refa.u_ram: band of 207.8 um, bottom at 378.00 um
    u_store_test.u_ram: band of 69.4 um, bottom at 239.76 um
    u_store_refb.u_ram: band of 166.0 um, bottom at 123.12 um
    u_shift_estimator.u_sum_store.u_macro: band of 80.1 um, bottom at 17.28 um

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - WNS SS (ps)
     - TNS SS (ns)
     - Hold SS / FF (ps)
     - Run time
   * - floorplan (ideal wires, synthesis buffers removed)
     - 107,433
     - 52.1%
     - unbuffered nets, not meaningful
     -
     - 19.7 / -17.0
     - 26 s
   * - global placement, after repair_design
     - 111,587
     - 53.0%
     - -59.1
     - -10.1
     - 27.2 / -13.9
     - 284 s
   * - detailed placement, after setup repair
     - 111,587
     - 53.0%
     - -3.9
     - -0.013
     - 26.8 / -14.1
     - 278 s

The two endpoints left are in the ingests: reference B's dx window (-3.9 ps,
four endpoints) and the test ingest's beat register (-2.0 ps). Both start at
the north input pins, and the ingest of reference B is placed beside its store
in the middle of the block. The miss is within the 44 ps that the placed
design may have (5% of the period); the clock tree and its repair come next.

Hold is not repaired yet, because the clock is still ideal: the FF miss of
-14.1 ps is at the SRAM inputs, which need their own hold buffers once the tree
is built.

Threshold-voltage mix after detailed placement (``scripts/vt_mix.tcl``):

::

    flavour    cells    share
    LVT       53484    47.9%
    RVT       58072    52.0%
    SLVT         31     0.0%
    total    111587

Not run on this database: the clock tree, routing, extraction and the whole
sign-off. ``signoff run --early`` on the global-placement database of the same
commit (the CI run) passed lock, placement (taps), exceptions, constrained and
sdc.

.. image:: run3-placed.png
