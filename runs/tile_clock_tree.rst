Tile clock tree
===============

The tile's clock enters at the middle of its north edge and reaches 2,227
flip-flops through the RTL's 86 clock gates. Sixty-four of the gates serve one
coefficient entry each, and they sit together near the register file's read
logic while each entry's 16 flip-flops are spread over about 40 x 25 um of
the register file. The other 22 gates serve 23 to 122 flip-flops each, and 21
flip-flops are not gated. The tile's share of the insertion delay is 150 ps at
the slow corner.

What was seen
-------------

The stock tree builder, with BUFx12 in LVT and clusters of 20 sinks within
20 um, treated the gates as macro sinks, built an H-tree to them, then a
two-level tree below each gate, and inserted delay buffers to balance the free
flip-flops against the gated ones. A coefficient entry's flip-flop was seven
cells from the pin (``report_clock_latency -scenes slow``, placement
parasitics)::

     clkbuf_0_clk, delaybuf_4_clk, clkbuf_1_1__f_clk, clkbuf_leaf_2_clk,
     u_load_gate.u_icg, clkbuf_0_load_clk, clkbuf_1_0__f_load_clk
    209.67  277.98 latency
            68.31 skew

SLVT buffers and gates sized by their load brought this to 172 to 234 ps, still
with the same depth.

Fix
---

The tile has its own tree (``flow/aic_tile/clock_tree.tcl``), built by
``insert_buffer`` from queries of the placed database. Every flip-flop is four
cells from the pin:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Grouping
   * - root
     - BUFx24 SLVT beside the pin
     - one
   * - branch
     - BUFx24 SLVT
     - gates within 40 um and 40 fF of input load (9 branches)
   * - gate
     - the RTL's gate, swapped to ICGx5 SLVT (up to three leaves) or ICGx8DC
       SLVT; a BUFx4 SLVT stands in for a gate ahead of the free flip-flops
     - 86 gates and 4 stand-ins
   * - leaf
     - BUFx12 SLVT
     - up to 16 flip-flops within 40 um (257 leaves)

The tree adds 271 buffers, and together with the 86 gates it keeps SLVT at 1.5%
of the cells. The tree's nets are marked as clock nets, so that the router
keeps them on M4 and M5 with ``set_routing_layers -clock``.

.. list-table:: Trial trees at the slow corner, placement parasitics, before timing repair
   :header-rows: 1

   * - Tree
     - Latest arrival (late)
     - Mean
     - Skew without derates
     - Clock pin slew
   * - stock builder, LVT BUFx12
     - 278.0 ps
     -
     - 68.3 ps with derates
     -
   * - own tree, leaves within 20 um, branches of 20 fF (BUFx16f)
     - 211.6 ps
     - 154.2 ps
     - 74.7 ps
     - 18.0 ps
   * - entry gates drive their 16 flip-flops, branches of 40 fF (BUFx24)
     - 177.5 ps
     - 134.4 ps
     - 58.8 ps
     - 81.9 ps
   * - leaves for every gate within 40 um, stand-ins for the free flip-flops
     - 171.8 ps
     - 138.5 ps
     - 36.5 ps
     - 29.2 ps
   * - the same with a trunk buffer at the branches' centre
     - 185.5 ps
     - 156.3 ps
     - 26.3 ps
     - 29.2 ps

The first own tree (tile_cts_1) needed 1,526 hold buffers in the clock tree
stage, because of its 75 ps of skew. The fourth tree (tile_cts_2) needed 869,
and is the one kept. The trunk buffer halved the skew between the gates near
the pin and those at the south end, but it added a stage for every flip-flop
and put the mean 18 ps further from the budget.

Two more ideas were dropped:

- The root's net was routed 0.12 um wide on M4 and M5 (a non-default rule), and
  global-route parasitics then gave 164 ps in place of 189 ps. The kit's
  extraction rules hold one width for each layer, so the extracted net kept
  its narrow resistance, and the routed tile (tile_route_wide) showed the same
  skew as the placement estimate, 34 ps at the fast corner. The rule only took
  tracks.
- Padding the early gates with one BUFx4 each padded 57 of 90 gates in one
  round, and the spread of the gates' mean arrivals went only from 36 to 31 ps,
  since the pads' delay varied with the gates' input load and lightened the
  branches.

Result
------

On the final layout the sign-off command reads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock builder (placed)
     - Own tree, routed (tile_route_1)
   * - mean clock arrival, slow corner
     -
     - 136.0 ps
   * - mean clock arrival, typical and fast corners
     -
     - 108.9 ps, 95.0 ps
   * - latest arrival with derates, slow corner
     - 278.0 ps
     - 164.5 ps
   * - skew
     - 68.3 ps with derates
     - 32.1 ps
   * - clock pin slew, typical corner
     -
     - 24.4 ps
   * - port registers against the mean
     -
     - 17.8 ps

The mean arrival is within the 150 ps budget. The latest arrival with late
derates is 164.5 ps at the slow corner, which the top's budget of 320 ps keeps
far below the 600 ps limit. The skew that is left comes from the distance to
the south end of the tile (the power and lane gates arrive about 30 ps after
the gates beside the pin) and from the spread of each coefficient entry's
leaves.
