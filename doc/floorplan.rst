Top floorplan and power grid
============================

``aic_top`` is a single rectangle with the twelve tiles in the middle, in two
rows of six, and a strip of SRAMs and top logic on either side. The west strip
holds the eight line buffers with the input stage, the window register file,
the register port and the sequencer. The east strip holds the two kernel
banks with the set loader, the output stage and the end of the running-sum
chain. The broadcast and load buses run along the spine between the two tile
rows, and the running sum snakes from tile 0 at the east end of the top row to
tile 11 at the east end of the bottom row.

Three scripts build it. ``flow/aic_top/floorplan.tcl`` derives the outline
from the masters that it finds in the linked netlist, places the macros and
marks the channels. ``flow/aic_top/pins.tcl`` places the ports by edge, and
runs again after the first global placement to slide them towards their
cells. ``flow/aic_top/pdn.tcl`` builds the grid. The floorplan stage adds the
taps after the floorplan script, with the row halo ``floorplan(macro_halo)``
that the floorplan also uses.

Layout
------

.. code-block:: text

   +---------+--------------------------------------------------+------+
   | LB0 LB4 | tile 5  tile 4  tile 3  tile 2  tile 1  tile 0   |bank 0|
   | LB1 LB5 |                  top row, R180                   |      |
   |  band   |=================== spine ========================| band |
   | LB2 LB6 |                 bottom row, R0                   |      |
   | LB3 LB7 | tile 6  tile 7  tile 8  tile 9  tile 10 tile 11  |bank 1|
   |southwest|                                                  |      |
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
column holds a pair at the top of the core and a pair above the southwest
band. The band between the pairs lies near the spine's height and takes the
pixel pins, the input stage and the window register file. The banks stand R0
at the east edge, bank 0 at the top, with their pins towards the array, and
the band between them takes the intensity pins and the output stage.

The macros are found by master (``aic_tile``, ``fakeram_256x64``,
``fakeram_256x128``) and ordered by the first index in their instance names.
The script stops when it does not find exactly 12, 8 and 2 of them.
``place_macro`` moves each macro onto the routing tracks of its pins, which
shifts an R180 tile by up to 24 nm against the R0 tile below it.

Sizes
-----

The die follows from the tile's outline, the SRAM footprints and a few
settings at the top of ``floorplan.tcl``. The table gives each size with its
derivation and its value for the current tile outline (50.436 x 108.0 um, from
the tile's floorplan settings) and the trial top netlist.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Item
     - Value
     - Derivation
   * - tile channel
     - 10.0 um
     - setting, below the specification's limit of 12 um; after track
       snapping 10.008 um
   * - spine
     - 10.0 um
     - setting, the same limit; after snapping 10.056 um
   * - tile array
     - 352.62 x 226.0 um
     - six tiles and five channels wide, two tiles and the spine high
   * - row halo
     - 2.16 um
     - ``floorplan(macro_halo)``, around every macro and around the array
   * - southwest band
     - 12.96 um
     - setting, 48 rows for the register port, sequencer and reset
       synchronizers at the southwest corner
   * - core height
     - 226.26 um
     - the largest of the array (plus 0.1 um for track snapping), the
       line-buffer column (southwest band, four line buffers and seven
       halos) and the bank column, rounded up to two rows
   * - line-buffer channel
     - 4.32 um
     - the area that 52% asks for, less the fixed strips, clamped to a
       minimum of 4.32 um; it holds the staging registers and the hold
       buffers of both line-buffer columns
   * - west channel, east channel
     - 2.16 um each
     - settings, a band of rows beside column B and beside the banks
   * - west strip
     - 48.82 um
     - two 16.72 um line buffers, the line-buffer channel, the west channel
       and four halos, rounded up to a 0.432 um grid
   * - east strip
     - 23.22 um
     - one 16.72 um bank, the east channel and two halos, rounded to a site
   * - line-buffer band
     - 30.18 um
     - core height less the southwest band, four line buffers and seven
       halos
   * - bank band
     - 53.94 um
     - core height less two 84 um banks and two halos
   * - die margin
     - 2.16 um
     - setting, between the core and the die on every side
   * - die
     - 428.98 x 230.58 um
     - core plus the margins; aspect 1.86:1

The die comes to 2:1 only through the tile's aspect. With the strips as they
are, a tile of 52.38 x 103.95 um (the same area as now) gives a die of
440.64 x 222.48 um (1.98:1), and the first estimate of 54 x 105 um gives
450.36 x 224.64 um (2.00:1). You do not
change ``floorplan.tcl`` for a new tile outline, since every size above is
recomputed from the ``aic_tile`` master.

Utilization of the logic regions
--------------------------------

The logic regions are the core less the tile array (channels and spine
included) and less every SRAM, each grown by the row halo. Utilization is the
area of the top's own cells over that area, with every flip-flop counted at
the size of its scan twin, since the scan swap follows the floorplan script.
Taps are left out. The script prints both figures.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Top cells
     - Cell area
     - Logic regions
     - Utilization
   * - trial synthesis of the top RTL (tile as a black box)
     - 8,090
     - 1,375 um2
     - 4,757 um2
     - 28.9%
   * - estimate of 16,000 cells at 0.12 um2
     - 16,000
     - 1,920 um2
     - 4,757 um2
     - 40%

The target of 52% is not reached. The SRAM columns fix the strips' widths,
and the tile array fixes their height, so the free bands beside the SRAMs
already come to about 2,800 um2. The line-buffer channel is therefore at its
minimum, and only a larger netlist widens it. The hold buffers at the SRAM
pins (about five for each input, so about 4,300 cells) and the clock tree come
on top of the synthesized cells and fill part of the difference.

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
   * - ``reg_*``, ``scan_*``, ``test_mode``
     - south
     - M5
     - from 2 um east of ``clk`` to the west edge of the array
   * - ``pix_*``
     - west
     - M4
     - within the line-buffer band
   * - ``img_*``
     - east
     - M4
     - within the bank band

The pins keep four tracks apart. ``pins.tcl`` reads the bands from the placed
macros, so it gives the same edges when the global placement stage runs it
again.

Channels and taps
-----------------

Each tile channel and the spine carry a soft placement blockage. OpenROAD's
global placer and legalizer do not honour soft blockages, so in a trial 208
of the 8,090 top cells, 93 of them flip-flops, ended up in the channels and
the spine. Hard blockages made the legalizer fail on such cells, and partial
blockages made global placement diverge, so the soft ones stay as a record of
the intent.

Rows fill the whole core and are cut around every macro by the row halo, so
no cell sits within 2.16 um of an SRAM or a tile. Rows in the channels and the
spine are about 5.7 um across. The floorplan stage places a tap
(TAPCELL_ASAP7_75t_L) every 25 um along the rows and one at each end of every
row piece, against the kit's rule that every cell lies within 30 um of a tap.
The sign-off tap check has not yet been run on a placed top.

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
     - 10.8 um
     - everywhere
   * - M9
     - vertical
     - 1.6 um
     - 5.4 um over the strips, 10.8 um over the array
     - everywhere; the block's supply pins

The M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias one of
0.114 um, because pdngen's default arrays break the deck's cut spacing. M8 and
M9 get the extraction rules' resistance (``set_layer_rc``), without which
``analyze_power_grid`` stops with PSM-0021. The script must run in a session
that has read the Liberty files, as the flow's stages do, because
``set_layer_rc`` takes its units from them.

A 256x64 macro draws 3 mW on 16.72 x 42 um, over 4 W/mm2, which is why M9
runs at twice the density over the strips. The dense M6 and M7 over the tiles
come from the way the IR-drop solver models a hardened block. It feeds each of
the tile's M5 supply straps at its midpoint only, so the whole tile current
enters the top grid along the tile's middle. With M6 at 5.4 um over the tiles,
the M5 straps alone took 1.8% of drop, and with M6 at 1.35 um and M7 at 5.4 um
the total fell to below 0.9%.

Bump model and IR drop
----------------------

The chip feeds the block on M9 from its bumps. Each rail has a bump every
50 um in both directions. VDD bumps stand at odd multiples of 25 um from the
die's lower-left corner and VSS bumps at multiples of 50 um, so the two rails
form a checkerboard. A bump counts if its pad of 16 um lies on the die, and it
is modelled by feed points where the net's M9 straps cross its M8 straps under
the pad. For the current die that is 32 bumps with 98 points for VDD and 32
bumps with 60 points for VSS. You write the sign-off table from the pdn
stage's database with

.. code-block:: sh

   openroad -no_init -no_splash -exit -db build/aic_top/2_pdn.odb scripts/power_sources.tcl

which prints the ``sources.VDD`` and ``sources.VSS`` lines that go under
``[power]`` in ``signoff/aic_top.toml``. Set ``SOURCES_TOML`` to a file name
to have them written there as well. Run it again whenever the die changes.

The static drop at the top must stay within 2.5% of the supply, because the
tile's own 0.5% comes on top of it. ``analyze_power_grid`` was run on the
floorplan with these feed points, the sign-off sheet resistances and assumed
powers. The tile abstract came from the tile's power-grid stage, before its
placement. All figures are estimates.

.. list-table::
   :header-rows: 1

   * - Load
     - Assumed power
   * - each tile
     - 15 mW (10 mW from the trial tile netlist without clock tree or wires)
   * - each line buffer, each bank
     - 3 mW, 5 mW
   * - top cells
     - 7.5 mW for each 1,000 um2 of cells
   * - total
     - 224 mW

.. list-table::
   :header-rows: 1

   * - Net
     - Worst drop
     - Where
   * - VDD
     - 0.88% (6.2 mV)
     - the tiles of the top row
   * - VSS
     - 0.82% (5.7 mV)
     - the tiles

The drop scales with the tiles' power. At 30 mW a tile (404 mW in all) it was
1.78% on VDD and 1.63% on VSS. Current density was not checked.
