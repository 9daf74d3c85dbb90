Top clock tree
==============

The top's ``clk`` reaches twelve tile pins in the spine, ten SRAMs in the
strips, 96 clock gates and about 350 free flip-flops, most of them in the west
band, from a pin at the south-west corner. The east band and its two banks
stand 430 um from the pin. A tile's own tree adds 103 to 145 ps after its pin
at the slow corner (the tile's Liberty view from tile_route_1), so a tile pin
must be clocked about 136 ps before the top's flip-flops.

What was seen
-------------

The stock tree builder (top_cts_stock), with the SRAMs taken off the tree and
hung afterwards on the nearest leaf, put the tiles and all 96 clock gates on
one macro tree and the free flip-flops on another. The gated flip-flops came
a gate and a subtree later than the balance point, and the SRAMs' nearest
leaves stood up to 99 um away. Arrivals by sink class at the slow corner with
placement parasitics (a scratch session, with the tile's 145 ps added to its
pins)::

    slow flop      n= 2509 min  216.8 max  701.2 mean  599.6
    slow sram      n=   10 min  473.4 max  714.9 mean  588.2
    slow tile      n=   12 min  529.6 max  641.7 mean  622.3
    clock pin slew  477.8 ps at the slow corner (g_line_buffer[4].u_sram.u_ram/clk)

Hold repair then took 4,924 buffers. Without the builder's macro balancing
(``-no_insertion_delay``) the insertion was still 624 ps and the spread
445 ps.

Fix
---

The top has its own tree (``flow/aic_top/clock_tree.tcl``), built like the
tile's from queries of the placed database. Below each tap, a top flip-flop
or SRAM is three cells deep (branch, gate or stand-in, leaf). Each pair of
tiles across the spine has a tap of its own that drives the two pins. The
trunk is a chain of BUFx16f SLVT repeaters, one every 90 um along the
channel between the line-buffer columns and along the spine, from a BUFx24
root beside the pin to each tap. Delay buffers (BUFx4 SLVT) ahead of the
taps then balance the mean arrival of each tap's sinks, a tile pin counted
with the tile's 136 ps mean. The script learns the delay of one buffer from
the round before, and settles in two rounds::

    clock tree: clk, 16 taps, 6 of them for tiles
    clock tree: clk, 50 trunk repeaters
    clock tree: clk, round 0, pad delay 20.0 ps, tap means 253 242 251 287 259 235 416 423 413 469 407 375 343 318 429 461 ps
    clock tree: clk, round 1, pad delay 22.3 ps, tap means 478 489 472 486 483 478 460 467 457 469 474 464 476 473 474 461 ps

The result after the stage's timing repair (top_cts_1, placement
parasitics):

.. list-table::
   :header-rows: 1

   * - Sinks, slow corner
     - Stock tree
     - Own tree
   * - top flip-flops on ``clk``
     - 217 to 701 ps
     - 446 to 493 ps
   * - SRAM clock pins
     - 473 to 715 ps
     - 460 to 495 ps
   * - tile pins
     - 385 to 497 ps
     - 336 to 350 ps
   * - tile flip-flops (pin plus 103 to 145 ps)
     - 488 to 642 ps
     - 439 to 495 ps
   * - ``reg_clk`` flip-flops
     - 191 to 231 ps
     - 170 to 177 ps
   * - slowest clock pin slew
     - 478 ps
     - 26 ps
   * - hold buffers at the tree stage
     - 4,924
     - 692
   * - setup, hold slack
     -
     - +12.5 ps, +2.8 ps

Over every ``clk`` flip-flop, tile flip-flops included, the slow corner
spreads over about 56 ps with an insertion of 495 ps. The figures count a
tile's flip-flops from its Liberty view's clock-tree path, not from a flat
timing run of both netlists, which waits for the routed top.

The worst hold end before repair was a ``scan_en`` pin, at -355 ps, because
the flow times ``scan_en`` at the core clock with no input delay, so that
shift paths get hold repair. How the 692 buffers split between scan and
functional paths was not counted.
