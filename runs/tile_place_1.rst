Tile placement 1: the scan enable tree
======================================

The first placed tile met setup at the slow corner, but its worst paths were
the scan enable's, and the tree that the repair built for it was a string of
buffers.

What was seen
-------------

The flow times the scan controls at the core clock, with ``scan_en`` and
``test_mode`` free of case analysis, so that the shift paths from ``QN`` to
``SI`` get hold repair. The enable first had an input delay of 0 and a full
core period. Before repair, every worst endpoint was an ``SE`` pin::

       Iter   | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
          0*  | ... | -469.979 |     -867.9 |  -163432.3 |    779 | u_coef_rf/g_entry\[62\].value\[6\]$_DFF_P_/SE

The placed database showed why. From the port buffer the enable ran through
20 buffers in series (``load_slew*``, ``wire*``, mostly ``BUFx16f`` in RVT and
SLVT) to reach the 2,313 ``SE`` pins, 850 ps in all::

     1    1.68   13.27    4.64    4.64 v scan_en (in)
    29   41.72   46.67   33.27   37.92 v input1389/Y (BUFx10_ASAP7_75t_SL)
     2    3.01   14.20   44.92   82.84 v load_slew190/Y (BUFx16f_ASAP7_75t_SL)
    ...
    17   22.20   29.11   48.61  842.70 v load_slew150/Y (BUFx16f_ASAP7_75t_R)
                 35.49    7.42  850.13 v u_power/term[5]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)

Repair brought it to 11 ps of slack by moving gates to faster Vt, not by
building a tree. In mode func the enable is held at 0, and in mode shift it
has 10 ns, so this was repair spent on a path that no mode times at the core
clock.

Fix
---

The flow now gives ``scan_en`` and ``test_mode`` one shift period with
``set_max_delay 10000 -from`` on the two ports (``flow/open.tcl``). The
constraint files are unchanged, and sign-off still holds both ports by case
analysis in each mode. Setup repair at placement also keeps a margin of 20 ps
(``place(setup_margin)``), because the clock tree and the routed wires come
later.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (tile_place_1)
     - After (tile_place_2)
   * - worst slack, slow corner
     - +4.0 ps (scan enable at +11.2 ps)
     - +17.5 ps
   * - total negative slack
     - 0
     - 0
   * - placed cells, taps excluded
     - 22,818
     - 22,438
   * - cell area
     - 3,042.2 um2
     - 3,010.4 um2
   * - utilization, taps included
     - 60.1%
     - 59.5%
   * - SLVT cells
     - 26 (0.1%)
     - 68 (0.3%)
   * - coefficient read
     - +263.5 ps
     - +326.3 ps
   * - chain hop in, ``sum_in`` to the sum register
     - +4.0 ps
     - +17.5 ps

Both runs used the outline 50.436 x 108.000 um and tile RTL with 2,227
flip-flops, which changed slightly between them (23,665 and 23,241
synthesized cells). After the fix the worst paths were the running-sum hop,
which the run record of tile_place_3 deals with. Hold was not judged: the
clocks are ideal until the tree is built.
