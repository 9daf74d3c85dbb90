Tile synthesis settings
=======================

The tile is mapped by Yosys with ``read_slang``, Booth multipliers, carry-save
adder trees (``-arith_tree``), Kogge-Stone carry units from Yosys's own
``+/choices/kogge-stone.v``, and ABC on the LVT cells alone. ``DFFHQx4`` is
barred because it has no scan twin, so every register maps to ``DFFHQNx1`` and
the floorplan stage swaps it for ``SDFHx1``. The clock gates stay as the RTL's
``ICGx1`` instances.

The ABC script and the hierarchy were chosen on early tile RTL with an ideal
clock, no wires and the functional constraints (``constraints/aic_tile.func.sdc``)
at the slow corner. These figures come before placement, so they only rank the
choices.

.. list-table::
   :header-rows: 1

   * - ABC script
     - Modules kept apart
     - Cells
     - Area (um2)
     - Worst slack (ps)
     - Worst endpoint
   * - ``abc_speed``
     - register file, lanes, field, power
     - 23,508
     - 2,826
     - about -140
     - ``u_field/field_im[19]``
   * - ``abc_speed`` and ``-arith_tree``
     - register file, power
     - 23,309
     - 2,792
     - -56.0
     - chain sum register
   * - Yosys default, ``-D 943``
     - register file, power
     - 19,873
     - 2,500
     - -352.1
     -
   * - ``abc_map`` (``map -B 0.9``)
     - register file, power
     - 28,838
     - 3,480
     - -51.2
     -

With the lanes and the field accumulator kept apart, each lane's complex
subtraction and the four-lane sum are mapped separately from the accumulator
adder. Flattened, ``-arith_tree`` turns the eight products and the
accumulator into one carry-save tree, which gained about 125 ps on the field
path. The default ABC script trades too much delay for area. ``abc_map`` is no
faster than ``abc_speed`` here and costs 25% more area. The flow therefore
uses ``abc_speed`` (``flow/abc_speed.script``) with ``-booth -arith_tree``.

Register file and running sum
-----------------------------

``aic_tile_coef_rf`` is kept as its own module, so that its cells carry the
prefix ``u_coef_rf/`` through placement and its share of cell area can be
reported (34.2% at placement, ``reports/3_place.rpt``).

The running-sum adder was first flattened into the tile. ABC sees no input
delay, so it left the 49-bit add at 19 gate levels: 560 ps after placement
even with every gate on the path swapped to SLVT. Synthesized as a module of
its own (``aic_tile_chain``), the same adder takes about 310 ps in LVT with
ideal wires. The chain module is now kept apart as well (the run record of
tile_place_3, section Fix).

.. list-table::
   :header-rows: 1

   * - ``aic_tile_chain`` alone, ABC script
     - Cells
     - Slack to the sum registers (ps)
   * - ``abc_speed``
     - 512
     - 274.1
   * - ``abc_map``
     - 1,030
     - 368.2
   * - Yosys default, ``-D 943``
     - 420
     - 7.2

Not checked: the effect of ``-arith_tree`` on the squarers and the weight
multiplier alone, and ABC scripts with a delay target on the tile as a whole.
