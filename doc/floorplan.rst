Top floorplan and power grid
============================

``aic_top`` is a single rectangle with the twelve tiles in the middle, in two
rows of six, and a strip of SRAMs and top logic on either side. The west strip
holds the eight line buffers and, in the band between them, the input stage,
the window register file, the sequencer and the register port. The east strip
holds the two kernel banks and, in the band between them, the register core,
the set loader and the output stage with the end of the running-sum chain.
The broadcast and load buses run along the spine between the two tile rows,
and the running sum snakes from tile 0 at the east end of the top row to tile
11 at the east end of the bottom row.

Three scripts build it. ``flow/aic_top/floorplan.tcl`` derives the outline
from the masters that it finds in the linked netlist, places the macros and
fences the top's cells into the two bands. ``flow/aic_top/pins.tcl`` places
the ports by edge, and runs again after the first global placement to slide
them towards their cells. ``flow/aic_top/pdn.tcl`` builds the grid. The
floorplan stage adds the taps after the floorplan script, with the row halo
``floorplan(macro_halo)`` that the floorplan also uses.

Layout
------

.. code-block:: text

   +---------+--------------------------------------------------+------+
   | LB0 LB4 | tile 5  tile 4  tile 3  tile 2  tile 1  tile 0   |bank 0|
   | LB1 LB5 |                  top row, R180                   |      |
   |  west   |=================== spine ========================| east |
   |  band   |                                                  | band |
   | LB2 LB6 |                 bottom row, R0                   |      |
   | LB3 LB7 | tile 6  tile 7  tile 8  tile 9  tile 10 tile 11  |bank 1|
   +---------+--------------------------------------------------+------+
     MY  R0                                                        R0

Every tile's north pins face the spine, because the bottom row is placed R0
and the top row R180. Tile ``k`` stands in column ``5 - k`` of the top row for
``k`` up to 5, and in column ``k - 6`` of the bottom row from 6 on, so every
hop of the chain is between neighbours and the turn at the west end is the
only long one.

The fakeram macros have all their signal pins on the left edge, on M4. Column
A of line buffers stands at the west edge turned MY, so that its pins face
east, and column B stands R0 facing it, with the line-buffer channel between
them. The columns are not back to back, which keeps the hold buffers of both
columns in one channel and spreads the SRAM power over two columns. Each
column holds a pair at the top of the core and a pair at the bottom, so the
west band lies between the pairs, at the spine's height, where the broadcast
leaves for the tiles. The banks stand R0 at the east edge, bank 0 at the top,
with their pins towards the array, and the east band between them takes the
intensity pins.

The macros are found by master (``aic_tile``, ``fakeram_256x64``,
``fakeram_256x128``) and ordered by the first index in their instance names.
The script stops when it does not find exactly 12, 8 and 2 of them.
``place_macro`` moves each macro onto the routing tracks of its pins, which
shifts an R180 tile by up to 24 nm against the R0 tile below it.

Sizes
-----

The die follows from the tile's outline, the SRAM footprints and a few
settings at the top of ``floorplan.tcl``. The table gives each size with its
derivation and its value for the tile of 52.272 x 107.190 um and the current
top netlist.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Item
     - Value
     - Derivation
   * - tile channel
     - 10.0 um
     - setting, below the specification's limit of 12 um; after track
       snapping between 9.972 and 10.044 um
   * - spine
     - 10.044 um
     - setting of 10.0 um, the same limit, after track snapping
   * - tile array
     - 363.63 x 224.38 um
     - six tiles and five channels wide, two tiles and the spine high
   * - row halo
     - 2.16 um
     - ``floorplan(macro_halo)``, around every macro
   * - core height
     - 224.64 um
     - the largest of the array (plus 0.1 um for track snapping), the
       line-buffer column (four line buffers and six halos) and the bank
       column, rounded up to two rows
   * - line-buffer channel
     - 2.592 um
     - the width that brings the two bands to the target utilization,
       on a 0.432 um grid and at least one halo
   * - west channel, east channel
     - 2.16 um each
     - settings, rows beside column B and beside the banks for buffers
   * - west strip
     - 47.09 um
     - two 16.72 um line buffers, the line-buffer channel, the west channel
       and four halos, rounded up to a 0.432 um grid
   * - east strip
     - 23.18 um
     - one 16.72 um bank, the east channel and two halos, rounded to a site
   * - west band
     - 44.928 x 43.200 um
     - the west strip less the array's halo, between the line-buffer pairs'
       halos (224.64 um less four line buffers and six halos, 43.68 um),
       trimmed to whole rows and sites
   * - east band
     - 21.006 x 51.840 um
     - the east strip less the array's halo, between the banks' halos
       (224.64 um less two banks and two halos, 52.32 um), trimmed
   * - die margin
     - 2.16 um
     - setting, between the core and the die on every side
   * - die
     - 438.264 x 228.960 um
     - core plus the margins; aspect 1.91:1

You do not change ``floorplan.tcl`` for a new tile outline, since every size
above is recomputed from the ``aic_tile`` master.

Logic regions and fences
------------------------

The top's logic regions are the core less the tiles, the SRAMs with their
halos and the channels. The channels are the tile channels, the spine, the
line-buffer channel and the west and east channels beside the SRAM columns,
which are kept for the broadcast, load-bus, repair, hold and clock buffers.
That leaves the two bands.

Each band is an exclusive fence (``west_logic``, ``east_logic``). The units
listed in ``floorplan(east_units)`` (register core, set loader, output stage)
are fenced into the east band, and every other top cell into the west band.
The units are kept apart in synthesis, so their cells carry the unit's name.
Both placers keep a fence's cells inside it and every other cell outside,
so the cells that repair and the clock tree add later join no fence and are
legalized in the channels and the spine. Before each legalization,
``flow/fences.tcl`` adds the new cells that stand inside a band to its fence.
Note that each fence must be a single rectangle: the global placer spreads a
fence's cells over the bounding box of its boxes.

Utilization is the area of the fenced cells over the area of the bands,
with every flip-flop counted at the size of its scan twin and taps left out.

.. list-table::
   :header-rows: 1

   * - Band
     - Area
     - Cells at the floorplan
     - Utilization at the floorplan
     - Utilization placed
   * - west
     - 1,940.9 um2
     - 1,184.7 um2
     - 61.0%
     - 65.7%
   * - east
     - 1,089.0 um2
     - 393.7 um2
     - 36.2%
     - 41.8%
   * - both
     - 3,029.8 um2
     - 1,578.4 um2
     - 52.1%
     - 57.1%

The floorplan columns come from the run record of ``top_global_place_1``
(section Utilization) and the placed column from run ``top_place_3``, both on
the netlist before the registered credit loop. The target of 52% is met over
both bands. The east band is sparse because its height is what the two banks
leave of the core and only the units that work with the banks belong there.
The placed figures include the buffers that joined a fence, and another 471
um2 of buffers and ties stood outside the bands. Routed in run ``closure_2``,
the top reads 73.8% in the west band, 48.2% in the east band and 64.6% over
both, with 552.7 um2 of cells outside the bands.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position
   * - ``clk``, then ``rst_n``
     - south
     - M5
     - 2 um from the core's southwest corner, 0.96 um apart
   * - ``reg_*``, ``scan_en``, ``test_mode``, ``scan_in[26:24]``,
       ``scan_out[26:24]``
     - south
     - M5
     - from 2 um east of ``clk`` to the west edge of the array
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - south
     - M5
     - below the array, each below its own tile
   * - ``pix_*``
     - west
     - M4
     - within the west band
   * - ``img_*``
     - east
     - M4
     - within the east band

The pins keep four tracks apart. ``pins.tcl`` reads the bands from the placed
macros, so it gives the same edges when the global placement stage runs it
again. The tiles' scan ports are spread below the array because mode func
times them at the core clock with a budget of 377 ps, which leaves no time
for a wire from the southwest corner to the east end of the array.

Channels and taps
-----------------

Rows fill the whole core and are cut around every macro by the row halo, so
no cell sits within 2.16 um of an SRAM or a tile. Rows in the tile channels
and the spine are about 5.7 um across. The floorplan stage places a tap
(TAPCELL_ASAP7_75t_L) every 25 um along the rows and one at each end of every
row piece, against the kit's rule that every cell lies within 30 um of a tap.

The tie cells that hold tile 0's ``sum_in`` at zero are left unplaced by the
floorplan stage, because repair_tie_fanout puts them on their load pins, in
the tile's halo, where no rail reaches them. The placers put them in the east
channel.

Power grid
----------

The grid has one core grid for the whole block, one macro grid over every SRAM
and one over every tile. M8 and M9 carry only power.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of a VDD and VSS pair
     - Where
   * - M1, M2
     - horizontal
     - 0.018 um
     - every row
     - on the rows
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um
     - logic regions and channels
   * - M5
     - vertical
     - 0.216 um
     - 2.16 um
     - over every SRAM, to its M4 supply pins
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
     - everywhere but the tiles
   * - M6
     - horizontal
     - 0.288 um
     - 1.35 um
     - over the tiles, to their M5 supply pins
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
     - everywhere but the tiles
   * - M7
     - vertical
     - 0.544 um
     - 5.4 um
     - over the tiles
   * - M8
     - horizontal
     - 1.6 um
     - 5.4 um
     - from the core's bottom edge to about 2 um below the tile array's top
       edge
   * - M9
     - vertical
     - 1.6 um
     - 5.4 um
     - everywhere, with the block's supply pins

The M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias one of
0.114 um, because pdngen's default arrays break the deck's cut spacing. M8 and
M9 get the extraction rules' resistance (``set_layer_rc``), without which
``analyze_power_grid`` stops with PSM-0021. The script must run in a session
that has read the Liberty files, as the flow's stages do, because
``set_layer_rc`` takes its units from them.

M8 and M9 carry only power, so they run at 5.4 um (``pdn(mesh_pitch)`` in
``flow/aic_top.cfg.tcl``) over the core, which costs no signal track. A bump
pad of 16 um then covers two or three straps of each net in both directions.
The M8 pairs are shifted so that the edges of the tile rows fall between two
straps, because an M8 strap across the end of the tile grid's M7 gets M7 to
M8 vias only a few nm high. For the same reason the last pair ends below the
array's top edge, which lies at the core's top edge, so the top 2 um of the
core has no M8.

The dense M6 and M7 over the tiles come from the way the IR-drop solver models
a hardened block. It feeds each of the tile's M5 supply straps at its midpoint
only, so the whole tile current enters the top grid along the tile's middle
and crosses the few M6 and M7 straps there. M6 therefore runs four times and
M7 twice as dense over the tiles as elsewhere.

Bump model and IR drop
----------------------

The chip feeds the block on M9 from its bumps. Each rail has a bump every
50 um in both directions. VDD bumps stand at odd multiples of 25 um from the
die's lower-left corner and VSS bumps at multiples of 50 um, so the two rails
form a checkerboard. A bump counts if its pad of 16 um lies on the die, and it
is modelled by feed points where the net's M9 straps cross its M8 straps under
the pad. For the current die that is 36 bumps with 324 points for VDD and 32
bumps with 276 points for VSS. You write the sign-off table from the pdn
stage's database with

.. code-block:: sh

   openroad -no_init -no_splash -exit -db build/aic_top/2_pdn.odb scripts/power_sources.tcl

which prints the ``sources.VDD`` and ``sources.VSS`` lines that go under
``[power]`` in ``signoff/aic_top.toml``. Set ``SOURCES_TOML`` to a file name
to have them written there as well. Run it again whenever the die or the
grid changes.

The static drop at the top must stay within 2.5% of the supply, because the
tile's own 0.5% comes on top of it. On this die no VSS bump column falls on
the west strip (the first is at x = 50 um, beside the array) or on the east
strip (the last VSS points are at x = 408 um), so both SRAM strips take their
VSS current through the horizontal M8 straps.

The drop is estimated with ``analyze_power_grid`` on the placed top (the run
record of ``top_ir``), with these feed points, the sign-off sheet resistances,
3 mW and 5 mW for the SRAMs, 7.5 mW for each 1,000 um2 of top cells and two
figures for the tile. 2.02 mW is the routed tile's sign-off power on the
workload, and 36.5 mW is its report_power at the typical corner with an input
activity of 0.2. Run the estimate in a session that has read no Liberty file.
``analyze_power_grid`` adds the power that OpenSTA finds for each instance to
the power that ``psm::set_inst_power`` gives it, and reports only the latter,
so with the Liberty files read and no workload each SRAM drew about 140 mW.

.. list-table::
   :header-rows: 1

   * - Tile power
     - VDD drop
     - VSS drop
     - Worst place
   * - 2.02 mW
     - 0.76%
     - 1.31%
     - west band, both nets
   * - 36.5 mW
     - 2.67%
     - 2.34%
     - tile 8 (VDD), tile 3 (VSS)

These figures are estimates. The 36.5 mW case is a bound, and its VDD drop is
over the limit at the tiles' centres. Sign-off takes the top's power from the
workload and adds the 3 mW and 5 mW to each SRAM's own Liberty power, which is
about 3 mW more for an SRAM clocked every cycle. With the SRAMs at twice the
figures above, the estimate reads 1.36% on VDD and 1.94% on VSS at 2.02 mW a
tile. The sign-off ``ir`` check of the routed top in run ``closure_2`` reads
1.46% on VDD and 2.06% on VSS, which are estimates as well, because they rest
on the SRAMs' power.
