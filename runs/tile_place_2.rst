Tile placement 2: the running-sum hop and the outline
=====================================================

With the scan enable out of the way, the running-sum hop held the tile's
worst paths, and the outline had drifted above 58% as the RTL grew.

What was seen
-------------

Every one of the ten worst endpoints was a sum register, from ``sum_in``
through the 49-bit add (``reports/3_place.rpt`` of tile_place_2)::

    worst slack     17.5 ps (setup, slow corner)
    chain hop in    17.5 ps, sum_in[3] -> u_chain.sum_out[45]$_DFF_P_/D

The path had 19 gate levels after the input buffer, about 560 ps from the port to
the register, with every gate already swapped to SLVT by the repair::

    300.00  300.00 ^ input external delay
     16.90  325.41 ^ input1437/Y (BUFx12f_ASAP7_75t_SL)
     26.03  351.45 v _08106_/Y (XOR2x2_ASAP7_75t_SL)
    ...
     13.26  867.85 ^ _08256_/Y (OAI21x1_ASAP7_75t_SL)

The hop's constraints give the receiving tile 643 ps for the add and setup,
and the architecture counts on about 550 ps for the whole hop with the wire,
so the adder was twice as deep as it should be. The chain was flattened into
the tile, where ABC maps for the tile's worst paths and sees no input delay.
Mapped alone, the same adder takes about 310 ps in LVT with ideal wires
(the record Tile synthesis settings, section Register file and running sum).

The RTL had also grown from 1,919 to 2,227 flip-flops since the outline was
set, which put the floorplan at 59.7%.

Fix
---

``aic_tile_chain`` is kept as its own module in synthesis
(``synth(keep_modules)``), so that ABC maps the adder on its own. The outline
was recomputed for 58% and a 2:1 die (the record Tile outline), giving
52.272 x 107.190 um in place of 50.436 x 108.000 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (tile_place_2)
     - After (tile_place_3)
   * - utilization at floorplan
     - 59.7%
     - 58.4%
   * - worst slack after global placement, before repair
     - -97.0 ps
     - +39.4 ps
   * - worst slack after repair, slow corner
     - +17.5 ps
     - +23.3 ps
   * - chain hop in, ``sum_in`` to the sum register
     - +17.5 ps
     - +161.3 ps
   * - chain hop out, sum register to ``sum_out``
     - +20.0 ps
     - +23.3 ps
   * - coefficient read
     - +326.3 ps
     - +313.6 ps
   * - SLVT cells
     - 68 (0.3%)
     - 2 (0.0%)
   * - placed cells, taps excluded
     - 22,438
     - 22,559
   * - cell area
     - 3,010.4 um2
     - 3,021.3 um2
   * - utilization, taps included
     - 59.5%
     - 58.1%

The worst path is now the hop's output side: the sum register's ``QN``
(67 ps, since ``SDFHx1`` is slow and has no ``Q``), the inverter that restores
the polarity, a buffer and the port buffer into 10 fF, 149 ps of the 172 ps
that the 200 ps inside budget leaves after uncertainty::

      66.76   66.76 ^ u_chain/sum_out[45]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      15.38   82.14 v u_chain/_876_/Y (INVx1_ASAP7_75t_L)
      23.04  105.18 v place328/Y (BUFx3_ASAP7_75t_L)
      42.75  147.93 v output1434/Y (BUFx4_ASAP7_75t_L)
    -743.00  172.00   output external delay
              23.30   slack (MET)

A later run with the same settings, after the clock pin was put on its track
by a query of the track grid, placed slightly differently and gave +24.8 ps
with 22,573 cells (run tile_place_4 in the table of runs). Its place stage,
run twice from the same global placement with 8 threads, wrote identical
databases.

``signoff run --early`` on this placed database passed lock, placement (the
tap rule), constrained, exceptions and sdc in both modes, with a trial
configuration that lists the tile's port budgets as ``[[timing.port]]``
entries (0.566 ns for the broadcast, load, reset and scan inputs, 0.3 ns for
``sum_in*``, 0.743 ns for ``sum_out*``, 0.566 ns for ``scan_out*``, 4 ns for
every port in shift). Without those entries sdc fails, because the tile's
limits give no port budgets.

Hold was not judged, because the clocks are ideal until the tree is built.
Clock latency enters the port budgets through ``at_mean_arrival`` once the
tree exists, so these port slacks will move then.
