Runs
====

``runs.csv`` has one row for each run of the flow that decided something, and
the record named in its last column says what was seen and what changed.

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - ``stage``
     - the last stage that the run reached
   * - ``wns_ps``, ``tns_ps``
     - worst and total setup slack at the slow corner, with 5% derates and
       28 ps of uncertainty
   * - ``hold_ps``
     - worst hold slack at the fast corner; before the clock tree it is
       taken with ideal clocks
   * - ``overflow``, ``drc``
     - global-route overflow and detailed-route violations
   * - ``area_um2``, ``cells``
     - cell area and cell count without taps and end caps

A blank cell means that the run did not measure the figure: hold was not
reported in the first runs, and overflow and DRC counts come with routing.

Records that are not flow runs: ``tile_synth.rst`` (synthesis settings),
``tile_floorplan.rst`` (the tile outline), ``top_constraints.rst`` (the
top's constraints on its first netlist), ``tile_views.rst`` (the tile's
timing views at the top) and ``function.rst`` (the sign-off command's
function checks of the first full RTL). ``tile_floorplan.rst`` also holds
the ``tile_place_5`` row.

At the top, ``area_um2`` and ``cells`` count the top's own standard cells and
buffers, without the tiles and SRAMs. From the clock tree stage on, the stage
reports count the 22 macros as cells and their area as cell area, so the rows
taken from those reports give the report's figure less the macros. The one
exception is ``top_gr_wire45``, whose report was not kept: its 18,533 cells
are the report's count with the 22 macros in it.
