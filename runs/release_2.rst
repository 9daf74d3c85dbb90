release_2: make signoff RELEASE=1 of commit 1c96023, release 1.0
=================================================================

``make signoff RELEASE=1`` in a fresh clone of commit 1c96023 with an empty
``build/`` folder, started at 14:51 and ended at 17:44 with exit status 0,
after 10,376 s (2 h 53 min). The sign-off command ran with its release bars,
under which nothing may be open, and without ``--record``, so that its
``record`` check compared each level's figures with the table of sign-off
figures. The commit differs from ``closure_2``'s build in the views step,
which corrects the clock tree paths of a level with hardened blocks inside,
in ``make view-error`` joining the top's own scripts, and in the ECO's
handling of DRT-1231 (run record of ``release_1``), which this run did not
meet. Release 1.0 is built from this commit.

Result
------

::

    SIGNOFF PASS aic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS aic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: every step passed

Every project script passed:

::

    scan-shift: 27 of 27 chains passed
    four-state: aic_top: PASS
    area-report: PASS, build/aic_top/reports/area_report.rpt
    flat-timing: PASS  flat timing at the slow corner, func slow  setup WNS 15.8 ps TNS 0.0 ps  hold WNS 19.8 ps TNS 0.0 ps, shift slow  setup WNS 5550.3 ps TNS 0.0 ps  hold WNS 25.5 ps TNS 0.0 ps
    flat-timing: PASS  flat timing at the fast corner, func fast  setup WNS 220.5 ps TNS 0.0 ps  hold WNS 4.0 ps TNS 0.0 ps, shift fast  setup WNS 5761.5 ps TNS 0.0 ps  hold WNS 4.7 ps TNS 0.0 ps
    clock_skew: 0 failures
    PASS  register file and chain report, worst read setup 295.3 ps, hop setup 230.4 ps, chain end setup 605.7 ps, hop hold 22.7 ps, chain end hold 12.4 ps
    view-error: build/aic_top/reports/view_error.rpt written

The tile's scan-shift (2 of 2 chains), four-state and area reports passed as
well.

Both layouts are byte for byte those of ``closure_2``. That holds for the
tile's GDS, LEF, three Liberty views, netlist and database, and for the top's
placed, clock tree, routed, ECO and final databases, GDS and netlist. The
SPEFs differ only in their date lines. The top's clock tree stage mirrored
6,946 cells, as in ``closure_2``, so this time it repeated (run record of
``top_cts_mirror``). The sign-off figures therefore equal those of
``closure_2``, which the ``record`` check confirms, and the worst paths are
those of the run records of ``closure_1`` (tile) and ``closure_2`` (top).
The layout picture drawn from this run's database matches the committed one
pixel for pixel.

The views step corrected four clock tree path figures of the top and none of
the tile:

::

    views: clk max_clock_tree_path cell_rise 245.018 replaced by 352.319      (fast)
    views: clk max_clock_tree_path cell_fall 266.113 replaced by 381.073      (fast)
    views: clk min_clock_tree_path cell_rise 285.121 replaced by 388.581      (slow)
    views: clk min_clock_tree_path cell_fall 311.866 replaced by 423.578      (slow)

``make view-error`` compares the corrected figures with the flat clock
arrivals (derates off on both sides):

::

      corner   view min  flat min  view max  flat max
      slow        388.6     392.2     474.4     475.0
      fast        268.0     268.0     352.3     354.1

The same report gives the views' port errors of ``closure_2`` again, since
the layout is the same: outputs up to 15.2 ps optimistic for hold at FF
(``scan_out``).

Other checks on the same layouts
--------------------------------

- The sign-off DRC samples 203 of the top's 1,012 windows. A run of the
  ``drc`` check alone with ``--seed 2`` on ``closure_2``'s top, whose GDS
  this run repeats, passed on another draw of 203 windows (3,638 s).
- The project's planted-fault tests ran on ``closure_2``'s build, which
  this run repeats: ``make test-scan-shift``, ``test-four-state`` at both
  levels, ``test-area-report`` (5 faults), ``test-check-floorplan`` at both
  levels, ``test-flat-timing`` (3 faults), ``test-clock-skew`` and
  ``test-rf-report`` (4 faults). Each caught every fault it plants. CI runs
  ``test-rf-report`` and ``test-view-error`` (5 faults).

Run time
--------

Tile from synthesis to views 41 min. Top synthesis to placement 11 min,
clock tree 4.9, routing 28.1, the two ECO rounds 39.0, finish, GDS and views
4.8. The top's sign-off command and own scripts took 44 min (its DRC 2,632
s). The machine carried CI and scratch runs for the first hour.

CI
--

CI at commit 1c96023's scripts (the same as the release commit's) passed in
a fresh clone of b7538fb with an empty ``HOME``: ``10 passed, 0 failed``
after 945 s, the report scripts' fault tests included. ``bash .ci/run`` in a fresh clone of the release commit fecf1de with an
empty ``HOME`` ended with ``10 passed, 0 failed`` after 727 s.
