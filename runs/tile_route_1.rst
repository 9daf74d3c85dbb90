Tile routing, hold ECO and first sign-off run
=============================================

The tile went from its placed database (tile_place_5) through its own clock
tree (the record Tile clock tree), global and detailed routing on M2 to M5
with pin access on M1, a timing ECO on the routed database and the finish
stage, which writes the database, DEF, netlist and SPEF and streams the GDS.
Every stage runs on six threads. Figures are from the stage reports under
``build/aic_tile/reports/`` and from the sign-off command's report.

Routing
-------

Global routing had no overflow, at 45.6% of M2 and 41.9% of M3. The
detailed router started at 7,777 markers, mostly end-of-line keep-outs on M2,
and ended with none after four optimization passes, in 21 to 26 minutes.

The first routed tile (tile_route_wide) had its clock root's net routed
0.12 um wide. It missed hold at the fast corner by 6.1 ps on 13 ends, all from
the broadcast pixel registers to the lane operand registers
(``5_route.rpt``)::

    worst hold      -6.1 ps (fast corner)
    failing ends    13 (hold)
      -6.1 ps  pixel_s0[17]$_DFF_P_/QN -> g_lane[1].u_lane.pixel_re[1]$_DFF_P_/D

Those registers are clocked about 45 ps apart at the fast corner. The pixel
registers hang on the branch beside the clock pin, and the lane registers on a
branch at the end of the root's long net, which had 27 ps of wire delay and an
81 ps transition at the branch input. The wide net did not help, because the
kit's extraction rules give each layer one width, so the rule was dropped.
Routed with plain wires, the tile missed hold by 0.5 ps on one end of the
same kind.

Hold ECO
--------

The ECO stage (``flow/eco.tcl``) reads the routed parasitics, removes the
fill, repairs setup and hold with a hold margin, legalizes, destroys the wires
of every net on a new, moved or resized cell, and routes those nets again
after filling the rows. Its first form let legalization move any cell. That
rerouted nets that the repair had not looked at, and one of them lost the
margin again (tile_eco_free)::

    worst hold      0.4 ps (fast corner)
       0.4 ps  pixel_s0[30]$_DFF_P_/QN -> g_lane[1].u_lane.pixel_im[6]$_DFF_P_/D

The stage now locks every unchanged cell while it legalizes, so only the new
buffers move, and repairs with a margin of 9 ps. Its incremental global route
counts the routed wires as blockages and overflows one M2 edge by a track
(GRT-0116), so it runs with ``-allow_congestion``, and the detailed router
then clears it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Wide root net (tile_route_wide)
     - Plain root net, routed
     - ECO, cells free (tile_eco_free)
     - ECO, cells locked (tile_route_1)
   * - setup slack, slow corner
     - +17.2 ps
     - +18.7 ps
     - +18.8 ps
     - +18.7 ps
   * - hold slack, fast corner
     - -6.1 ps (13 ends)
     - -0.5 ps (1 end)
     - +0.4 ps
     - +6.2 ps
   * - hold buffers added by the ECO
     -
     -
     - 10
     - 78
   * - nets routed again
     -
     -
     - 108
     - 185
   * - router markers
     - 0
     - 0
     - 0
     - 0
   * - cells (taps and fill excluded)
     - 23,806
     - 23,806
     - 23,831
     - 23,899

The ECO stage takes 13 minutes, most of it in the detailed router.

Sign-off
--------

The first whole run (``signoff run signoff/aic_tile.toml -j 6``, 20 minutes)
passed placement, grid, routing, power, IR drop, DRC, LVS, corners,
parasitics, slack, clocks, electrical, constraints, exceptions, SDC,
equivalence, the RTL match, crossings and size on every item. Three checks
stayed open:

- gatesim failed every run at time 0, on the synthesized netlist as on the
  final one, from both random starts and from all ones. The in-flight
  assertion of the top's output stage fired before the first reset, with
  ``rst_n``, ``valid_2`` and the pointers taken from the random start. The
  assertion, and the top's check that no coefficient load meets a slot, now
  wait for the first reset. Both are left out of synthesis.
- structure: ``test_mode`` is an unread input of the tile. The tile has no
  reset synchronizer or clock mux, so the port is listed under ``[[allow]]``
  with that reason.
- record: ``runs/signoff.csv`` had no row for the tile.

The second whole run (``signoff run signoff/aic_tile.toml -j 4 --record``,
29 minutes, on the same layout) ended ``SIGNOFF PASS aic_tile: 26 passed``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Target
   * - setup slack, slow corner, both modes
     - +17.7 ps
     - at least 0
   * - hold slack, fast corner, both modes
     - +6.2 ps
     - 4 to 6 ps of margin for the top
   * - mean clock arrival, slow corner
     - 136.0 ps
     - 150 ps inside the tile
   * - clock pin slew, typical corner
     - 24.4 ps
     - 60 ps
   * - static IR drop
     - 0.323% (2.26 mV)
     - 0.5%
   * - power on the workload
     - 2.02 mW
     -
   * - cell area, core area
     - 3,177.8 um2, 5,263.3 um2
     -
   * - wire length
     - 102,228 um
     -
   * - gate-level runs, synthesized and final netlists
     - 18 of 18
     -

Lines from the report::

    PASS  gatesim      18 of 18 items passed, 1567 s
    PASS  drc          3 of 3 items passed, 1709 s
            note: the deck ran on 36 of the die's 66 windows; --seed draws others
            note: 9480 markers lie in 14 rules that stock blocks break too, and are not judged
    SIGNOFF PASS aic_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Not checked: DRC ran on 36 of the die's 66 windows, as the command does by
default, and its 9,480 markers in rules that stock blocks also break were not
judged. Antenna rules are not applicable, because the kit has none. Hold at
the top, where the plan expects 4 to 6 ps less than here, waits for flat
timing of the whole block.
