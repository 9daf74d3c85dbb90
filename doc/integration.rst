Integration guide
=================

``aic_top`` is a hard macro of 438.264 x 228.960 um in ASAP7. It holds twelve
hardened ``aic_tile`` blocks in two rows of six, eight ``fakeram_256x64`` line
buffers in a strip along its west edge and two ``fakeram_256x128`` kernel banks
along its east edge. Mask pixels enter on the west edge, intensity leaves on
the east edge, and the clocks, resets, register port and scan ports sit on the
south edge. The core clock ``clk`` runs at 943 ps, the register-port clock
``reg_clk`` at 4.0 ns, asynchronous to it. Signals are routed on M2 to M7, and
M8 and M9 carry the block's power mesh. The block has one
supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal.

The chip places 32 copies side by side and sees each copy only through the
hand-off folder and the documents. The ports and their behaviour are in the
interface description, the arithmetic and the schedule in the specification,
and the internal floorplan in the floorplan guide.

Release 1.1 and 1.1.1
---------------------

Release 1.1 adds one read-only register, ``SATURATED`` at 0x008: bits 25:0
count the intensity values of the current swath, or of the last one once
``RUNNING`` is low, that were clamped to 65,535; bits 31:26 read as 0. An
accepted ``START`` and a core reset clear it, a register-port reset alone
keeps it, and a write to it is dropped without an error. Release 1.0.1 reads
0x008 as unmapped and sets ``ADDRESS_UNMAPPED``. The interface description,
section Register map, and the specification, section Saturated count, give
the rule in full. Software reads it after ``RUNNING`` falls and repeats a
swath with a larger output shift when it is not zero.

The change is an ECO on release 1.0.1's routed top. The ports, pins, pin
order, outline, obstruction, power grid, tiles and SRAMs do not change, and
the block keeps the design name ``aic_top``. Release 1.1.1 has the same
function and places the change's cells again, where the wires around them
leave their pins free. The hand-off of release 1.1.1 is
``build/aic_top_eco1/handoff/`` (``make LEVEL=aic_top_eco1 change-handoff``),
with the same files as the top's folder described in section Hand-off views;
its ``aic_top.lef`` equals release 1.0.1's byte for byte, so the pin tables
below stand. Its Liberty views differ from release 1.0.1's in the area, the
clock tree path figures, the pin capacitance of 18 pins by at most
0.46 fF, and timing arcs by at most 7.6 ps on ``img_data`` at SS and by
47.6 ps on the setup arcs of the static inputs ``test_mode`` and
``rst_n``.

The changed top of release 1.1.1 is signed off: in run ``release_7`` it
passed all 31 checks of the sign-off command under the release bars, timing,
DRC, LVS, equivalence, the frozen-design check and the change's goals among
them, and every project script passed on it.

The figures in the sections below are release 1.0.1's top, from run
``release_3``. Those that the change moves were measured on the changed top
in ``release_7``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1.1 (``release_7``)
   * - setup at SS, sign-off; flat
     - +20.5 ps; +14.6 ps
     - +18.5 ps; +12.2 ps
   * - hold at FF, sign-off; flat
     - +4.0 ps; +4.0 ps
     - +4.0 ps; +4.0 ps
   * - mean arrival of ``clk`` at the top's own registers, SS, TT, FF
     - 447.0, 353.4, 303.2 ps
     - 447.7, 354.1, 304.0 ps
   * - port registers' largest distance from that mean, FF
     - 42.4 ps
     - 43.8 ps
   * - insertion and skew over every flip-flop, SS
     - 521.8 ps, 66.8 ps
     - 523.9 ps, 68.9 ps (29,262 flip-flops)
   * - insertion and skew over every flip-flop, FF
     - 381.1 ps, 75.2 ps
     - 381.6 ps, 76.2 ps
   * - Liberty ``max_clock_tree_path`` of ``clk``, rise and fall, SS
     - 475.8, 520.0 ps
     - 477.9, 522.2 ps
   * - Liberty ``max_clock_tree_path`` of ``clk``, rise and fall, FF
     - 352.8, 381.0 ps
     - 353.8, 382.1 ps
   * - views against flat timing, largest error, setup SS and hold FF
     - +19.4 ps, +15.5 ps
     - +19.4 ps, +15.5 ps
   * - the top's own placed cells, cell area
     - 15,490, 2,508.4 um2
     - 15,701, 2,536.9 um2
   * - IR drop, power on the workload (estimates)
     - 2.059%, 93.43 mW
     - 2.054%, 93.43 mW
   * - scan chain 25: flip-flops, ``scan_out`` against ``scan_in``
     - 1,256, true
     - 1,283, inverted (``make scan-shift``)
   * - flip-flops on scan chains; a full load
     - 29,321; 1,256 cycles, 12.56 us at 100 MHz
     - 29,348; 1,283 cycles, 12.83 us at 100 MHz
   * - mode ``shift``, hold at FF
     - +4.0 ps
     - +4.0 ps

The ``min_clock_tree_path`` figures, the mean midpoint over every flip-flop,
every ``reg_clk`` figure and the hand-off timing's agreement with sign-off
(within 0.001 ps in all 12 rows) are the same in both releases. The
per-port slacks in section Port budgets were not measured again on the
changed top; its sign-off met every budget.

Runs behind the figures
-----------------------

Every figure below names the run that produced it. The runs are kept in the
table of runs under ``runs/``. When a new run replaces them, you update the
tables of this guide and the pin table, which is generated.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - What it is
   * - ``release_3``
     - ``aic_top``
     - the top built from RTL at commit 9c836b7 through both ECO rounds, its
       whole sign-off run with the release bars at the same commit (30 checks
       passed), the project's own checks, and the hand-off views and plain
       SDC written from its final database
   * - ``release_3``
     - ``aic_tile``
     - the tile built in the same run, whose layout, netlist, parasitics and
       views enter the top, and its sign-off with the release bars (28 checks
       passed)

Run ``release_3`` is one ``make signoff RELEASE=1`` of both levels from RTL
at commit 9c836b7. The tile is byte for byte the tile of release 1.0
(``release_2``). Its GDS, netlist, final database, abstract and Liberty views
are identical, and its SPEF files differ only in the date line. The top
is a new layout. Its clock tree stage mirrored 6,945 cells where
``release_2`` mirrored 6,946, and every top figure below was taken from
``release_3`` itself. The sign-off command ends with these two lines, and
``signoff/pending`` is empty.

::

    SIGNOFF PASS aic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS aic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Since the run recorded nothing, the command's ``record`` check compared its
main figures with release 1.0's, recorded under ``runs/``, and each lay
within the check's tolerance (the top's setup slack is +20.5 ps against
+22.2 ps recorded). The table now holds ``release_3``'s figures. ``make handoff-timing`` passed after each level's sign-off, and
every one of the project's own checks passed in the same run. On the tile
these checks are ``make scan-shift``, ``make four-state`` and ``make
area-report``. On the top they are the same three, ``make flat-timing`` at
both corners, ``make clock-skew``, ``make rf-report`` and ``make
view-error``, which reports the error of the views and sets no limit. The
run took 2 h 48 min (10,077 s), and ``make signoff`` ended with exit status 0
after this line:

::

    signoff: every step passed

The flat timing of both netlists passes hold at FF with +4.0 ps. The chain
end from the last tile into the output stage, which failed in ``closure_1``,
has a hold slack of +10.3 ps (section Timing on the tile's views and flat).

Figures marked *estimate* rest on the fakeram macros, which have an abstract
and a typical Liberty view only. The sign-off times every path into and out of
an SRAM with that typical view at every corner, with 10% derates on the SRAM's
own delays, and takes the SRAM's power from that view plus 3 mW for each
``fakeram_256x64`` and 5 mW for each ``fakeram_256x128``. The SRAM cells are
empty in the GDS, so DRC and LVS see them as black boxes.

Outline and pins
----------------

The abstract is a ``CLASS BLOCK`` macro with its origin at the lower-left
corner (``FOREIGN aic_top 0 0``) and no ``SYMMETRY`` statement. Signal pins
are 0.024 um wide, on M5 along the south edge and on M4 along the west and
east edges, and reach 0.084 um into the block (``clk`` and ``rst_n``
0.192 um). Neighbouring pins stand at least 0.192 um apart, four routing
tracks. The north edge has no pins.

The tables below were written by ``scripts/pin_table.py`` from the abstract
that ``make handoff`` wrote for run ``release_3``. Positions are pin centres
in um along the edge, from its west end for the south edge and from its south
end for the west and east edges. Run it again on a new abstract and replace
both tables with its output.

.. code-block:: sh

   python3 scripts/pin_table.py build/aic_top/views/aic_top.lef

.. Written by scripts/pin_table.py from build/aic_top/views/aic_top.lef of release_3

.. table:: Signal pins of aic_top, 438.264 x 228.960 um, along each edge from its west or south end

   =====  ===================  =========  =====  =========  =======  ====
   Edge   Ports                Direction  Layer  From (um)  To (um)  Pins
   =====  ===================  =========  =====  =========  =======  ====
   south  ``clk``              input      M5     4.140      4.140    1
   south  ``rst_n``            input      M5     5.100      5.100    1
   south  ``scan_en``          input      M5     6.300      6.300    1
   south  ``scan_in[26:24]``   input      M5     6.492      6.876    3
   south  ``reg_clk``          input      M5     30.876     30.876   1
   south  ``test_mode``        input      M5     31.068     31.068   1
   south  ``reg_we``           input      M5     31.260     31.260   1
   south  ``reg_wdata[31:0]``  input      M5     31.452     44.316   32
   south  ``reg_req``          input      M5     33.180     33.180   1
   south  ``reg_rdata[31:0]``  output     M5     33.372     44.508   32
   south  ``scan_out[26:24]``  output     M5     38.172     38.940   3
   south  ``reg_rst_n``        input      M5     41.820     41.820   1
   south  ``reg_addr[11:0]``   input      M5     44.700     46.812   12
   south  ``reg_ack``          output     M5     47.004     47.004   1
   south  ``scan_out[23:0]``   output     M5     51.420     410.652  24
   south  ``scan_in[23:0]``    input      M5     52.188     409.884  24
   west   ``pix_data[31:0]``   input      M4     92.700     104.028  32
   west   ``pix_valid``        input      M4     98.076     98.076   1
   west   ``pix_ready``        output     M4     98.268     98.268   1
   east   ``img_data[15:0]``   output     M4     106.140    111.132  16
   east   ``img_ready``        input      M4     107.292    107.292  1
   east   ``img_valid``        output     M4     108.828    108.828  1
   =====  ===================  =========  =====  =========  =======  ====

.. table:: Supply pins of aic_top

   =======  =====  ========  =====  ==========  ==========  ================  ================
   Net      Layer  Straps    Count  Width (um)  Pitch (um)  x (um)            y (um)
   =======  =====  ========  =====  ==========  ==========  ================  ================
   ``VDD``  M9     vertical  80     1.6         5.4         4.860 to 433.060  2.151 to 226.809
   ``VSS``  M9     vertical  81     1.6         5.4         2.160 to 435.760  2.151 to 226.809
   =======  =====  ========  =====  ==========  ==========  ================  ================

Bits of one bus are interleaved along the edge in the order that the pin
placer chose, so the table gives each bus's extent and not a bit order. The
tiles' scan ports, ``scan_in[23:0]`` and ``scan_out[23:0]``, are spread below
the tile array, each pair below its own tile, because mode ``func`` times them
at the core clock.

Edges, keep-outs and blockages
------------------------------

The abstract obstructs every metal layer from M1 to M9, and the threshold
layers, over the rectangle from (0, 0) to (438.264, 226.823). You cannot
route over the block on any layer, M8 and M9 included, because the block's
own power mesh fills both (M9 over the whole core, M8 up to the top of the
tile array). The block is fed only from
above M9, through its M9 supply straps (section Power). It has no supply pin
on an edge, so a chip grid cannot join it from the side.

The obstruction ends at y = 226.823 um, the top of the block's own shapes,
and leaves a strip 2.137 um high along the north edge open on every layer.
The other margins are covered because the pins reach those edges. Every side
keeps 2.16 um between the die edge and the block's core, with no cells in it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - What it may abut
   * - north
     - none
     - another block or the chip's cells directly, with no channel
   * - south
     - 139 pins on M5, ``clk`` 4.140 um from the southwest corner
     - a channel from which you reach the pins on M5, with the chip's clock
       spine ending at ``clk``
   * - west
     - 34 pins on M4, ``pix_*``, 92.700 to 104.028 um
     - a channel to the renderer, which the pixel budget takes as adjacent
   * - east
     - 18 pins on M4, ``img_*``, 106.140 to 111.132 um
     - a channel towards the comparator

Two copies placed side by side put one copy's intensity pins against the next
copy's pixel pins, so they need a channel between them. The width of that
channel is yours to set. The block gives you no figure for it.

Orientation
-----------

The block was built and signed off at R0. The abstract has no ``SYMMETRY``
statement, so a placer keeps it at R0 unless you place it in another
orientation yourself. Mirroring keeps the direction of every layer, so the
layout stays legal (the top places its own hardened tiles at R0 and R180),
and the Liberty views do not depend on orientation. A rotation by 90 degrees
would turn the M4 and M5 pins and every preferred routing direction, and is
not possible.

.. list-table::
   :header-rows: 1

   * - Orientation
     - South-edge pins
     - ``pix_*``
     - ``img_*``
     - ``clk``
   * - R0, as signed off
     - south
     - west
     - east
     - southwest corner
   * - MY
     - south, in reverse order
     - east
     - west
     - southeast corner
   * - MX
     - north
     - west
     - east
     - northwest corner
   * - R180
     - north, in reverse order
     - east
     - west
     - northeast corner

Under MY a position ``x`` becomes ``438.264 - x``, and under MX a position
``y`` becomes ``228.960 - y``. Under MX or R180 the open strip of the
obstruction moves to the south edge. Three things change with a mirrored
copy and were not checked. The clock pin leaves the corner where the chip's
spine ends, the renderer and comparator must move to the mirrored sides, and
the bumps fall elsewhere against the M9 straps, so the IR-drop figure no
longer applies (section Power).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge, layer
     - Mode ``func``
     - Mode ``shift``
     - Pin capacitance, SS
   * - ``clk``
     - south, M5, x = 4.140 um
     - 943 ps
     - 10 ns
     - 4.96 fF
   * - ``reg_clk``
     - south, M5, x = 30.876 um
     - 4.0 ns, asynchronous to ``clk``
     - 10 ns
     - 4.41 fF

The chip's clock spine ends at the block's southwest corner, beside the
renderer, and the specification limits the insertion to 600 ps and the skew to
100 ps over every flip-flop, tile flip-flops included. The port budgets below
count from the mean clock arrival at the top's own registers, so that mean is
the insertion delay against which you balance the renderer's launch registers
and the comparator's capture registers. The port registers themselves lie
within the port skew of that mean.

.. list-table::
   :header-rows: 1

   * - Figure, ``clk``
     - SS
     - TT
     - FF
     - Run
   * - mean arrival at the top's own registers, the budgets' reference
     - 447.0 ps
     - 353.4 ps
     - 303.2 ps
     - ``release_3``, sign-off
   * - port registers' largest distance from that mean
     - 25.8 ps
     - 36.4 ps
     - 42.4 ps
     - ``release_3``, sign-off
   * - mean midpoint over every flip-flop, tiles included
     - 452.2 ps
     -
     - 320.3 ps
     - ``release_3``, ``make clock-skew``
   * - insertion, latest late arrival over every flip-flop
     - 521.8 ps
     -
     - 381.1 ps
     - ``release_3``, ``make clock-skew``
   * - skew over every flip-flop
     - 66.8 ps
     -
     - 75.2 ps
     - ``release_3``, ``make clock-skew``
   * - Liberty ``min_clock_tree_path``, rise and fall
     - 387.3, 426.5 ps
     -
     - 267.1, 272.9 ps
     - ``release_3``, hand-off views
   * - Liberty ``max_clock_tree_path``, rise and fall
     - 475.8, 520.0 ps
     -
     - 352.8, 381.0 ps
     - ``release_3``, hand-off views

.. list-table::
   :header-rows: 1

   * - Figure, ``reg_clk``
     - SS
     - TT
     - FF
     - Run
   * - mean arrival at its registers, the budgets' reference
     - 166.4 ps
     - 131.7 ps
     - 113.2 ps
     - ``release_3``, sign-off
   * - insertion, latest late arrival
     - 182.2 ps
     -
     - 123.9 ps
     - ``release_3``, ``make clock-skew``
   * - Liberty clock tree path, min and max
     - 142.2 to 172.2 ps
     -
     - 100.6 to 113.1 ps
     - ``release_3``, hand-off views

The Liberty's clock tree paths of ``clk`` give the earliest and the latest
clock arrival of the whole block, tiles' flip-flops included, so balance
against the mean arrival above and not against them. The timing model picks
the sinks with the earliest and the latest whole latency, a tile's own tree
included, but writes only the arrival at the sink's pin. The views step
therefore replaces each clock tree path with the whole latency that
``report_clock_latency -include_internal_latency`` gives without derates. In
``release_3`` it corrected the SS minimum, rise and fall, and left the fast
and typical views and the tile's views as written. Without the
correction the views of ``closure_2`` gave an FF maximum of 245.0 ps against
354.1 ps flat and an SS minimum of 285.1 ps against 392.2 ps, because the
chosen sink was a tile's clock pin.

The Liberty figures carry no derates, since the model sets the SDC's derates
aside, while ``make clock-skew`` keeps them. ``make view-error`` compares
them, without derates on either side, with the flat arrivals at every register
clock pin of ``clk``, the tiles' flip-flops and the SRAMs included (rising
edge, databases of ``release_3``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Liberty min
     - flat earliest
     - Liberty max
     - flat latest
   * - SS
     - 387.3 ps
     - 390.1 ps
     - 475.8 ps
     - 475.8 ps
   * - FF
     - 267.1 ps
     - 267.1 ps
     - 352.8 ps
     - 353.4 ps

The Liberty figures lie up to 2.8 ps below the flat arrivals, at the
corrected SS minimum. That difference was not traced.

The data arcs of the views were written with propagated clocks and already
hold the whole latency, so time the chip with propagated clocks. With an ideal
clock at the block's pin, a timer takes the clock-tree-path figure off every
arc, and that figure is not the latency of the port registers.

Port budgets
------------

The block was closed against the budgets below, which the SDC of each mode
sets and the specification's limits hold. Every input and output delay counts
from the mean clock arrival of the previous section (``at_mean_arrival``).
Both modes drive every input with a BUFx2_ASAP7_75t_L, load every output with
10 fF, take 28 ps of setup and 10 ps of hold uncertainty on each clock, derate
cells and nets by 5% early and late, and limit the slew of every pin to
120 ps, block pins included.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mode ``func``, min and max
     - Mode ``shift``, min and max
   * - ``pix_valid``, ``pix_data`` in; ``pix_ready`` out
     - ``clk``
     - 0 and 377 ps
     - 0 and 4.0 ns
   * - ``img_ready`` in; ``img_valid``, ``img_data`` out
     - ``clk``
     - 0 and 472 ps
     - 0 and 4.0 ns
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` in; ``reg_ack``,
       ``reg_rdata`` out
     - ``reg_clk``
     - 0 and 1.8 ns
     - 0 and 4.0 ns
   * - ``scan_in[25:0]`` in; ``scan_out[25:0]`` out
     - ``clk``
     - 0 and 377 ps
     - 0 and 4.0 ns
   * - ``scan_in[26]`` in; ``scan_out[26]`` out
     - ``reg_clk``
     - 0 and 377 ps
     - 0 and 4.0 ns
   * - ``rst_n``
     - ``clk``
     - at most 943 ps to the synchronizer, no hold check
     - at most 10 ns, no hold check
   * - ``reg_rst_n``
     - ``reg_clk``
     - at most 4.0 ns to the synchronizer, no hold check
     - at most 10 ns, no hold check
   * - ``scan_en``, ``test_mode``
     -
     - held at 0
     - held at 1

The crossings between ``clk`` and ``reg_clk`` inside the block are bounded by
one core period (943 ps in ``func``, 10 ns in ``shift``) and have no hold
check, so you treat the two clocks as asynchronous.

The hand-off Liberty views are timing models of the routed block at each
corner, written from the ``func`` constraints without the driving cell, so
that your own driver is counted once. The scan controls are left free, so the
views also hold the scan arcs. The table gives the worst value of each group
of pins, with clock-to-output at 10 fF, read between the table's 5.76 and
11.52 fF points. A negative setup means that data may arrive after the clock
edge at the pin, because the register sees that edge later through the
block's tree. Hold values of 220 to 315 ps show what an unbalanced neighbour
would cost. A renderer clocked at the block's pin would need that much delay
on every pixel wire.

.. list-table:: Liberty arcs, ``release_3`` hand-off views
   :header-rows: 1

   * - Pins
     - Clock
     - Arc
     - SS
     - FF
   * - ``pix_valid``, ``pix_data``
     - ``clk``
     - setup, hold
     - -169.1, 287.7 ps
     - -155.7, 226.1 ps
   * - ``img_ready``
     - ``clk``
     - setup, hold
     - -84.0, 226.5 ps
     - -141.2, 223.7 ps
   * - ``pix_ready``
     - ``clk``
     - clock to output
     - 622.9 ps
     - 389.0 ps
   * - ``img_valid``, ``img_data``
     - ``clk``
     - clock to output
     - 667.9 ps
     - 447.4 ps
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - setup, hold
     - 95.7, 99.1 ps
     - 35.5, 75.7 ps
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - clock to output
     - 412.4 ps
     - 253.2 ps
   * - ``rst_n``
     - ``clk``
     - setup
     - 320.9 ps
     - 130.3 ps
   * - ``reg_rst_n``
     - ``reg_clk``
     - setup
     - 95.7 ps
     - 37.2 ps
   * - ``scan_in[25:0]``
     - ``clk``
     - setup, hold
     - -189.5, 313.4 ps
     - -153.9, 233.6 ps
   * - ``scan_in[26]``
     - ``reg_clk``
     - setup, hold
     - -22.8, 55.9 ps
     - -28.4, 50.4 ps
   * - ``scan_out[25:0]``
     - ``clk``
     - clock to output
     - 818.4 ps
     - 547.7 ps
   * - ``scan_out[26]``
     - ``reg_clk``
     - clock to output
     - 385.6 ps
     - 235.1 ps
   * - ``scan_en``
     - ``clk``
     - setup
     - 3,085.0 ps
     - 1,642.0 ps
   * - ``test_mode``
     - ``clk``
     - setup
     - 979.2 ps
     - 433.6 ps

Input capacitances at SS are 0.71 to 5.04 fF on ``pix_data`` and at most
4.96 fF on any other input (``clk``). The views carry no ``max_transition``
and no ``max_capacitance``, so the 120 ps slew limit at the block's pins is
yours to apply. ``scan_en`` must settle about 3.1 ns before a ``clk`` edge
at SS, which the 10 ns shift period allows and the core clock does not.

Power
-----

The M8 and M9 mesh carries only power. M9 covers the whole core and M8 the
core up to the top of the tile array. Below it the block has M5, M6 and M7
straps over its logic, denser M6 and M7 over the tiles and M5 straps over the
SRAMs (the floorplan guide, section Power grid).

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Strap width
     - Pitch of a VDD and VSS pair
     - Extent
   * - M9
     - vertical
     - 1.6 um
     - 5.4 um
     - the whole core, as the block's supply pins
   * - M8
     - horizontal
     - 1.6 um
     - 5.4 um
     - the core up to the top of the tile array, pairs placed so that no
       strap crosses a tile row's edge

The sign-off feeds the block at ideal supplies under an assumed bump array.
Each rail has a bump every 50 um in both directions. VDD bumps stand at odd
multiples of 25 um from the die's lower-left corner and VSS bumps at multiples
of 50 um, so the rails form a checkerboard. A bump counts if its 16 um pad
lies on the die, and it feeds the block at every crossing of its net's M9 and
M8 straps under the pad. ``scripts/power_sources.tcl`` writes these feed
points into ``signoff/aic_top.toml`` from the power-grid database.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps
     - Feed points
   * - ``VDD``
     - 36
     - 324
   * - ``VSS``
     - 32
     - 276

The specification allows 3% of static IR drop per rail and shares it as 2.5%
at the top and 0.5% inside a tile, because the two drops add. The sign-off
takes the bump pads as ideal supplies, so the 3% covers the block from its
bump pads down and nothing above them.

.. list-table::
   :header-rows: 1

   * - Rail
     - Top, ``release_3``
     - Tile, ``release_3``
     - Sum
     - Limit
   * - ``VDD``
     - 1.459% (10.2 mV), *estimate*
     - 0.304% (2.13 mV)
     - 1.76%, *estimate*
     - 3%
   * - ``VSS``
     - 2.059% (14.4 mV), *estimate*
     - 0.323% (2.26 mV)
     - 2.38%, *estimate*
     - 3%

The sums add the worst points of both levels, which lie in different places,
so they bound the drop from above. The worst top drops are in the southwest
corner on ``VSS`` and the northwest corner on ``VDD``. The figures hold for
that bump array only. A copy whose lower-left corner is not on the VSS bump
grid, or a mirrored copy, sees other bumps, and copies abutted at a pitch of
438.264 um each see a different offset. Rerun the IR check with the chip's
own bump positions for every offset that you use. ``power_sources.tcl``
places the bumps from the die's corner and has no setting for an offset.

.. list-table::
   :header-rows: 1

   * - Power on the workload, TT
     - Value
     - Run
   * - whole block
     - 93.4 mW, *estimate*
     - ``release_3``
   * - tiles and SRAMs within it
     - 88.1 mW, *estimate*
     - ``release_3``
   * - one tile, counted twelve times
     - 2.02 mW
     - ``release_3``
   * - the top's own clock network
     - 4.0 mW
     - ``release_3``
   * - 32 copies
     - 2.99 W, *estimate*
     - ``release_3``, times 32

The workload is the bench run ``test=workload`` at the core clock, with
activity from a simulation without cell delays, so glitch power is left out.

Resets
------

Each reset is an asynchronous input, active low, that passes a two-flop
synchronizer in its own domain on assertion and on release. Both clocks must
run while either reset is low. While both resets are high, either clock may run
slower than its rated period or stop, and the work that needs it waits. The
specification requires no order between the two, so you may assert and release
each alone or together with the other. At power-up, hold both low with both
clocks running for at least 32 cycles of ``clk`` and 8 cycles of ``reg_clk``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
   * - ``rst_n``
     - 32 cycles of ``clk`` and 4 cycles of ``reg_clk``
     - the running swath, the line buffers' state, the tiles' pipelines and
       every register of the map, not the kernel banks
   * - ``reg_rst_n``
     - 8 cycles of ``reg_clk`` and 32 cycles of ``clk``
     - the register port only

The ports may still change for 6 cycles of ``clk`` after ``rst_n`` falls and
for 4 cycles of ``reg_clk`` after ``reg_rst_n`` falls. From then on until the
reset is released, ``pix_ready`` and ``img_valid`` are low after ``rst_n``
falls, and ``reg_ack`` after ``reg_rst_n`` falls. After ``rst_n`` falls,
``reg_ack`` can still complete a request that the core finished before its
reset, up to 4 cycles of ``clk`` and 3 cycles of ``reg_clk`` later. An access
in the first cycle after a reset ends is legal and waits until the logic behind
the port is ready. The kernel banks keep their contents through a core reset,
and ``WIDTH`` and ``HEIGHT`` must be written again before a start is accepted
(the interface description, section Resets). With ``test_mode`` high the
synchronizers are bypassed.

Scan
----

Every flip-flop is on a scan chain, 29,321 in all. The block has 27 chains,
each with its own ``scan_in`` and ``scan_out`` pin and one clock. Shift runs at
100 MHz on both clocks. Drive ``scan_en`` and ``test_mode`` high in shift and
both low in mode ``func``, where ``scan_in`` may take any value and
``scan_out`` is not defined. The clock gates take their test enable from
``scan_en``.

.. list-table:: Scan chains, ``make scan-shift`` on ``release_3``
   :header-rows: 1

   * - Chains
     - Contents
     - Clock
     - Flip-flops
     - ``scan_out`` against ``scan_in``
   * - ``2k``, ``k`` = 0 to 11
     - chain 0 of tile ``k``
     - ``clk``
     - 1,113 each
     - inverted
   * - ``2k + 1``, ``k`` = 0 to 11
     - chain 1 of tile ``k``
     - ``clk``
     - 1,114 each
     - true
   * - 24
     - the top's own ``clk`` flip-flops
     - ``clk``
     - 1,255
     - inverted
   * - 25
     - the top's own ``clk`` flip-flops
     - ``clk``
     - 1,256
     - true
   * - 26
     - the register port's flip-flops
     - ``reg_clk``
     - 86
     - true

A full load takes 1,256 shift cycles, 12.56 us at 100 MHz. All 27 chains
shifted a random pattern with the right length, polarity and order. Mode
``shift`` signed off at +5.55 ns of setup at SS and +4.0 ps of hold at FF
(``release_3``). Capture with ``test_mode`` high is not a mode of the
sign-off, so its timing is not yet measured.

Hand-off views
--------------

``make handoff LEVEL=aic_tile`` and then ``make handoff LEVEL=aic_top`` build
each level's views from its routed database, copy them into
``build/LEVEL/handoff/`` and write the level's constraints there as plain SDC
files. The top's folder holds the files below. The Liberty corners are those
that the views' headers state.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Corner
   * - ``6_final.gds``
     - the top's layout with the tile's layout of ``release_3`` merged in;
       the two fakeram cells are empty
     - none
   * - ``aic_top.lef``
     - abstract with the outline, pins and obstruction
     - none
   * - ``aic_top_slow.lib``
     - timing model
     - SS, 0.63 V, 100 C
   * - ``aic_top_typical.lib``
     - timing model
     - TT, 0.70 V, 25 C
   * - ``aic_top_fast.lib``
     - timing model
     - FF, 0.77 V, 0 C
   * - ``6_final.v``
     - the top's netlist, with the tiles and SRAMs as instances of their
       masters
     - none
   * - ``6_final.spef``
     - the top's parasitics, without the tiles'
     - the kit's single RC corner, used at every corner
   * - ``aic_top.func.slow.sdc``, ``aic_top.func.typical.sdc``,
       ``aic_top.func.fast.sdc``
     - plain constraints of mode ``func``
     - SS, TT and FF, as the name says
   * - ``aic_top.shift.slow.sdc``, ``aic_top.shift.typical.sdc``,
       ``aic_top.shift.fast.sdc``
     - plain constraints of mode ``shift``
     - SS, TT and FF, as the name says
   * - ``MANIFEST``
     - the run, the commit, and each file's SHA-256 checksum with the step
       that wrote it
     - none

Note the following before you use them:

- The three Liberty views hold the same pins and the same 306 arcs, the
  typical one included.
- The top's ``MANIFEST`` of run ``release_3`` names the run as the
  ``aic_top`` build of 2026-12-25, and both ``MANIFEST`` files name commit
  9c836b70bdfa, at which both levels were built and signed off. The
  checksums in both match the files in the folders. Both folders hold the
  plain SDC files that ``make handoff`` wrote from the final databases, and
  each ``MANIFEST`` names ``make handoff-sdc`` as the step that wrote them.
- The tile's netlist, parasitics and views come from the tile's own hand-off
  folder. You need them for gate-level simulation or flat timing, not for
  placing the block. The tile's folder holds its own six plain SDC files.
- The fakeram macros have no layout in the kit. Their LEF and typical Liberty
  view are the kit's, and the memories that replace them are outside this
  block's sign-off.

Each plain SDC file holds the constraints of one mode as sign-off times them
at one corner. ``scripts/handoff_sdc.tcl`` reads that corner's libraries, the
final database and its parasitics in OpenROAD, evaluates the level's SDC of
the mode on the built clock tree, and writes what the timer then holds with
``write_sdc``. The file contains the clocks with their uncertainty, marked as
propagated, the case analysis on ``scan_en`` and ``test_mode``, the derates,
the port drive and load, the slew limit, every port delay and the
exceptions of section Port budgets. It sources no file and calls no
procedure, so any SDC reader can take it. It states its units with
``set_units -time ps -capacitance fF`` and asks for on-chip variation.

The port budgets count from the mean clock arrival, which moves with the
corner. Each input and output delay in a plain file names the clock pin of
the register nearest that mean at the file's corner as its reference pin
(``-reference_pin``), the same register that sign-off chose. Both modes use
the same registers, which are these in ``release_3``:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``aic_top``, ``clk``
     - ``aic_top``, ``reg_clk``
     - ``aic_tile``, ``clk``
   * - SS
     - ``u_window/g_stage[6].word[53]$_DFF_P_/CLK``
     - ``u_reg_port/hold_wdata[28]$_DFF_P_/CLK``
     - ``u_coef_rf/g_entry[20].value[7]$_DFF_P_/CLK``
   * - TT
     - ``u_input_stage/pack_high[12]$_DFF_P_/CLK``
     - ``u_reg_port/reg_rdata[2]$_DFF_P_/CLK``
     - ``u_coef_rf/g_entry[58].value[0]$_DFF_P_/CLK``
   * - FF
     - ``u_input_stage/write_row[11]$_SDFFE_PP0P_/CLK``
     - ``u_reg_port/reg_rdata[2]$_DFF_P_/CLK``
     - ``u_chain/sum_out[19]$_DFF_P_/CLK``

Time a plain file with the Liberty of its own corner: the kit's cell
libraries, the tile's view of that corner and the SRAMs' typical view.
Sign-off also times recovery, removal and clock gating checks, which your
timer may leave out by default. Neither level has such a check in
``release_3``, so they change none of the figures below.

If you time the views in OpenSTA, remove the condition
``when : "(ENA) + (!ENA * SE)"`` from the ``combinational_fall`` arc of
``GCLK`` in the kit's ICG cells, as sign-off does. With the kit's own
sequential libraries OpenSTA finds no clock at the gated registers in mode
``shift``, where ``scan_en`` is held at 1, and times 105 of the tile's 4,588
ends. ``make handoff-sdc`` and ``make handoff-timing`` read copies without
that condition from ``build/liberty/``. No other timer was tried.

``write_sdc`` merges commands that act alike, such as the cell and net
derates into one derate and two exceptions with the same bound into one, and
it writes the drive and load port by port. In all twelve files of
``release_3`` the result holds, after conversion from ns to ps, the same
commands as the constraints that sign-off read back from its own sessions.

``make handoff-timing LEVEL=aic_tile`` (or ``aic_top``) checks the plain
files against the sign-off of the same build, after ``make signoff``. For
each mode and corner it reads the hand-off's netlist, parasitics and plain
SDC with the Liberty files above in an OpenSTA session that sources nothing
of the sign-off command. It then compares the worst setup and hold slack with
the figures in the sign-off's ``report.json``, and the slack of every timed
end with the sign-off's own session of that mode and corner. It fails on any
difference over 1 ps, on an end that only one side times, and on a sign-off
report that is missing, cannot be read or judged another GDS. The report is
``build/LEVEL/handoff_timing/handoff_timing.rpt``. To check a copy of
another build, set ``HANDOFF_ROOT`` to the folder that holds its level
folders and ``HANDOFF_SIGNOFF`` to its sign-off folder. ``make
test-handoff-timing`` plants four faults in copies and requires the check to
fail on each for its own reason: a port delay on the worst setup path moved
by 10 ps, a sign-off hold figure moved by 10 ps, a missing sign-off report,
and the project's SDC in place of a plain one.

On the build of ``release_3`` both levels pass. The worst slacks below are
those of the plain sessions, and the sign-off's figures equal them to
0.001 ps, the resolution of the sign-off's report. Every end agrees
within the same 0.001 ps (97,971 end checks on the top, 55,056 on the tile).

.. list-table::
   :header-rows: 1

   * - Worst slack, ``release_3``
     - SS
     - TT
     - FF
   * - ``aic_top``, ``func``, setup
     - +20.502 ps
     - +161.836 ps
     - +242.815 ps
   * - ``aic_top``, ``func``, hold
     - +17.371 ps
     - +10.498 ps
     - +4.045 ps
   * - ``aic_top``, ``shift``, setup
     - +5,549.503 ps
     - +5,654.885 ps
     - +5,705.497 ps
   * - ``aic_top``, ``shift``, hold
     - +17.371 ps
     - +10.498 ps
     - +4.045 ps
   * - ``aic_tile``, ``func``, setup
     - +17.685 ps
     - +62.670 ps
     - +89.448 ps
   * - ``aic_tile``, ``func``, hold
     - +26.671 ps
     - +14.733 ps
     - +6.236 ps
   * - ``aic_tile``, ``shift``, setup
     - +5,489.150 ps
     - +5,637.962 ps
     - +5,715.473 ps
   * - ``aic_tile``, ``shift``, hold
     - +26.671 ps
     - +14.733 ps
     - +6.236 ps

Timing on the tile's views and flat
-----------------------------------

The sign-off times the top with each tile as its Liberty view. ``make
flat-timing`` times the top's netlist of ``release_3`` with twelve copies of
the tile's netlist of the same run, each with its own parasitics, with the
same constraints. Both read the SRAMs' typical view.

.. list-table::
   :header-rows: 1

   * - Worst slack, mode ``func``
     - Sign-off, tiles by their views, ``release_3``
     - Flat, ``release_3``
   * - setup, SS
     - +20.5 ps
     - +14.6 ps
   * - hold, SS
     - +17.4 ps
     - +17.4 ps
   * - setup, FF
     - +242.8 ps
     - +220.9 ps
   * - hold, FF
     - +4.0 ps
     - +4.0 ps
   * - hold inside each tile, SS
     - +26.7 ps (``release_3``, the tile alone)
     - +26.7 ps
   * - hold inside each tile, FF
     - +6.2 ps (``release_3``, the tile alone)
     - +6.2 ps

.. list-table::
   :header-rows: 1

   * - Worst slack, mode ``shift``
     - Sign-off, ``release_3``
     - Flat, ``release_3``
   * - setup, SS
     - +5,549.5 ps
     - +5,543.6 ps
   * - hold, SS
     - +17.4 ps
     - +17.4 ps
   * - setup, FF
     - +5,705.5 ps
     - +5,727.4 ps
   * - hold, FF
     - +4.0 ps
     - +4.0 ps

In mode ``func`` the paths between registers inside the tiles have the same
slack in both analyses. The flat run's worst of them at SS, +44.0 ps inside
the tiles, is the tile's own sign-off figure, and hold inside each tile stays
at the tile's own value. Hold at FF has its worst end on the same path in
both analyses, inside the window (``u_window``, ``g_stage[2].word[40]`` into
the scan input of ``g_stage[3].word[38]``).

The setup differences in mode ``func`` are on one port path, ``img_ready``
into the output stage's ``retired`` count. The SDC refers each input delay to
the clock pin of a register near the mean arrival, which the sign-off takes
over the top's own registers and the flat run over every flip-flop, tile
flip-flops included (303.2 against 320.3 ps at FF). The flat run's reference
pin sees its clock 21.9 ps later at FF (343.6 against 321.7 ps) and 5.9 ps
later at SS (485.5 against 479.6 ps), which is the whole difference to within
0.1 ps. Mode ``shift`` differs by the same amounts for the same reason, on
``img_ready`` at SS and at FF on the output ``scan_out[25]``, whose output
delay counts from the same reference pin.

The tile's views read its outputs late for hold. In ``closure_1`` the flat
run failed hold at FF by 4.2 ps on seven ends from the last tile's running
sum (``g_tile[11]``, ``sum_out``) into the output stage's ``sum_1``
register, and the worst was ``sum_out[0]`` into ``sum_1[0]``, where the
sign-off read +2.8 ps. Both analyses gave the capture clock the same
arrival (361.0 ps), but the data arrived 7.2 ps earlier in the flat run
(366.7 against 373.9 ps). The tile's fast view gives 156.8 ps from its clock
pin to ``sum_out[0]``, while the flat netlist takes about 150 ps over the
same stretch. OpenROAD's ``write_timing_model`` writes one table for each
output edge from the slower path, and the Liberty arc has no separate
minimum, so a view reads an output late for hold. On this pin the tile's
rising output is 155.7 ps alone and 164.6 ps in the view (the run record of
``closure_1``, section The chain end's hold).

To leave room for that error, the top's ECO rounds in ``release_3`` derate
the tile's early cell delays to 0.87 instead of 0.95 while they repair hold.
The sign-off and the flat run keep the SDC's derates. The chain end now
passes flat hold at FF with +10.3 ps (``make rf-report``, ``sum_out[16]``
into ``sum_1[16]``), and the sign-off reads 7.0 ps more (+17.3 ps) on the
same path.

The top's own views are written the same way. ``make view-error`` measures
their error on the databases of ``release_3``: it times the top flat and as
its own view of each corner in a one-instance wrapper, both on the views'
constraints without derates and with the port budgets counted from the
clock ports, and compares each port's worst slack (view minus flat, so a
positive figure is an optimistic view):

.. list-table::
   :header-rows: 1

   * - Ports
     - setup error, SS
     - hold error, FF
   * - ``img_data``, ``img_valid``, ``pix_ready``
     - +3.3 to +4.9 ps
     - +11.1 to +14.2 ps
   * - ``reg_rdata``, ``reg_ack``
     - +0.7 to +2.6 ps
     - +5.2 to +5.8 ps
   * - ``scan_out``
     - +6.5 ps
     - +15.5 ps
   * - ``pix_data``, ``pix_valid``, ``img_ready``, ``reg_addr``,
       ``reg_wdata``, ``reg_req``, ``reg_we``
     - 0.0 ps
     - 0.0 ps
   * - ``scan_in``
     - +19.4 ps
     - 0.0 ps
   * - ``rst_n``, ``reg_rst_n``
     - +426.9 and +105.3 ps
     - none (no hold check)

The outputs read up to 15.5 ps late for hold on the views, so allow that
margin, or time the block flat with its netlist and SPEF, when you time hold
on paths that leave this block. The reset inputs are bounded from the port
without clock latency (``set_max_delay -ignore_clock_latency``), and a
Liberty setup arc holds the block's clock latency, so that bound can't be
judged on the views. The block's sign-off and flat timing judge it on the
netlist, and the chip needs only to deliver each reset at the pin as the
section Resets says.

The shift hold figures agree at both corners, with the worst end on the same
path in both analyses, the register-port input ``reg_addr[7]`` at SS and the
window path above at FF. Flat timing reads the sequential libraries without
the clock gate's ``when`` condition, as sign-off does (section Hand-off
views).
