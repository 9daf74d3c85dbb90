Tile outline
============

The tile outline is sized from the synthesized tile with its scan flip-flops,
taps and end caps, at the starting utilization of 58%, and its aspect is
chosen so that the die of two rows of six tiles comes out at 2:1.

Area
----

The floorplan stage reports the cell area after the scan swap and the taps
(``build/aic_tile/reports/1_floorplan.rpt``)::

    cells           23411 (taps excluded), 2227 scan flip-flops, 86 clock gates
    cell area       3071.5 um2 with taps

At 58% the core needs 3071.5 / 0.58 = 5,296 um2 before rounding. The core is
inset 1.08 um (four rows) from the outline on every side, for the pins and
the end caps.

Aspect
------

You get the die from the architecture's floorplan: two rows of six tiles with
10 um channels and the 10 um spine between the rows, a west strip with two
columns of four ``fakeram_256x64`` (16.72 um wide, 2 um halo on each side)
and the logic between them, and an east strip with the column of two
``fakeram_256x128`` and its logic. The top's own logic was taken from its
first synthesis (1,375 um2, 2,593 flip-flops, so 1,564 um2 with scan) at 52%,
which is 3,008 um2, three quarters of it in the west strip. With a core
margin of 5 um at the top:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
   * - tile outline
     - 52.272
     - 107.190
   * - tile array, six tiles and five channels
     - 363.6
     - 224.4
   * - west strip, two SRAM columns and logic
     - 51.5
     - 224.4
   * - east strip, one SRAM column and logic
     - 24.1
     - 224.4
   * - channels between the strips and the array
     - 20.0
     -
   * - die with 5 um core margins
     - 469.2
     - 234.4

The die then comes to 2.00:1. The outline is kept on the placement grid: the
height is 397 rows of 0.27 um and the width 968 sites of 0.054 um, giving a
core of 50.112 x 105.030 um (5,263.3 um2) and 58.4% at the floorplan.

.. list-table::
   :header-rows: 1

   * - Outline
     - Core (um2)
     - Utilization at floorplan, current RTL
     - Die at the top
   * - first estimate, 54 x 105 um
     - 5,331.2
     - 57.6%
     - 480 x 230 um, 2.09:1
   * - 50.436 x 108.000 um, from the first synthesis
     - 5,109.5
     - 60.1%
     - 458 x 236 um, 1.94:1
   * - 52.272 x 107.190 um
     - 5,263.3
     - 58.4%
     - 469 x 234 um, 2.00:1

The outline is ``floorplan(die)`` in ``flow/aic_tile.cfg.tcl``. Recompute it
when the tile's synthesized area moves by more than about 2%, since
``scripts/check_floorplan.tcl`` allows 56% to 60% at the floorplan.

Pins
----

The pins follow the architecture for a tile placed R0: ``clk`` on the M3
track nearest the middle of the north edge, the broadcast, load, reset and
scan ports elsewhere on the north edge (M3), ``sum_in*`` on the west edge and
``sum_out*`` on the east edge (M4). Each ``sum_out`` bit is mirrored onto the
height of its ``sum_in`` bit, so a hop runs straight across the channel in
both rows, because R180 keeps the heights equal between neighbours. The pins
are placed again along their edges after a first global placement, next to
the cells that they serve.

Left free along the whole edge, the running-sum pins went to the south end,
between 2.0 and 20.2 um, where the chain adder had been placed. Both rows
would then have their chain pins on the side away from the spine, and the
chain's turn from the top row to the bottom row at the west end would run
about 200 um instead of the 115 um that the hop's budget allows for. The
running-sum pins are now kept between 62 and 105 um on both side edges
(``floorplan(span,west)``), the part nearest the spine in either row. In the
next run they sat between 62.0 and 66.7 um, which puts the turn near 96 um,
and the placed tile kept its timing (run tile_place_5 in the table of runs):

.. list-table::
   :header-rows: 1

   * - Figure
     - Pins free (tile_place_4)
     - Pins near the spine (tile_place_5)
   * - running-sum pin heights
     - 2.0 to 20.2 um
     - 62.0 to 66.7 um
   * - worst slack, slow corner
     - +24.8 ps
     - +22.1 ps
   * - chain hop in
     - +160.5 ps
     - +163.4 ps
   * - chain hop out
     - +24.8 ps
     - +22.1 ps
   * - placed cells
     - 22,573
     - 22,551

Not checked: the top's real strip widths, which follow from its own
floorplan script, and whether 10 um channels carry the 51 running-sum wires
of the chain's turn at the west end.
