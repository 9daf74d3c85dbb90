release_5: make signoff RELEASE=1 of commit d64ed59, release 1.1
=================================================================

``make signoff RELEASE=1`` in a fresh clone of commit d64ed59 with an empty
``build/`` folder (a link to an empty cache folder), started at 10:17 and
ended at 12:25 with make's exit status 2, after 7,691 s (2 h 8 min). It built
the tile, release 1.0.1's top and the change of release 1.1 from RTL, and ran
the sign-off command with its release bars on all three configurations,
without ``--record``, so that each ``record`` check compared the level's
figures with ``runs/signoff.csv``. The machine was new to this project: its
cache held no earlier build.

Two runs came before it on the same machine:

- ``release_4``: the same command on commit 27f62f9, in a fresh clone. Its
  tile and top stages completed, and it was stopped during the top's
  sign-off once it was clear that the changed top's ``record`` check would
  fail for want of a row. Its change stage completed (``change_5``'s figures
  exactly, ``runs/change_1.rst``), and ``signoff run
  signoff/aic_top_eco1.toml --record -j 8`` on that build wrote the row
  committed in d64ed59 (SIGNOFF OPEN: 28 passed, open the goal on nets
  routed again; lock was not applicable there, since that clone had no
  locked copies beside it). The commits between 27f62f9 and d64ed59 change
  only ``runs/`` and ``signoff/pending``.
- ``repeat_4``: ``make LEVEL=aic_tile handoff`` and ``make LEVEL=aic_top
  handoff`` in a fresh clone of release 1.0.1's commit 9438b6a, beside
  ``release_4``.

Result
------

::

    SIGNOFF PASS aic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS aic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL aic_top_eco1 (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults
    signoff: failed: signoff.aic_top_eco1

The changed top failed one check, ``goals``, on the item that
``signoff/pending`` lists, which the release bars do not accept as open:

::

    FAIL  goals        6 of 7 items passed, 0 s
            fail nets_rerouted: 444 (at most 400)

It passed the other 30, ``lock``, ``frozen`` (ports, pins, pin order,
outline, placement and clock tree against release 1.0.1's top), ``equiv``
against the resynthesized patched RTL, ``rtl``, ``bench``, ``coverage``,
``mutants``, ``gatesim``, ``slack``, ``electrical``, ``clocks``, ``routing``,
``lvs``, ``drc`` (203 of 1,012 windows, 1,332 s), ``ir``, ``power`` and
``record`` (16 of 16 figures) among them. The goals on cells added (211 of at
most 250), removed, resized and moved (0 each) passed.

Every project script passed on every level:

::

    PASS  aic_tile hand-off timing within 1 ps of sign-off in 12 rows, 55056 ends compared
    PASS  aic_top hand-off timing within 1 ps of sign-off in 12 rows, 97971 ends compared
    PASS  aic_top_eco1 hand-off timing within 1 ps of sign-off in 12 rows, 98631 ends compared

    aic_tile: scan-shift 2 of 2 chains, four-state PASS, area-report PASS
    aic_top and aic_top_eco1: scan-shift 27 of 27 chains, four-state PASS,
      area-report PASS, flat-timing PASS at both corners, clock_skew 0 failures,
      register file and chain report PASS, view-error written

Frozen design
-------------

The tile's and the top's databases of this run equal those of ``repeat_4``,
the build of release 1.0.1's commit, byte for byte at every stage: every
``.odb``, the GDS, the netlists, the DEF, the scan chain lists and the views
of both levels, with the SPEF files equal but for their date lines. Their
SHA-256 sums:

::

    ca1704733cf9b6c88c2a2898afd2df2da40f7c19b161e26fe09c196a6cf9c3e2  build/aic_tile/6_final.odb
    a0bbb3be30f5d4dd961ae009f92fee2af13f42e90f68c0730a3849e1d621ef3e  build/aic_tile/6_final.gds
    c68ba239b7b8b8b537260ad6fcc794b24ba7d4cd7abc99486aa52b8c4ebd736f  build/aic_top/6_final.odb
    870b7727c7212dae591772a2ddec564a5a42a6b56fa731217e45c0de957bdb0a  build/aic_top/6_final.gds

``release_3``'s own build folder did not survive the machine, so it was not
compared directly. ``repeat_1.rst`` showed two builds of one commit equal byte
for byte, and the sign-off figures of the top in this run equal
``release_3``'s (setup +20.502 ps, hold +4.045 ps, cell area 2,508.37 um2,
wire length 301,631 um), with both ``record`` checks passing. The change
stage of this run equals ``release_4``'s byte for byte (``5_change.odb`` and
``6_final.odb`` of the changed top).

The changed top
---------------

The change stage added 211 cells (201 of the patch, 27 of them flip-flops,
with 17 sized to ``SDFHx2``; two ``BUFx12`` leaves; three hold and five slew
buffers), routed 288 nets again, and the router went 873, 350, 330, 101, 3,
0 violations. The sign-off figures against release 1.0.1's top in the same
run:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``aic_top`` (release 1.0.1)
     - ``aic_top_eco1`` (release 1.1)
   * - setup at SS, sign-off; flat
     - +20.5 ps; +14.6 ps
     - +20.6 ps; +15.6 ps
   * - hold at FF, sign-off; flat
     - +4.0 ps; +4.0 ps
     - +2.9 ps; +2.9 ps
   * - clock insertion and skew at SS, every flip-flop
     - 521.8 ps, 66.8 ps (29,235 flip-flops)
     - 524.8 ps, 69.6 ps (29,262 flip-flops)
   * - clock insertion and skew at FF
     - 381.1 ps, 75.2 ps
     - 382.2 ps, 76.8 ps
   * - port skew at FF (limit 47.15 ps)
     - 42.4 ps
     - 43.2 ps
   * - register file chain end, setup and hold (flat)
     - +630.5 ps, +10.3 ps
     - +631.4 ps, +10.2 ps
   * - IR drop, power (estimates)
     - 2.059%, 93.43 mW
     - 2.059%, 93.43 mW
   * - top's own placed cells, cell area
     - 15,490, 2,508.4 um2
     - 15,701, 2,536.9 um2
   * - wire length, vias
     - 301,631 um, 177,512
     - 303,979 um, 181,512
   * - logic regions' utilization, SLVT share
     - 64.7%, 4.1%
     - 65.6%, 4.1%
   * - view error, largest (setup SS; hold FF)
     - +19.4 ps; +15.5 ps
     - +19.4 ps; +15.5 ps
   * - slow view's clock tree path, latest against flat
     - 475.8 ps, 475.8 ps
     - 478.7 ps, 478.7 ps

The sign-off report's ``slack`` items give the changed top's worst paths:

::

    setup/func/SS | 0.020592 ns (at least 0), img_ready to u_output_stage/retired[3]$_SDFFE_PN0P_/D
    hold/func/FF  | 0.002946 ns (at least 0), u_output_stage/sum_valid_1$_SDFF_PN0_/QN to u_reg_core/g_staging[2].value[9]$_DFF_P_/SI

The worst setup path is release 1.0.1's, from the ``img_ready`` port. The
worst hold end is a scan input in the east band, a chain hop between old
flip-flops whose wire the router moved during the change (the change stage's
own hold figure, +2.9 ps, is the same).

The abstract ``aic_top.lef`` of the changed top equals release 1.0.1's byte
for byte. The Liberty views differ in 124 lines each: the area, the clock tree
path figures, the input capacitance of 36 pins by at most 0.67 fF, and
timing arcs, by at most 7.1 ps on ``img_data`` at SS and by 48.6 ps on the
setup arcs of ``test_mode`` and ``rst_n``, whose paths through the core
reset's bypass now also reach the new clock gate's enable.

Run time
--------

Tile from synthesis to views 24 min. Top synthesis to placement 9 min, clock
tree 2.8, routing 16.3, the two ECO rounds 23.1, finish, GDS and views 2.7.
The change, its finish and views 19 min beside the top's sign-off. DRC took
1,524 s at the top and 1,332 s on the changed top. The machine is faster than
the one of ``release_3`` (2 h 48 min with a second build beside it).

CI
--

``bash .ci/run`` in a fresh clone of d64ed59 with an empty ``HOME`` ended
with ``13 passed, 0 failed`` after 586 s, beside this run. The same on
27f62f9 took 664 s beside ``release_4`` and ``repeat_4``.
