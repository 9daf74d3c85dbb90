closure_2: make signoff from a clean checkout, closed
=====================================================

``make signoff RECORD=1`` in a fresh clone of commit 3ab3d33 with an empty
``build/`` folder, started at 08:18 and ended after 12,365 s (3 h 26 min).
The commit differs from ``closure_1``'s build in one change: the top's ECO
rounds derate the tile's early cell delays to 0.87 while they repair hold
(the run record of ``closure_1``, section The chain end's hold, and the run
record of ``top_route_6``).
The run shared the machine with CI and two scratch runs of the clock tree
stage for part of its time.

Result
------

::

    SIGNOFF PASS aic_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS aic_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: every step passed

Every project script passed:

::

    scan-shift: 27 of 27 chains passed
    four-state: aic_top: PASS
    flat-timing: PASS  flat timing at the slow corner, func slow  setup WNS 15.8 ps TNS 0.0 ps  hold WNS 19.8 ps TNS 0.0 ps, shift slow  setup WNS 5550.3 ps TNS 0.0 ps  hold WNS 25.5 ps TNS 0.0 ps
    flat-timing: PASS  flat timing at the fast corner, func fast  setup WNS 220.5 ps TNS 0.0 ps  hold WNS 4.0 ps TNS 0.0 ps, shift fast  setup WNS 5761.5 ps TNS 0.0 ps  hold WNS 4.7 ps TNS 0.0 ps
    clock_skew: 0 failures
    PASS  register file and chain report, worst read setup 295.3 ps, hop setup 230.4 ps, chain end setup 605.7 ps, hop hold 22.7 ps, chain end hold 12.4 ps

The tile's four-state and area reports passed as well. The tile's GDS, LEF,
fast Liberty view and database are byte for byte those of ``closure_1``.
The ``record`` check wrote both levels' figures into ``runs/signoff.csv``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``closure_1``
     - ``closure_2``
   * - top setup, SS (sign-off)
     - +22.7 ps
     - +22.2 ps
   * - top hold, FF (sign-off)
     - +2.8 ps
     - +4.0 ps
   * - flat timing, func: setup SS, hold FF
     - +16.3 ps, -4.2 ps
     - +15.8 ps, +4.0 ps
   * - chain end hold, flat
     - -4.2 ps
     - +12.4 ps
   * - clock over every flip-flop, flat (SS; FF)
     - 521.3 ps, 64.3 ps; 379.6 ps, 75.5 ps
     - 520.7 ps, 63.3 ps; 381.8 ps, 74.7 ps
   * - top static IR drop (estimate)
     - 2.061%
     - 2.057%
   * - top power on the workload (estimate)
     - 93.43 mW
     - 93.43 mW
   * - top standard cells
     - 15,437
     - 15,523
   * - top wire length
     - 301,324 um
     - 301,578 um
   * - top logic regions, SLVT share
     - 64.5%, 4.2%
     - 64.6%, 4.1%

Detailed routing reached 0 markers after its seventh pass (5,344, 812, 731,
10, 3, 3, 0). The first ECO round left one hold end at -0.9 ps on the
derated tile outputs and the second none.

Worst paths
-----------

Written by ``scripts/path_excerpt.py`` from the sign-off command's reports,
slack in ns. The tile's paths are those in the run record of ``closure_1``.

``aic_top``, setup at SS::

     slack ns  group        path
       0.0222  clk          img_ready -> u_output_stage/retired[3]$_SDFFE_PN0P_
       0.0520  clk          img_ready -> u_output_stage/retired[2]$_SDFFE_PN0P_
       0.0556  clk          u_sequencer/swath_shift[1]$_DFF_P_ -> u_output_stage/upper_2$_DFF_P_
       0.0591  clk          u_sequencer/swath_shift[0]$_DFF_P_ -> u_output_stage/sticky_2$_DFF_P_
       0.0667  clk          img_ready -> u_output_stage/retired[1]$_SDFFE_PN0P_

``aic_top``, hold at FF::

     slack ns  group        path
       0.0040  clk          u_window/g_stage[4].word[13]$_DFF_P_ -> u_window/g_row[4].g_column[4].pixel[13]$_DFF_P_
       0.0041  clk          u_window/g_stage[2].word[29]$_DFF_P_ -> u_window/g_stage[3].word[32]$_DFF_P_
       0.0041  clk          u_window/g_stage[2].word[36]$_DFF_P_ -> u_window/g_stage[3].word[34]$_DFF_P_
       0.0041  clk          u_output_stage/sum_valid_1$_SDFF_PN0_ -> u_reg_core/g_staging[2].value[9]$_DFF_P_
       0.0041  clk          u_window/g_stage[0].word[63]$_DFF_P_ -> u_window/g_stage[1].word[63]$_DFF_P_

Run time
--------

The tile took 45 min from synthesis to views. The top took 15 min from
synthesis to placement, 6.2 min for the clock tree, 33.9 min for routing,
47.5 min for the two ECO rounds and 6 min for finish, GDS and views. Its
sign-off command and own scripts then took about 51 min, nearly all of it in
the DRC check (3,072 s).

Not done in this run
--------------------

- Release 1.0 needs another clean run of the release commit.
- The top's clock tree stage still drifts between runs (the run record of
  ``closure_1``, section Noticed), so a rerun of this commit will give a
  routed top that differs in detail.

CI
--

``bash .ci/run`` in a fresh clone of commit dee0453 (the documents of this
run) with an empty ``HOME`` ended with ``9 passed, 0 failed`` after 877 s.
