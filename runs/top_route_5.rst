Cause of the east band's router hot spot
========================================

The closure run of commit 82e916b (the run record of ``top_route_4``, section
Closure run on the current RTL) routed slowly: 10,360 markers after the first
pass and 1,446 after the twelfth, 3,329 of the second pass's 5,155 at the
south edge of the east band. This record finds the cause and the fix, both
from scratch probes on that run's databases (the probe scripts were not
committed, but the fix is).

Where the cells went
--------------------

The east band (x 415.1 to 436.1 um, y 88.6 to 140.4 um) holds the register
core, the set loader and the output stage. Its cell area by rows of 4.32 um,
from south to north, as a share of the rows' area:

.. list-table::
   :header-rows: 1

   * - Database
     - Row share, south to north (%)
   * - global placement
     - 36 30 38 43 40 36 40 39 45 35 31 31
   * - placement (``3_place``)
     - 43 31 45 47 51 40 51 43 49 38 33 40
   * - clock tree (``4_cts``)
     - 90 72 56 22 19 24 27 12 23 58 74 90
   * - ``top_route_3``'s clock tree (older RTL), for comparison
     - 46 36 56 55 74 50 53 51 56 43 31 37

The band was even after placement and packed against its north and south
edges after the clock tree. In the router's hot spot (x 413 to 437, y 85 to
100 um) the cell area rose from 110 um2 in ``top_route_3`` to 187 um2, of
which the output stage had 599 cells and the register core 507.

Which step moved them
---------------------

Wrapping ``detailed_placement`` in the clock tree stage to print the band's
rows before and after each call showed the whole change in the first
legalization after the tree's buffers were inserted::

    before: 45 32 46 48 53 42 53 44 53 39 35 42
    after:  86 64 53 21 18 24 26 12 21 56 71 81
    total displacement      21580.5 u
    max displacement           19.0 u

2,500 of the band's cells moved more than 2 um, every one away from the
band's middle. The tree adds only 94 buffers there. Before that call, five
members of the east fence stood partly outside it, among them
``u_set_loader/u_load_gate.u_icg`` (an ICGx5 from x 414.99 um against the
fence's 415.098). The tree swaps each clock gate for a stronger one that
keeps its origin, and a gate mirrored at the fence's west edge grows across
it. OpenROAD's detailed placer places a fence's cells one by one near where
they stand, and when one of them cannot be placed (its search starts outside
the fence), it unplaces the whole fence and places every cell again from the
fence's nearest corner (``placeGroups2`` and ``brickPlace2`` in the placer's
source). The row shares above are that fallback.

Fix
---

``join_fences`` (``flow/fences.tcl``), which every back-end stage calls
before it legalizes, now also moves each fence member that sticks out of its
fence back inside it. In the same probe the first legalization after the
tree then moved 18 cells back, and::

    fences: 18 fence cells moved back inside their fence
    before: 45 32 46 48 53 42 53 44 54 39 35 42
    after:  45 32 46 48 53 42 53 45 53 39 35 42
    total displacement        868.5 u

The back-end stages' stamps had not listed ``flow/fences.tcl`` among their
inputs, although ``flow/backend.tcl`` sources it; they do now.

The top rebuilt from placement with the fix
-------------------------------------------

The same RTL and flow otherwise (commit 0e145a8), from placement on:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (SS)
     - Hold (FF)
     - Note
   * - placement (``top_place_6``)
     - +36.5 ps
     - -3.8 ps, ideal clocks
     - 12,698 standard cells
   * - clock tree (``top_cts_4``)
     - +15.9 ps
     - +2.2 ps
     - 14,969 standard cells. 14 slew misses on estimated wires, against
       210 in ``top_cts_3``

Detailed routing markers after each pass (``DRT-0199``):

.. list-table::
   :header-rows: 1

   * - Run
     - pass 0
     - pass 1
     - pass 2
   * - ``top_route_1`` (older RTL)
     - 5,303
     - 858
     - 871
   * - closure run of commit 82e916b
     - 10,360
     - 5,155
     - 4,721
   * - with the fix
     - 5,280
     - 1,025
     - 760

The first pass took 7 min 47 s against 13 min 25 s before.

Routing, ECO rounds and finish
------------------------------

The routing stage reached 0 markers after its seventh pass (5,280, 1,025,
760, 36, 4, 4, 0) in 28.8 minutes, the whole stage included, with no
global-route overflow. Figures from the stage reports (SS setup, FF hold,
extracted wires from the routing stage on):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Slew misses
     - Router markers
     - Note
   * - routing
     - +52.7 ps
     - -17.8 ps, 75 ends
     - 53, the worst 104.8 ps over its limit
     - 0
     - hold misses on ``img_ready`` into the output stage and on a tile
       scan input
   * - first ECO round
     - +25.6 ps
     - -8.7 ps, 48 ends
     - 0
     - 0 after 4 passes
     - 465 nets rerouted; 151 buffers for slew, 63 hold buffers; the chain
       end's hold misses (``g_tile[11]`` ``sum_out`` into the output stage's
       ``sum_1``) appeared on the new wires
   * - second ECO round (``top_eco2_5``)
     - +25.6 ps
     - +4.0 ps
     - 0, the nearest 15.1 ps within its limit
     - 0
     - 164 nets rerouted, 83 hold buffers
   * - finish
     - +25.6 ps
     - +4.0 ps
     - 0
     - 0
     - 15,499 standard cells, 462 clock buffers

The ECO's slew-driver step found one net in each round
(``u_output_stage/net12720`` at 102.1 ps in the second, driven by a
BUFx12f), and made its driver stronger. After finish the slow corner's
worst path of the clock group is the input ``img_ready`` into the output
stage's ``retired`` count (+25.6 ps against its port budget), and the next
ones run from the sequencer's ``swath_shift`` copy to the output stage's
rounding registers (+54.0 ps).
