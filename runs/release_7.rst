release_7: make signoff RELEASE=1 of commit 74ea443, release 1.1.1
=================================================================

``make signoff RELEASE=1`` in a fresh clone of commit 74ea443 with an empty
``build/`` folder (a link to an empty cache folder), started at 01:11 and
ended at 04:14 with make's exit status 0, after 10,960 s (3 h 3 min). It built
the tile, release 1.0.1's top and the changed top from RTL and ran the
sign-off command with its release bars on all three configurations, without
``--record``, so that each ``record`` check compared the level's figures
with ``runs/signoff.csv``. CI ran beside it for its first 16 minutes, and
nothing else.

Two runs came before it on the same machine:

- ``release_6``: the same command on commit 7f9b537, in a fresh clone,
  stopped after 1 h 17 min in the top's first ECO round, once ``change_14``
  had shown that the change stage would change (``runs/change_1.rst``).
- The changed top's record row: the build of this session in the working
  checkout (the tile and top stages, then ``make LEVEL=aic_top_eco1
  change-handoff`` at the stage of commit ea02c67), the tile's own sign-off
  run (``make LEVEL=aic_tile signoff-level``, SIGNOFF PASS, 28 passed), then
  ``signoff run signoff/aic_top_eco1.toml --record --only
  routing,power,slack``, committed in 74ea443. A full sign-off run of the
  same build before the tile's run failed ``levels`` and read 69.2 mW of
  power, since the power of each tile copy comes from the tile's own run.
  It passed ``goals`` with 373 nets routed again and failed only the pending
  row, which was then removed. Its figures were not kept.

Result
------

::

    SIGNOFF PASS aic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS aic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS aic_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: every step passed

The changed top passed every check under the release bars, among them
``frozen`` (against release 1.0.1's top), ``equiv`` against the
resynthesized patched RTL, ``levels`` (the tile's run of the same GDS and
RTL), ``record`` (16 of 16 figures against the row of 74ea443) and
``goals``:

::

    PASS  goals        7 of 7 items passed, 0 s
            cells_added 211 (at most 250); cells_removed, cells_resized, cells_moved 0 (at most 0)
            nets_rerouted 373 (at most 400)

The project's own scripts, each level's own checks in ``make signoff``:

::

    PASS  aic_tile hand-off timing within 1 ps of sign-off in 12 rows, 55056 ends compared
    PASS  aic_top hand-off timing within 1 ps of sign-off in 12 rows, 97971 ends compared
    PASS  aic_top_eco1 hand-off timing within 1 ps of sign-off in 12 rows, 98631 ends compared

    aic_tile: check-floorplan-final PASS, scan-shift 2 of 2 chains, four-state PASS,
      area-report PASS
    aic_top and aic_top_eco1: test-check-floorplan 4 of 4 faults caught,
      check-floorplan-final PASS, scan-shift 27 of 27 chains, four-state PASS,
      area-report PASS, flat-timing PASS at both corners, clock_skew 0 failures,
      register file and chain report PASS, view-error written

Floorplan check on the final databases
--------------------------------------

``make check-floorplan-final`` ran on each level's ``6_final.odb`` and
``make test-check-floorplan`` ran its planted faults on both tops before it.

.. list-table::
   :header-rows: 1

   * - Rule
     - ``aic_tile``
     - ``aic_top``
     - ``aic_top_eco1``
   * - utilization (allowed 56 to 70% tile, 50 to 70% top); fill and decap
       cells left out
     - 61.0% of the core, taps included (25,028 fill cells left out)
     - 64.7% of the fenced cells over the 2 logic regions (51,954)
     - 65.6% (52,107)
   * - cells inside macro keep-outs
     - no macros
     - none of 22
     - none of 22
   * - cells outside the logic regions
     - no fence
     - only buffers, inverters and ties (2,850)
     - only buffers, inverters and ties (2,850)
   * - macro orientations
     - no macros
     - 22 as allowed
     - 22 as allowed
   * - pin shapes on their edges, clock pin's place
     - 223; ``clk`` at the north middle
     - 191; ``clk`` within 20 um of the south-west corner
     - 191; the same
   * - routing layers of pins and wires
     - within M5, supplies within M5
     - within M7, supplies within M9
     - within M7, supplies within M9
   * - chains traced, flip-flops on them
     - 2 chains, all 2,227
     - 27 chains, 24 through the tiles, all 2,597 of the top's own
     - 27 chains, 24 through the tiles, all 2,624 of the top's own

The faults, each planted in a copy of a database and each failing the check
for the expected reason (tile: ``build/aic_tile/3_1_global_place.odb``, in
CI; top: ``build/aic_top/3_1_global_place.odb``; changed top: its
``6_final.odb``):

::

    test-check-floorplan: pin_side caught: FAIL  pin sides: 1 wrong, img_data[5] on north, expected east
    test-check-floorplan: high_wire caught: FAIL  layers above the limits: {wire of rst_n on M8}
    test-check-floorplan: logic_in_spine caught: FAIL  1 logic cells outside the logic regions: {u_sequencer/active$_SDFFE_PN0P_ (SDFHx1_ASAP7_75t_L)}
    test-check-floorplan: block_chain caught: FAIL  chains through blocks: 1 ports unwired, {scan_in[6] does not reach g_tile[3].u_tile/scan_in[0]}

The tile's three (``pin_side`` with ``sum_out[5]`` moved north,
``high_wire`` on M6 and ``broken_chain``) were caught in CI's
``make ci-tile`` of the same commit.

Frozen design
-------------

The tile's and the top's final databases and GDS of this run equal
``release_5``'s byte for byte (the first four SHA-256 sums below are those
of ``runs/release_5.rst``); the last two are the changed top's new layout:

::

    ca1704733cf9b6c88c2a2898afd2df2da40f7c19b161e26fe09c196a6cf9c3e2  build/aic_tile/6_final.odb
    a0bbb3be30f5d4dd961ae009f92fee2af13f42e90f68c0730a3849e1d621ef3e  build/aic_tile/6_final.gds
    c68ba239b7b8b8b537260ad6fcc794b24ba7d4cd7abc99486aa52b8c4ebd736f  build/aic_top/6_final.odb
    870b7727c7212dae591772a2ddec564a5a42a6b56fa731217e45c0de957bdb0a  build/aic_top/6_final.gds
    54d84104024d5094475a50845a3776575ba18e1e4b878707a5d1fe4c8e5bc76b  build/aic_top_eco1/6_final.odb
    d42347063ad7e03ec9f5a0657452df28c53e90675ad7097ed2add171f7c16f87  build/aic_top_eco1/6_final.gds

The changed top's ``5_change.odb`` equals the one built in the working
checkout for the record row, and that trial's (``change_14``).

The changed top
---------------

The change stage added 211 cells (201 of the patch, 27 of them flip-flops;
two ``BUFx12`` leaves; three hold and five slew buffers), and its pin-access
step moved 140 of them (the kept nets over new pins, summed over the cells,
went from 529 to 206). It routed 288 nets again, and the router went 768,
153, 144, 15, 0 violations. The stage's ``5_change.odb`` equals ``change_14``'s
byte for byte. The figures of the three tops, release 1.0.1's and the
changed top's from this run, release 1.1's from ``release_5``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``aic_top`` (release 1.0.1)
     - ``aic_top_eco1``, release 1.1 (``release_5``)
     - ``aic_top_eco1``, release 1.1.1
   * - nets routed again (goal at most 400)
     -
     - 444
     - 373
   * - setup at SS, sign-off; flat
     - +20.5 ps; +14.6 ps
     - +20.6 ps; +15.6 ps
     - +18.5 ps; +12.2 ps
   * - hold at FF, sign-off; flat
     - +4.0 ps; +4.0 ps
     - +2.9 ps; +2.9 ps
     - +4.0 ps; +4.0 ps
   * - clock insertion and skew at SS, every flip-flop
     - 521.8 ps, 66.8 ps (29,235 flip-flops)
     - 524.8 ps, 69.6 ps (29,262 flip-flops)
     - 523.9 ps, 68.9 ps (29,262 flip-flops)
   * - clock insertion and skew at FF
     - 381.1 ps, 75.2 ps
     - 382.2 ps, 76.8 ps
     - 381.6 ps, 76.2 ps
   * - port skew at FF (limit 47.15 ps)
     - 42.4 ps
     - 43.2 ps
     - 43.8 ps
   * - register file chain end, setup and hold (flat)
     - +630.5 ps, +10.3 ps
     - +631.4 ps, +10.2 ps
     - +631.3 ps, +10.3 ps
   * - IR drop, power (estimates)
     - 2.059%, 93.43 mW
     - 2.059%, 93.43 mW
     - 2.054%, 93.43 mW
   * - top's own placed cells, cell area
     - 15,490, 2,508.4 um2
     - 15,701, 2,536.9 um2
     - 15,701, 2,536.9 um2
   * - wire length, vias
     - 301,631 um, 177,512
     - 303,979 um, 181,512
     - 304,130 um, 181,509
   * - view error, largest (setup SS; hold FF)
     - +19.4 ps; +15.5 ps
     - +19.4 ps; +15.5 ps
     - +19.4 ps; +15.5 ps

The sign-off report's ``slack`` items give the changed top's worst paths:

::

    setup/func/SS | 0.018487 ns (at least 0), img_ready to u_output_stage/retired[3]$_SDFFE_PN0P_/D
    hold/func/FF  | 0.004045 ns (at least 0), u_window/g_stage[2].word[40]$_DFF_P_/QN to u_window/g_stage[3].word[38]$_DFF_P_/SI

The worst setup path is release 1.0.1's, from the ``img_ready`` port. The
worst hold end is release 1.0.1's too (+4.045 ps, a scan hop in the window
register file): the router no longer moves the east band's scan hop that
was release 1.1's worst (+2.9 ps).

The abstract ``aic_top.lef`` of the changed top equals release 1.0.1's byte
for byte. The Liberty views differ from release 1.0.1's in 123 lines each:
the area, the clock tree path figures, the capacitance of 18 pins by at most
0.46 fF, and timing arcs, by at most 7.6 ps on ``img_data`` at SS and by
47.6 ps on the setup arcs of ``test_mode`` and ``rst_n``, whose paths
through the core reset's bypass also reach the new clock gate's enable.

Run time
--------

Tile from synthesis to views 34.6 min, routing 15.8 and its ECO 7.5 of
them. Top synthesis to placement 8.8 min, clock tree 4.1, routing 23.7, the
two ECO rounds 33.8, finish, GDS and views 4.2. The change 21.5 min, its
finish, GDS and views 4.5, beside the top's sign-off. DRC took 2,163 s at
the top and 2,012 s on the changed top. CI shared the machine during the
tile's build, and the tile's sign-off during the top's, so the stages ran
slower than in ``release_5``.

CI
--

``bash .ci/run`` in a fresh clone of 74ea443 with an empty ``HOME`` ended
with ``13 passed, 0 failed`` after 979 s, beside the first part of this run.
