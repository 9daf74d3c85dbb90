Top closure after the registered credit loop
============================================

The RTL change that registers the slot-start loop (the design review, section
Review of the registered credit loop) needs the top rebuilt from synthesis.
The tile is unchanged and was rebuilt byte for byte (the run record of
``tile_rebuild_1``). The runs below judge two flow changes on the way: a limit
on the wire length between repeaters, and taps balanced on the middle of their
sinks' range.

Wire length limit of 45 um (stopped)
------------------------------------

The open slew pin of ``top_route_3`` (``wire13104/A``, 127.5 ps at SS) sat at
the end of a 62 um M2 run along the spine between two BUFx12f repeaters. The
SPEF gives that net 2.9 kohm, about 30 ohm/um, with 22.5 ps of slew at the
driver. A first attempt repeated every wire over 45 um at placement,
routing and ECO (``repair_design -max_wire_length 45``).

At placement the top met setup with +20.7 ps and the round trip through the
sequencer was gone from the worst paths, but the limit had inserted 4,248
buffers in 1,189 nets (14,433 cells against 12,670 in ``top_place_3``)::

    [INFO RSZ-0037] Found 1130 long wires.
    [INFO RSZ-0038] Inserted 4248 buffers in 1189 nets.

The clock tree (next section) gave +13.1 ps of setup and +3.0 ps of hold.
At global routing the limit found 1,717 more long wires and inserted 1,877
buffers. Setup fell to -9.2 ps on four ends, from the sequencer's
``swath_shift`` copy to the output stage's rounding registers, and 60 pins
missed the slew limit, the worst by 326.7 ps. Every repeater must stand in a
tile channel or the spine, and the detailed router met the crowd there:

.. list-table::
   :header-rows: 1

   * - Detailed route markers
     - pass 0
     - pass 1
     - pass 2
     - pass 3
   * - ``top_route_1``
     - 5,303
     - 858
     - 871
     - 34
   * - wire length limit of 45 um
     - 14,902
     - 10,288
     - 9,992
     - stopped

The run was stopped in its third pass. The limit was removed, and the slew
fix moved to the ECO stage (last section).

Taps balanced on their range
----------------------------

Each tap of the top's tree used to be padded to the mean arrival of its
sinks, and the worst path of ``top_route_3`` was launched and captured 81 ps
apart under two taps whose means agreed. The tree now pads each tap to the
middle of its sinks' arrival range. In the clock tree stage of the same run
the sixteen taps of ``clk`` ended with middles from 462 to 482 ps at SS
(estimated wires), and the widest tap spread over 45 ps::

    clock tree: clk, round 2, pad delay 22.2 ps, tap middles 472 469 475 463
      482 480 463 473 479 479 474 464 476 474 474 462 ps, widest tap 45 ps

Slew drivers sized on the extracted wires
-----------------------------------------

``top_route_3``'s open pin had survived two ECO rounds because
``repair_design`` judges a net on its own estimate of the wire and not on
the SPEF. Each ECO round now checks every net on the extracted wires, and a
buffer or inverter that drives a net above the slew target (the limit less
the 15% margin) becomes BUFx24 or INVx13 in SLVT, while any other driver gets
a BUFx24 beside it. Tried on ``top_route_3``'s second-round database, the
step found five nets between 102 and 127.5 ps and sized their drivers in
4 s. ``wire13104/A`` read 116.8 ps before routing.

Closure run on the current RTL
------------------------------

With the limit removed and the other two changes in (commit 82e916b), the
top was built again from placement. Figures from the stage reports:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (SS)
     - Hold (FF)
     - Standard cells
     - Note
   * - placement (``top_place_5``)
     - +35.2 ps
     - -3.8 ps, ideal clocks
     - 12,698
     - the round trip through the sequencer is off the worst paths
   * - clock tree (``top_cts_3``)
     - +10.4 ps
     - +2.2 ps
     - 14,829
     - tap middles 460 to 482 ps, widest tap 40 ps. 210 slew misses on
       estimated wires, left to the routing stage's repair
   * - global route (``top_gr_5``)
     - +2.3 ps
     - +3.9 ps
     - 15,080
     - no overflow (M2 18.3%, M3 19.0%). 17 slew misses, the worst by
       41.0 ps, left to the ECO

The worst path at the clock tree stage runs from the sequencer's
``swath_shift`` copy to the output stage's rounding registers (+10.4 ps), and
at global route from the core reset synchronizer to the register core's
clock gate enables (+2.3 ps).

Detailed routing converged slowly. Its markers after each pass were 10,360,
5,155, 4,721, 3,070, 2,486, 2,128 and 2,046, against 5,303, 858, 871 and 34
in ``top_route_1`` at nearly the same global-route usage. The run was left
going; the ECO rounds, the finish stage and the sign-off run follow it.

Launch-to-capture skew of the top's worst paths
-----------------------------------------------

``make clock-skew`` now lists the worst 100 setup and hold paths of the top
(through a tile's pins or between the top's flip-flops), timed flat with
both levels' SPEFs, with their launch and capture clock arrival. On
``top_route_3`` and ``tile_route_1`` (the tree balanced on tap means), the
skew is the capture clock's arrival less the launch clock's:

.. list-table::
   :header-rows: 1

   * - Paths
     - Skew, smallest to largest
     - Mean
   * - worst 100 setup at SS
     - -82.6 to -30.3 ps
     - -60.2 ps
   * - worst 100 hold at FF
     - 38.7 to 79.8 ps
     - 46.1 ps

Every one of these paths has the skew against it. The worst setup paths run
inside the output stage, from ``room`` (clock at 500.2 ps) to ``issued``
(417.6 ps)::

       15.9     -82.6     500.2     417.6  u_output_stage/room$_SDFF_PN0_/QN -> u_output_stage/issued[3]$_SDFFE_PN0P_/D

so the spread lies between the leaves of one neighbourhood (a gated leaf and
a free one), not only between taps. The same report on the closure run
measures the tree balanced on each tap's range. Skew over every flip-flop in
this run was 63.1 ps at SS and 73.6 ps at FF, within the 100 ps limit.

Where the router's markers lie
------------------------------

To see where the closure run's detailed routing struggles, the routing stage
was run a second time on the same clock-tree database with the detailed
router stopped after its second pass (a scratch copy of ``flow/route.tcl``
with ``-droute_end_iter 1``, not committed). It reproduced the run's counts
exactly (10,360 and 5,155 markers), and its marker report places them:

.. list-table::
   :header-rows: 1

   * - Region
     - Markers after pass 1
   * - east band, x 416 to 436 um, y 85 to 100 um (south edge of the band,
       above the lower kernel bank)
     - 3,329
   * - rest of the east band (x 400 to 438 um)
     - 1,134
   * - west band (x 0 to 60 um)
     - 601
   * - everywhere else
     - 91

In the hot spot the markers are end-of-line keep-outs, shorts and spacing on
M2 to M5, and 4,022 of their net names belong to the output stage
(``u_output_stage/_N_``), against 856 for the register core and 544 for the
set loader. The cell density there is not the highest on the die (the west
band's bins reach 99%), so the crowd is of output-stage wiring rather than
of cells. The next step is to spread the output stage in that corner and to
judge it on the first passes' markers.

Two attempts to spread the output stage (not judged)
----------------------------------------------------

Both were scratch copies of ``flow/global_place.tcl`` on the closure run's
power-grid database, not committed:

- ``set_placement_padding -instances [get_cells u_output_stage/*] -left 1
  -right 1`` ahead of global placement padded 1,020 cells, but the global
  placement database came out byte for byte the same as without it, so the
  global placer does not read instance padding.
- ``create_blockage -region {410 82 438 102} -max_density 50`` changed the
  global placement, but detailed placement then stopped with
  ``[WARNING DPL-0004] Placed in rows check failed (630)`` and
  ``[ERROR DPL-0033]``, since it counts the partial blockage as a place
  without rows.

Neither reached routing, so the hot spot is still open. A fence or region
for the output stage, wider than the corner it packs into now, is the next
thing to try. The closure run's router had 1,446 markers after its twelfth
pass when this record was written.
