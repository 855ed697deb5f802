Run5: clock tree, routing and the hold ECO
==========================================

Run5 rebuilds the block from synthesis on the RTL of d1280dc (the ingest gate
that opens on ``rst_n``) with the fixes that run4's sign-off called for: a tie
cell for every constant load and a buffer at every input in the scan stage,
``ICGx4`` clones in groups of at most 16 registers within 30 um, the SRAM gate
left behind its unit's gate, and a reroute retry in the ECO. The build folder
started empty. Synthesis gave 111,962 cells, and placement and scan were
unchanged from run4 (16 chains of 1,746 or 1,747 flops).

Clock tree
----------

The first tree of this run (flow of 71a55c1) was judged at the stage and not
routed. Its worst register clock slew came from gates that had not moved:
a gate with a single group of sinks kept the placer's spot, up to 35 um from
its registers, and each SRAM gate stood up to 138 um from its macro. The
stage now moves every gate and clone to the middle of its sinks' clock pins,
and an SRAM gate to the macro's clock pin (7463111).

.. list-table::
   :header-rows: 1

   * - Clock tree stage (placement parasitics, SS)
     - Trial (71a55c1)
     - Run5 (7463111)
   * - Gates further than 5 um from their sinks
     - 68
     - 4 (the SRAM gates, measured from the macro's origin)
   * - Gate outputs with a slew over 60 ps
     - 35
     - 4 (the SRAM gates)
   * - Register clock pins with a slew over 60 ps
     - 512
     - 9, worst 60.3 ps
   * - Register latency, 5th to 95th percentile
     - 503 to 544 ps
     - 504 to 543 ps
   * - Setup WNS after the stage's repair
     - -14.2 ps
     - -26.3 ps
   * - Hold WNS SS / FF after the stage's repair
     - -30.5 / -46.2 ps
     - -41.3 / -50.7 ps
   * - Hold buffers
     - 12,644
     - 11,969

The worse setup after the move is on the enables of reference B's ingest
gates, which the RTL fix of d1280dc now drives from the ``rst_n`` pin. The
path has the port's 356 ps of outside delay, a fan-out to 32 gate clones, and
the gates' 70 ps of setup at SS, against a gate clock pin that sits a gate
delay before the registers:

::

    Startpoint: rst_n (input port clocked by core_clk)
    Endpoint: u_ingest_refb.u_gate.u_icg_14 (clock gating-check end-point)
         356.00  881.51 v input external delay
                1227.98   data arrival time
                1201.73   data required time
                 -26.25   slack (VIOLATED)

Global route repaired it to -3.3 ps (six gates of reference A's ingest), with
no overflow report written:

::

    stage global_route_before_repair   setup_wns_SS_ps -36.6   setup_tns_SS_ps -2375.9
    stage global_route                 setup_wns_SS_ps -3.3    setup_tns_SS_ps -11.2
                                       hold_wns_SS_ps -35.6    hold_wns_FF_ps -47.9

Detailed route
--------------

The router finished in 88 minutes at 8 threads with no violation (20,421 in
the first pass, 2,892 after the second, none after the sixth). Its own
timing figures, from extraction inside the same session, read +102 ps of
setup and are not used. The ECO stage reads the written SPEF:

::

    before: setup SS -5.0, hold SS -30.5, hold FF -49.9
    after setup repair: setup SS 5.1, hold SS -30.5, hold FF -49.9

Hold ECO
--------

The first ECO of this run put 1,285 delay cells at 1,075 of 1,086 hold
endpoints and left 11 unfixed: port registers of reference A's ingest window,
-4.7 ps at FF, whose 42 to 47 ps of setup slack could not pay for an
``HB4xp67`` (60 ps at SS). Their capture clock arrives 50 ps after the mean
at FF, while the port's data counts from the mean:

::

    0.00  255.88 v input external delay
    ...
          316.05   data arrival time
    306.34 ^ u_ingest_refa.g_shift.window[161]_reg/CLK
          320.71   data required time
           -4.66   slack (VIOLATED)

That ECO was stopped before its reroute, and the stage now gives such an
endpoint a ``BUFx2`` (30 ps at SS, 10 at FF) where a delay cell does not fit
(c1fd66f). The second ECO fixed all 1,086 endpoints in one round with 1,296
cells, and routed the 2,391 nets whose pins had changed in 43 minutes, with no
violation and no pin without access. The recovery stage's extraction then
showed setup at -343.5 ps on 545 endpoints, all SRAM data inputs:

::

    1  25.10  206.99   96.46 1057.88 ^ hold7461/Y (BUFx2_ASAP7_75t_R)
    1   0.98   44.91  203.94 1261.82 ^ eco_hold_418/Y (HB4xp67_ASAP7_75t_R)
    1  26.78  627.28  345.65 1607.47 ^ eco_hold_419/Y (HB4xp67_ASAP7_75t_R)
               474.58   35.08 1642.55 ^ u_store_refb.u_ram/wd_in[110] (fakeram7_256x256)
                               -343.54   slack (VIOLATED)

The chains were placed at the endpoint cell's origin, which for an SRAM is
its corner, up to 84 um from the data pin, so the last delay cell drove that
wire. The stage now places a chain at the pin itself (93ead23), and the third
ECO ran from the same routed database.
