Tile lane count
===============

LANES is set at first synthesis to come nearest the estimate of 27,000 placed
cells per tile. Both counts were built from the same tile RTL, with the
package copied under ``build/`` and its ``LANES`` replaced (``make lanes``),
and both were placed in the LANES = 4 outline of 52.272 x 107.190 um
(``make place LANES=2``).

.. list-table::
   :header-rows: 1

   * - Figure
     - LANES = 4
     - LANES = 2
   * - synthesized cells
     - 23,410
     - 16,767
   * - flip-flops
     - 2,227
     - 1,953
   * - clock gates
     - 86
     - 82
   * - synthesized cell area
     - 2,874.9 um2
     - 2,136.8 um2
   * - register file share of the synthesized area
     - 34.5%
     - 31.5%
   * - placed cells, taps excluded
     - 22,559
     - 16,242
   * - placed cell area, taps excluded
     - 3,021.3 um2
     - 2,279.7 um2
   * - worst slack at placement, slow corner
     - +23.3 ps
     - +20.4 ps
   * - cycles per pixel
     - 16
     - 32

Most of the register file (1,024 entry flip-flops) and the whole power
stage stay with two lanes, so halving the lanes saves only 28% of the cells.
LANES = 4 comes nearest 27,000 placed cells and keeps the throughput goal of
16 cycles a pixel, so the tile is built with LANES = 4, as the package has it.

The placed count of the tile is below the estimate because repair removed
more of the synthesized buffers than it added. The top's count of placed
cells per level will move as the clock tree and hold repair come in.
