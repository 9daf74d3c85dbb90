Top floorplan: logic regions and fences
=======================================

The top's own cells must stay in its logic regions, and only the broadcast,
load-bus, repair and clock buffers may stand in the tile channels, the spine
and the channels beside the SRAM columns. Soft placement blockages did not do
that: in a trial 208 top cells, 93 of them flip-flops, were placed in the
channels and the spine. Hard blockages over the whole array made global
placement diverge (overflow stuck at 0.245) and left 196 cells that the
legalizer could not place.

First attempt: one fence of three bands
---------------------------------------

The floorplan then kept a southwest band below the line buffers, so the logic
regions were three rectangles: the southwest band, the band between the line
buffer pairs and the band between the banks. All top cells joined one
exclusive fence of these three boxes. Global placement reported the fence's
area as that of the boxes' bounding box, which takes in most of the array::

    [INFO GPL-0014] Region name: top_logic.
    [INFO GPL-0015] Region area:                 60167.578 um^2

against 2,986 um2 of bands. The timing-driven placer also kept 1,661 repair
buffers of its own, which belong to no fence and were pushed out of the bands,
some of them over the tiles. The run was stopped after global placement.

Fix
---

- The bottom pair of line buffers now stands at the core's bottom edge, so the
  west strip has a single band between the pairs, at the spine's height, and
  each fence is one rectangle: ``west_logic`` and ``east_logic``.
- Cells are fenced by unit name. The register core, the set loader and the
  output stage go east beside the banks, whose data buses they use, and every
  other top cell goes west (``floorplan(east_units)``). The units are kept
  apart in synthesis so that their cells carry the unit's name.
- The global placer keeps none of its own repairs
  (``-keep_resize_below_overflow 0``). Cells that repair adds inside a band
  join its fence before each legalization (``flow/fences.tcl``), and the
  rest stay in the channels and the spine.
- The scan swap keeps each flip-flop in its fence, and skips the SRAMs.
- The tie cells at tile 0's ``sum_in`` pins are left unplaced by the
  floorplan stage, since repair_tie_fanout put them in the tile's halo, off
  every row, and check_supplies failed on VSS. The placers put them in the
  east channel.

.. list-table::
   :header-rows: 1

   * - Figure
     - One fence of three bands
     - Two fences of one band each
   * - region area seen by global placement
     - 60,168 um2
     - 1,941 and 1,089 um2
   * - placer's own buffers outside the fences
     - 1,661
     - 0
   * - global placement
     - 18.7 min, routability target not reached
     - 3.4 min
   * - top logic cells outside the bands after legalization
     - not reached
     - 0

Utilization
-----------

Utilization is the area of the fenced cells, taps excluded, over the two
bands. The line-buffer channel is sized by the floorplan script for the
target of 52% and came out at 2.592 um.

.. list-table::
   :header-rows: 1

   * - Band
     - Area
     - At the floorplan
     - Placed (top_place_2)
   * - west, 44.928 x 43.200 um
     - 1,940.9 um2
     - 61.0%
     - 63.3%
   * - east, 21.006 x 51.840 um
     - 1,089.0 um2
     - 36.2%
     - 40.5%
   * - both
     - 3,029.8 um2
     - 52.1%
     - 55.1%

The east band is sparse because its height is what the two banks leave of
the core, and only the units that work with the banks belong there.

Not checked: routing congestion in the west band, where the window register
file and the line-buffer pins meet, which waits for global routing.
