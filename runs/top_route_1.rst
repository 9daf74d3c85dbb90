Top routing, ECO rounds and sign-off
====================================

The top went from its clock tree (top_cts_1, the record Top clock tree) on
the 5.4 um power mesh (the run record of top_ir) through global and detailed
routing on M2 to M7 with pin access on M1, timing ECOs on the routed
database, and the finish stage, which streams the GDS with the tile's layout
and the fakeram cells as empty black boxes. Every back-end stage runs on six
threads.

Routing
-------

Global routing had no overflow, with 18.2% of M2 and 18.5% of M3 in use
(328,922 um). The detailed router started at 5,303 markers and ended with
none, in 35 minutes. On the routed wires setup held at +38.1 ps and hold
missed by 14.5 ps on 57 ends at the fast corner (``5_route.rpt``).

First ECO and first sign-off run (top_route_1)
----------------------------------------------

The hold ECO (``flow/eco.tcl``) added 170 hold buffers and routed 340 nets
again, with no marker, and left setup at +13.1 ps and one hold end at
-4.0 ps (``scan_in[0]`` into tile 0) in the flow's own timing. The whole
sign-off run (``signoff run signoff/aic_top.toml -j 8 --record``, 48 minutes,
most of it in DRC) passed 28 checks and failed one::

    FAIL  electrical   7 of 13 items passed, 114 s
            fail slew/func/SS: 54 pins over; worst u_reg_port/hold_wdata[15]$_DFF_P_/D 0.1648 ns (at most 0.12)
            fail slew/func/FF: 33 pins over; worst clk_tree_trunk14450/A 0.1577 ns (at most 0.12)
    PASS  slack        36 of 36 items passed, 114 s
    PASS  clocks       16 of 16 items passed, 325 s
    PASS  ir           2 of 2 items passed, 681 s
    PASS  lvs          7 of 7 items passed, 719 s
    PASS  drc          3 of 3 items passed, 2873 s
    SIGNOFF FAIL aic_top (not signed off): 28 passed; failed: electrical

The slew misses fell in three groups:

- the register port's holding registers, 100 um from the ``reg_*`` input
  buffers at the south edge (up to 165 ps at SS);
- tile 6's ``sum_in`` pins at the chain's turn, driven by tile 5's outputs
  across the spine (up to 152 ps);
- the first repeater of every trunk (140 to 158 ps). The clock root drove all
  sixteen trunks' first repeaters, each about 70 um up the channel, over one
  shared net.

Setup at sign-off was +0.26 ps, on ``img_ready`` into the output stage's read
pointer, against +13.1 ps in the flow. Hold was +3.8 ps at FF, and the
``scan_in[0]`` end that the flow showed at -4.0 ps passed.

.. list-table::
   :header-rows: 1

   * - Figure (top_route_1, sign-off)
     - Value
     - Limit
   * - setup slack, SS, both modes
     - +0.26 ps
     - at least 0
   * - hold slack, FF, both modes
     - +3.8 ps
     - at least 0
   * - clock arrival at the registers, SS (mean), skew
     - 445 ps, 69.9 ps
     - 600 ps, 100 ps
   * - port skew
     - 36.3 ps
     -
   * - static IR drop
     - 1.88% (13.2 mV)
     - 2.5%
   * - power on the workload
     - 93.2 mW, of it 88.1 mW in the tiles and SRAMs
     -
   * - wire length, vias
     - 301,344 um, 179,172
     -
   * - router markers, DRC markers outside the stock rules
     - 0, 0
     - 0

Second ECO
----------

The ECO now first gives every trunk a buffer of its own beside the root
(``flow/aic_top/eco.tcl``), which adds the same delay to all sixteen trunks,
and then repairs slew on the extracted wires with a 15% margin before it
repairs timing. That round rerouted 401 nets with no marker, but the path from
the output stage's ``room`` register to its issue counter lost 52 ps, and
setup ended at -14.5 ps on two ends (``5_eco.rpt``). The loss was not traced
further. The stage's repair judges the wires of the cells that it adds by
placement estimates, which the rerouting can miss.

A second round on those wires with a setup margin of 15 ps made it worse
(-50.7 ps on the same path). Its slew repair had put two BUFx2 cells into the
chain of wire buffers on the round trip from the output stage through the
sequencer and back, 73 ps together. That round was dropped.

The ECO now repairs slew with BUFx6f and stronger buffers only, and keeps a
setup margin of 15 ps in its one round. It added 122 slew buffers in 99 nets
and 61 hold buffers, and routed 413 nets again with no marker (top_route_2,
``5_eco.rpt``)::

    worst slack     4.8 ps (setup, slow corner)
    worst hold      -4.1 ps (fast corner)
    failing ends    8 (hold)

Second sign-off run (top_route_2)
---------------------------------

The whole run on that layout (``signoff run signoff/aic_top.toml -j 8
--record``, 47 minutes) passed 27 checks and failed two::

    FAIL  electrical   7 of 13 items passed, 109 s
            fail slew/func/SS: 1 pins over; worst wire13104/A 0.1275 ns (at most 0.12)
    FAIL  slack        34 of 36 items passed, 111 s
            fail hold/func/FF: -0.004119 ns (at least 0), u_reg_core/width_set$_SDFFE_PN0P_/QN to u_set_loader/loading$_SDFFE_PN0P_/SI; 8 of 8037 endpoints miss, by 0.0118 ns in all
    PASS  ir           2 of 2 items passed, 621 s
    PASS  drc          3 of 3 items passed, 2798 s
    SIGNOFF FAIL aic_top (not signed off): 27 passed; failed: slack, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - top_route_1
     - top_route_2
     - Limit
   * - setup slack, SS
     - +0.26 ps
     - +4.8 ps
     - at least 0
   * - hold slack, FF
     - +3.8 ps
     - -4.1 ps (8 ends)
     - at least 0
   * - pins over the slew limit, SS
     - 54
     - 1 (127.5 ps)
     - none over 120 ps
   * - mean clock arrival, skew, SS
     - 445 ps, 69.9 ps
     - 446 ps, 62.4 ps
     - 600 ps, 100 ps
   * - static IR drop
     - 1.88%
     - 2.04%
     - 2.5%
   * - power on the workload
     - 93.2 mW
     - 93.4 mW
     -
   * - wire length, vias
     - 301,344 um, 179,172
     - 301,923 um, 180,097
     -
   * - router markers, DRC markers outside the stock rules
     - 0, 0
     - 0, 0
     - 0

The project's own checks on the same netlist and database: ``scan-shift``
passed 27 of 27 chains, ``four-state`` and ``area-report`` passed, and
``clock-skew`` read an insertion of 519.6 ps and a skew of 63.1 ps at SS
(381.7 ps and 73.6 ps at FF) over 29,231 flip-flops, tile flip-flops
included. ``flat-timing`` met setup (+4.8 ps at SS) and failed hold on the
same 8 ends as sign-off, while hold inside every tile stayed at the tile's
own +6.2 ps.

Not checked: DRC ran on 203 of the die's 1,012 windows, as the command does
by default, and its 280,353 markers in rules that stock blocks also break were
not judged. The fakeram macros are black boxes to DRC and LVS, and their
timing and power rest on a typical view only.


Second ECO round and third sign-off run (top_route_3)
-----------------------------------------------------

A second round of the same ECO (``make eco2``) on the first round's extracted
wires added 7 slew buffers and 28 hold buffers and routed 71 nets again with
no marker. The flow then read +15.9 ps of setup and +4.0 ps of hold
(``5_eco2.rpt``). The whole sign-off run on that layout (48 minutes) passed
28 checks and failed one pin's slew::

    FAIL  electrical   7 of 13 items passed, 104 s
            fail slew/func/SS: 1 pins over; worst wire13104/A 0.1275 ns (at most 0.12)
    SIGNOFF FAIL aic_top (not signed off): 28 passed; failed: electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - top_route_3
     - Limit
   * - setup slack, SS, both modes
     - +15.9 ps
     - at least 0
   * - hold slack, FF, both modes
     - +4.0 ps
     - at least 0
   * - pins over the slew limit, SS
     - 1 (127.5 ps)
     - none over 120 ps
   * - mean clock arrival, skew, SS
     - 446 ps, 62.4 ps
     - 600 ps, 100 ps
   * - static IR drop
     - 2.04%
     - 2.5%
   * - power on the workload
     - 93.4 mW
     -
   * - wire length, vias
     - 302,036 um, 180,453
     -
   * - router markers, DRC markers outside the stock rules
     - 0, 0
     - 0

The pin left over is the input of a wire buffer in the channel beside tile 7,
driven by another (BUFx12f) 62 um away across the tile, where only M6 and M7
are free. In a scratch session on the final database with the extracted
wires, an SLVT driver read 121.3 ps and a BUFx24 driver 116.8 ps. The BUFx24
needs a legal place and its nets routed again, which is one more ECO round.

The project's own checks on this netlist and database all passed:
``scan-shift`` (27 of 27 chains), ``four-state``, ``area-report`` (logic
regions at 65.5%, SLVT 4.4% of the cells), ``flat-timing`` (setup +15.9 ps at
SS, hold +4.0 ps at FF, +6.2 ps inside every tile) and ``clock-skew``
(insertion 519.6 ps and skew 63.1 ps at SS, 381.7 ps and 73.6 ps at FF, over
29,231 flip-flops).

The clock-skew figures of top_route_2 and top_route_3 agree to 0.1 ps,
although the second ECO round lies between them. The ``make clock-skew``
logs of both layouts were kept and read the same figures, and the second
round added no clock buffer (466 in both layouts).
