Tile views: clock latency in the timing model
=============================================

The tile's Liberty views are written by ``make views LEVEL=aic_tile``, one
OpenROAD session a corner, from an SDC without ``set_driving_cell``. The first
views were written with the clock ideal, from the placed tile.

What was seen
-------------

At the top, with ideal clocks, every arc out of a tile came out negative. The
running-sum hop between tiles 5 and 6 read::

       0.0    0.0 ^ g_tile[5].u_tile/clk (aic_tile)
    -133.6 -133.6 v g_tile[5].u_tile/sum_out[2] (aic_tile)
      24.6 -109.0 v g_tile[6].u_tile/sum_in[2] (aic_tile)
    ...
             597.2   slack (MET)

although the view's own table gives 142 ps from ``clk`` to ``sum_out[2]``.
The hold check at the fast corner took the tile's latency off the capture
edge as well (``macro clock tree delay 295.4``).

Cause
-----

``write_timing_model`` writes the block's clock latency as a
``max_clock_tree_path`` arc even when the clock is ideal, while the data arcs
are measured from an ideal clock. A top with ideal clocks then takes that
latency off every arc of the block a second time. Before the tile had its
tree the latency was that of the unbuffered clock net, 276 ps at the slow
corner.

Fix
---

``flow/views.tcl`` propagates the clocks in every session, before the tree
too, so that the data arcs include the latency that the clock tree path
arcs state. The views are now written from the newest tile database
(``5_route.odb`` with its SPEF at the time of the figures below).

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Ideal clock, ``3_place.odb``
     - Propagated, ``5_route.odb``
   * - ``clk`` to ``sum_out[2]`` in the view, 2.88 fF
     - 142.3 ps
     - 257.5 ps
   * - clock tree path, min and max
     - 0 and 276 ps
     - 102.5 and 149.6 ps
   * - hop from tile 5 to tile 6 at the top
     - +597.2 ps, after global placement
     - +347.4 ps, placed

Not checked: the SPEF of ``5_route.odb`` names 32 pins that the database no
longer has (STA-1652), so a few nets of the views are not annotated.
