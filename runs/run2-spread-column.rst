Macros spread along the column
==============================

Run ``run2``: ``make flow-detail-place`` on commit e0433c1, 8 threads. It
changed three things against ``run1``, all from the first placement's picture
and paths:

* Each macro sits in a band of the column sized by the synthesized area of the
  units that use it (reference A's band 182 um, the test store's 76 um,
  reference B's 182 um, the sum store's 81 um), instead of all four stacked
  from the north.
* Synthesis removes the inverter pairs that the QN-only scan flop leaves
  between registers, which took the netlist from about 122,000 to 106,611
  cells.
* The floorplan removes the synthesis buffer chains once the outline is fixed.
  In ``run1`` a select register of moment unit B reached its loads through
  eight ``BUFx2`` in a row.

::

    u_store_refa.u_ram: band of 182.4 um, bottom at 388.80 um
    u_store_test.u_ram: band of 76.0 um, bottom at 259.20 um
    u_store_refb.u_ram: band of 182.1 um, bottom at 131.76 um
    u_shift_estimator.u_sum_store.u_macro: band of 80.6 um, bottom at 17.28 um

.. list-table::
   :header-rows: 1

   * - Figure
     - run1
     - run2
   * - Cells after detailed placement
     - 133,112
     - 112,052
   * - Core area (um2)
     - 56,929
     - 54,309
   * - WNS SS (ps)
     - -163.4
     - -165.9
   * - Moment unit B's worst path (ps)
     - -88.6
     - met
   * - Resamplers' worst path (ps)
     - -70.5
     - met
   * - SLVT share
     - 0.5%
     - 0.7%

The worst paths are now all in package 1, whose timing pass had not landed
yet: the ingests (-166 ps, input pins into the dx window), the result buffer
(-98 ps, ``rst_n`` at the south edge) and the control (-73 ps). The next
worst is moment unit A at -63.5 ps: its ``take_odd`` select reaches the
carry-save pair sums through three levels of buffers and an ``AND3x1`` that
drives 14 fF with a 223 ps slew, which repair left as it was.

The RTL of this run still had the ingest's word-assembly fault that commit
2fee200 fixed (the synthesized ingest kept one beat of each word), so its
netlist was smaller by the lost registers and its figures are for the
floorplan, not for a working design.

.. image:: run2-placed.png
