Top placement: scan ports, chain 26 and the slew at the tile pins
=================================================================

The first placed top (top_place_1) missed the 943 ps period on five paths,
all from a tile's scan input port to the tile.

What was seen
-------------

The register port, the scan ports and ``test_mode`` were all placed on the
south edge west of the array. In mode func the flow times the scan inputs at
the core clock with the pixel port's 377 ps, and the wire from the southwest
corner to tile 11 at the east end of the bottom row took the rest of the
cycle (``reports/3_place_paths.txt``)::

    377.00  377.00 v input external delay
     10.63  387.63 v scan_in[23] (in)
     34.44  422.07 v input6287/Y (BUFx16f_ASAP7_75t_SL)
    516.79  938.86 v g_tile[11].u_tile/scan_in[1] (aic_tile)
    ...
           -123.23   slack (VIOLATED)

The same path shows a slew of 1,559 ps at the tile pin. repair_design left the
wire alone because neither the cells' Liberty nor the tile's view sets a slew
limit, and the view's setup arcs are scalars that ignore the input slew. A
broadcast wire reached tile 0 with 1.4 ns in the next run.

The early sign-off run on that database also noted that ``scan_in[26]`` and
``scan_out[26]`` were timed by ``set_max_delay`` alone: chain 26 holds the
register port's flip-flops, but its ports had their delays on ``clk``.

Fix
---

- ``flow/aic_top/pins.tcl`` places the scan ports of the 24 chains that run
  through the tiles anywhere along the south edge below the array, so that
  place_pins puts each below its own tile. The register port and the top's
  own chains stay at the southwest corner.
- Both top constraint files set ``set_max_transition 120``, so that repair
  buffers the long wires into the tiles and sign-off holds the limit.
- The ends of chain 26 are constrained on ``reg_clk`` in both modes.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, ideal clocks
     - top_place_1
     - top_place_2 (scan ports)
     - top_place_3 (slew limit)
   * - worst setup slack
     - -123.2 ps
     - +28.7 ps
     - +29.5 ps
   * - total negative slack
     - -318.1 ps
     - 0
     - 0
   * - worst hold slack, fast corner
     - -0.1 ps
     - -3.4 ps
     - -4.0 ps
   * - worst slew at a tile data pin
     - 1,559 ps
     - 1,401 ps
     - 103 ps
   * - placed cells, taps excluded
     - 11,347
     - 11,271
     - 12,670
   * - utilization of the logic regions
     -
     - 55.1%
     - 57.1%
   * - buffers outside the logic regions
     -
     - 246 um2
     - 471 um2

Named paths of top_place_3 (``reports/3_place.rpt``)::

    broadcast         255.4 ps, u_window/bc_addr[22]$_DFF_P_/QN -> g_tile[0].u_tile/bc_addr[22]
    load bus          337.6 ps, u_set_loader/ld_data[12]$_DFF_P_/QN -> g_tile[6].u_tile/ld_data[12]
    chain hop         347.4 ps, g_tile[5].u_tile/sum_out[2] -> g_tile[6].u_tile/sum_in[2]
    chain end         704.0 ps, g_tile[11].u_tile/sum_out_valid -> u_output_stage/sum_valid_1$_SDFF_PN0_/D
    line buffer read  610.7 ps, g_line_buffer[3].u_sram.u_ram/rd_out[0] -> u_window/g_stage[3].word[0]$_DFF_P_/D
    line buffer write 385.5 ps, u_input_stage/write_row[2]$_SDFFE_PP0P_/QN -> g_line_buffer[4].u_sram.u_ram/we_in
    bank read         431.9 ps, g_bank[1].u_sram.u_ram/rd_out[2] -> u_reg_core/read_hold[2]$_DFF_P_/D
    pixel input       336.5 ps, pix_valid -> u_input_stage/pix_ready$_SDFF_PN0_/D
    intensity output  229.3 ps, u_output_stage/img_valid$_SDFFE_PN0P_/QN -> img_valid

The worst path is now a round trip across the die: ``running`` in the
register core (east band) enters the sequencer's slot-start logic (west band),
and ``slot_start`` returns to the output stage (east band). The path takes
857 ps, of which about 540 ps are wire buffers. The output stage's ``room``
and the set loader's ``loading`` take the same round trip. The next worst is
``swath_shift`` from the sequencer into the output stage's rounding, +60.7 ps.

Not checked: hold, which waits for the clock tree, and setup with routed
wires. The chain hop and the broadcast are timed against the tile views of
the routed tile, whose own margins are not part of these figures.
