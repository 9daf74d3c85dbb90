Tile clock tree, routing and hold ECO
=====================================

The tile went from its placed database (tile_place_5) through the clock tree,
global and detailed routing on M1 to M5, a hold ECO on the routed database and
the finish stage, which streams the GDS. Figures are from the stage reports
under ``build/aic_tile/reports/``, timed by OpenROAD in the flow with the
routed parasitics. The sign-off command has not yet been run on this layout.

What was seen
-------------

After detailed routing the router left no marker and setup held, but hold
missed at the fast corner (``5_route.rpt``)::

    router markers  0
    worst slack     17.2 ps (setup, slow corner)
    worst hold      -6.1 ps (fast corner)
    failing ends    13 (hold)

The ECO stage repaired hold on the routed database and rerouted the touched
nets (``5_eco.rpt``)::

    router markers  0
    nets rerouted   185
    worst slack     18.7 ps (setup, slow corner)
    worst hold      6.2 ps (fast corner)

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route
     - Detailed route
     - After the ECO
   * - setup slack, slow
     - +11.6 ps
     - +17.2 ps
     - +18.7 ps
   * - hold slack, fast
     - +8.0 ps
     - -6.1 ps (13 ends)
     - +6.2 ps
   * - clock insertion, slow
     - 162.9 ps
     - 169.4 ps
     - 164.5 ps
   * - clock skew, slow, with derates
     - 52.8 ps
     - 62.9 ps
     - 57.1 ps
   * - clock pin slew, slow
     - 31.9 ps
     - 29.8 ps
     - 29.8 ps

The final tile has 23,899 cells (taps and fill excluded), 271 clock buffers,
3,177.8 um2 of cell area, 61.0% utilization and 357 SLVT cells (1.5%). The
coefficient read has +295.3 ps and the chain hop +131.1 ps into the tile; the
worst path is the chain's ``sum_out_valid`` to its port at +18.7 ps.

Not checked
-----------

The tile's insertion delay is 164.5 ps at the slow corner against the
architecture's budget of 150 ps inside a tile; the total against 600 ps is
judged only once the top's tree exists. The sign-off command's whole run,
DRC and LVS of the GDS, IR drop and the hand-off views from the routed
database have not been run.
