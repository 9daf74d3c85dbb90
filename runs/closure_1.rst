closure_1: make signoff from a clean checkout
=============================================

``make signoff RECORD=1`` in a fresh clone with an empty ``build/`` folder,
started at 05:06 and ended after 10,812 s (3 h 0 min). Both levels were built
from RTL at commit 0e145a8 (fence members kept inside their fence). Before
the top's sign-off step the clone was fast-forwarded to commit 1631924, which
removed the top's stale row from ``signoff/pending``; the two commits differ
only in that file, the run records, the top's layout picture and the width
of the picture in the ``layout-image`` target, none of which a build stage
reads. A second routed top of the same flow (``top_route_5``) ran beside it.

Result
------

::

    SIGNOFF PASS aic_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS aic_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: failed: flat-timing.aic_top rf-report.aic_top

Both levels pass the sign-off command. Two of the project's own scripts
failed on the same path, so the run does not close the design:

::

    flat-timing: FAIL  flat timing at the fast corner, func fast  setup WNS 222.0 ps TNS 0.0 ps
      hold WNS -4.2 ps TNS -18.9 ps  (hold WNS -4.2 ps at u_output_stage/sum_1[0]$_DFF_P_/D),
      shift fast  setup WNS 5763.4 ps TNS 0.0 ps  hold WNS 4.6 ps TNS 0.0 ps
    FAIL  register file and chain report (hop hold slack -4.2 ps at the chain end)

Every other script passed: scan shift (27 of 27 chains), four-state (both
levels), area report (both levels), clock skew (0 failures) and flat timing
at the slow corner.

The chain end's hold
--------------------

The sign-off command times the top with the tile's Liberty views and gives
the chain end (tile 11's ``sum_out`` into the output stage's ``sum_1``)
+2.8 ps of hold at FF. Flat timing of both netlists with both SPEFs gives
the same path -4.2 ps. The capture clock agrees in both (361.0 ps); the
launch differs.

Timed alone at FF without derates, with its SPEF and 6.07 fF on the pin, the
tile's path from ``clk`` to ``sum_out[0]`` is 155.7 ps for a rising output
and 166.5 ps for a falling one (158.1 and 168.8 ps with 13 ps of slew at the
clock pin). The fast view's arc for that pin gives 164.6 ps rising and
165.5 ps falling at that load: ``write_timing_model`` writes one table for
each output edge, from the slower of the paths, and the Liberty arc has no
separate minimum. At the top the arc is derated by the SDC's 0.95 (156.8 ps),
while flat timing derates the tile's own rising path (about 149 ps), so the
view reads the tile's output about 8 ps late for hold. Writing the view
without the SDC's derates gave byte-identical tables, so the derate is not
the cause. The ECO rounds repaired hold to 4 ps on the views, which left
nothing for that error.

The fix (commit 3ab3d33) derates the tile's early cell delays from 0.95 to
0.87 while the ECO rounds repair, about 13 ps on the 165 ps arc. Sign-off and
flat timing keep the SDC's derates. It is judged by the next clean run
(``closure_2``). The top's own views carry the same kind of arc, so an
integrator's hold on paths out of this block should allow for it
(integration guide, section Timing on the tile's views and flat).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``aic_tile``
     - ``aic_top``
   * - setup, SS (sign-off)
     - +17.7 ps
     - +22.7 ps
   * - hold, FF (sign-off)
     - +6.2 ps
     - +2.8 ps
   * - flat timing, both levels, func
     - 
     - setup +16.3 ps (SS), hold -4.2 ps (FF)
   * - clock, every flip-flop, flat
     - skew 32.1 ps (sign-off)
     - insertion 521.3 ps, skew 64.3 ps (SS); 379.6 ps, 75.5 ps (FF)
   * - static IR drop
     - 0.323% (limit 0.5%)
     - 2.061% (limit 2.5%), an estimate since it rests on the SRAMs' power
   * - power on the workload, TT
     - 2.023 mW
     - 93.43 mW (estimate), 88.10 mW of it in the tiles and SRAMs
   * - placed standard cells (taps and fill excluded)
     - 23,899
     - 15,437 (the finish report's 15,459 counts the 22 macros too)
   * - wire length
     - 102,228 um
     - 301,324 um
   * - logic regions
     - 60.4% of the rows
     - 64.5% (west 73.7%, east 48.2%)
   * - SLVT share
     - 1.5%
     - 4.2%

Worst paths
-----------

Written by ``scripts/path_excerpt.py`` from the sign-off command's reports
(``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``), slack in ns.

``aic_top``, setup at SS::

     slack ns  group        path
       0.0227  clk          img_ready -> u_output_stage/retired[3]$_SDFFE_PN0P_
       0.0525  clk          img_ready -> u_output_stage/retired[2]$_SDFFE_PN0P_
       0.0602  clk          u_sequencer/swath_shift[1]$_DFF_P_ -> u_output_stage/upper_2$_DFF_P_
       0.0620  clk          u_sequencer/swath_shift[0]$_DFF_P_ -> u_output_stage/sticky_2$_DFF_P_
       0.0677  clk          img_ready -> u_output_stage/retired[1]$_SDFFE_PN0P_

``aic_top``, hold at FF::

     slack ns  group        path
       0.0028  clk          g_tile[11].u_tile -> u_output_stage/sum_1[0]$_DFF_P_
       0.0035  clk          g_tile[11].u_tile -> u_output_stage/sum_1[40]$_DFF_P_
       0.0040  clk          u_output_stage/sum_valid_1$_SDFF_PN0_ -> u_reg_core/g_staging[2].value[9]$_DFF_P_
       0.0041  clk          u_window/g_stage[2].word[40]$_DFF_P_ -> u_window/g_stage[3].word[38]$_DFF_P_
       0.0041  clk          u_window/g_stage[2].word[36]$_DFF_P_ -> u_window/g_stage[3].word[34]$_DFF_P_

The worst hold path, launched through the tile's view::

                        0.0131    0.0009    0.2149 ^ g_tile[11].u_tile/clk (aic_tile)
         1    6.0665    0.0130    0.1568    0.3718 v g_tile[11].u_tile/sum_out[0] (aic_tile)
                        0.0143    0.0021    0.3739 v u_output_stage/sum_1[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                            0.3739   data arrival time
    ...
                        0.0108    0.0009    0.3610 ^ u_output_stage/sum_1[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0100    0.3710   clock uncertainty
                                 -0.0042    0.3669   clock reconvergence pessimism
                                  0.0042    0.3710   library hold time
                                            0.0028   slack (MET)

``aic_tile``, setup at SS (its output ports against their budgets)::

     slack ns  group        path
       0.0177  clk          u_chain/sum_out_valid$_SDFF_PN0_ -> sum_out_valid
       0.0180  clk          u_chain/sum_out[27]$_DFF_P_ -> sum_out[27]
       0.0203  clk          u_chain/sum_out[40]$_DFF_P_ -> sum_out[40]
       0.0212  clk          u_chain/sum_out[39]$_DFF_P_ -> sum_out[39]
       0.0218  clk          u_chain/sum_out[29]$_DFF_P_ -> sum_out[29]

``aic_tile``, hold at FF::

     slack ns  group        path
       0.0062  clk          u_power/term[39]$_DFF_P_ -> u_power/weighted_high[30]$_DFF_P_
       0.0083  clk          ld_data[6] -> load_data[6]$_DFF_P_
       0.0084  clk          ld_data[10] -> load_data[10]$_DFF_P_
       0.0087  clk          sum_in[47] -> u_chain/sum_out[47]$_DFF_P_
       0.0087  clk          pixel_s0[19]$_DFF_P_ -> u_coef_rf/g_entry[60].value[0]$_DFF_P_

Run time
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - tile, synthesis to views
     - 44
   * - top, synthesis to placement
     - 15
   * - top, clock tree
     - 4.6
   * - top, routing (0 markers after pass 7)
     - 30.6
   * - top, two ECO rounds
     - 39.7
   * - top, finish, GDS and views
     - 5.3
   * - top, sign-off command and own scripts
     - about 41

Noticed
-------

- The top's clock tree stage did not repeat exactly. ``top_route_5`` and
  this run started from byte-identical placement databases and printed the
  same clock tree report, but the detailed placer mirrored 6,943 cells in one
  and 6,945 in the other, so routing and the ECO rounds differed in detail
  (router markers 5,280 against 5,135 after the first pass; sign-off setup
  +20.1 ps against +22.7 ps). Two more runs of the stage on the same
  placement database wrote byte-identical databases just before
  ``optimize_mirroring`` and then mirrored 6,944 and 6,945 cells. Run in a
  fresh session on that saved database, ``optimize_mirroring`` mirrored 6,945
  cells three times out of three. So the command does not repeat within a
  session in which the clock tree has just created cells, and repeats after a
  reload. Running it in a session of its own, or leaving it out of the clock
  tree stage, would make the stage repeat; neither is in the flow yet. The
  tile repeated byte for byte.
- The sign-off DRC check runs the deck on 203 of the top's 1,012 windows.
