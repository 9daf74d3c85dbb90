release_3: make signoff RELEASE=1 of commit 9c836b7, release 1.0.1
===================================================================

``make signoff RELEASE=1`` in a fresh clone of commit 9c836b7 with an empty
``build/`` folder, started at 21:27 and ended at 00:15 with exit status 0,
after 10,077 s (2 h 48 min). The sign-off command ran with its release bars
and without ``--record``, so that its ``record`` check compared each level's
figures with the table of sign-off figures. A second clean clone of the same
commit built both levels beside it for the comparison of ``repeat_1.rst``,
so the machine carried two builds for the first two hours.

The commit differs from release 1.0's build (``release_2``, commit 1c96023)
in three commits: mirroring in a session of its own at placement and clock
tree (9fee70a, ``repeat_1.rst``), the ECO rounds' placement and their stop on
router markers (7ac7789, ``top_eco_channels.rst``), and the plain hand-off
SDC with ``make handoff-timing`` after each level's sign-off, together with
flat timing's sequential libraries (9c836b7).

Result
------

::

    SIGNOFF PASS aic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS aic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: every step passed

The ``record`` check passed at both levels (15 of 15 figures at the tile, 16
of 16 at the top). Every project script passed:

::

    PASS  aic_tile hand-off timing within 1 ps of sign-off in 12 rows, 55056 ends compared
    PASS  aic_top hand-off timing within 1 ps of sign-off in 12 rows, 97971 ends compared
    scan-shift: 27 of 27 chains passed
    four-state: aic_top: PASS, report build/aic_top/reports/four_state.rpt
    flat-timing: PASS  flat timing at the slow corner, func slow  setup WNS 14.6 ps TNS 0.0 ps  hold WNS 17.4 ps TNS 0.0 ps, shift slow  setup WNS 5543.6 ps TNS 0.0 ps  hold WNS 17.4 ps TNS 0.0 ps
    flat-timing: PASS  flat timing at the fast corner, func fast  setup WNS 220.9 ps TNS 0.0 ps  hold WNS 4.0 ps TNS 0.0 ps, shift fast  setup WNS 5727.4 ps TNS 0.0 ps  hold WNS 4.0 ps TNS 0.0 ps
    clock_skew: 0 failures, report build/aic_top/reports/clock_skew.rpt
    PASS  register file and chain report, worst read setup 295.3 ps, hop setup 238.6 ps, chain end setup 630.5 ps, hop hold 23.4 ps, chain end hold 10.3 ps
    view-error: build/aic_top/reports/view_error.rpt written

The top's area report passed, and so did the tile's scan-shift (2 of 2
chains), four-state and area reports.

The tile is byte for byte the tile of release 1.0 from the clock tree stage
on: database, GDS, netlist, abstract and the three Liberty views, SPEF date
lines aside. Its figures are therefore those of ``release_2``, and its worst
paths those of ``closure_1.rst``. The top is a new layout. Its clock tree
stage mirrored 6,945 cells (``release_2``: 6,946), its first ECO round moved
35 cells out of the channels and routed to 0 markers, and the second moved 2
and routed to 0 markers.

.. list-table:: Top figures
   :header-rows: 1

   * - Figure
     - ``release_2`` (1.0)
     - ``release_3`` (1.0.1)
   * - setup at SS, sign-off
     - +22.2 ps
     - +20.5 ps
   * - hold at FF, sign-off
     - +4.0 ps
     - +4.0 ps
   * - setup at SS, flat
     - +15.8 ps
     - +14.6 ps
   * - hold at FF, flat; chain end
     - +4.0 ps; +12.4 ps
     - +4.0 ps; +10.3 ps
   * - shift hold at SS, flat
     - +25.5 ps (kit's sequential libraries)
     - +17.4 ps (clock gate condition removed)
   * - clock insertion and skew at SS
     - 520.7 ps, 63.3 ps
     - 521.8 ps, 66.8 ps
   * - clock insertion and skew at FF
     - 381.8 ps, 74.7 ps
     - 381.1 ps, 75.2 ps
   * - IR drop (estimate)
     - 2.057%
     - 2.059%
   * - power (estimate)
     - 93.43 mW
     - 93.43 mW
   * - wire length
     - 301,578 um
     - 301,631 um
   * - top's own standard cells
     - 15,523
     - 15,490
   * - cell area (sign-off)
     - 2,510.3 um2
     - 2,508.4 um2

The worst setup path at SS runs from the ``img_ready`` port, whose budget
counts from the registers' mean clock arrival, to the output stage. The
sign-off report's ``slack`` items give:

::

    setup/func/SS | 0.020502 ns (at least 0), img_ready to u_output_stage/retired[3]$_SDFFE_PN0P_/D
    hold/func/FF  | 0.004045 ns (at least 0), u_window/g_stage[2].word[40]$_DFF_P_/QN to u_window/g_stage[3].word[38]$_DFF_P_/SI

The worst hold end is a scan input in the window, repaired to the ECO's hold
margin of 4 ps.

The views step corrected two clock tree path figures of the top's slow view
and none of the tile's. ``make view-error`` then reads the views' clock
tree paths within 2.8 ps of the flat arrivals, and the outputs up to 15.5 ps
late for hold at FF (``scan_out``; 14.2 ps on ``img_valid``):

::

      corner   view min  flat min  view max  flat max
      slow        387.3     390.1     475.8     475.8
      fast        267.1     267.1     352.8     353.4

Hand-off
--------

``make handoff`` wrote six plain SDC files for each level, and ``make
handoff-timing`` read the hand-off netlist, SPEF, views and those files in a
plain OpenSTA session. Every one of the 24 rows, setup and hold in each mode
at SS, TT and FF, equals the sign-off's figure to 0.001 ps. At the top::

    func   setup  SS          20.502      20.502        +0.000   8207        0.001
    func   hold   FF           4.045       4.045        +0.000   8123        0.001
    shift  setup  SS        5549.503    5549.503        +0.000   8205        0.001
    shift  hold   FF           4.045       4.045        +0.000   8122        0.001

Other checks on this build
--------------------------

After the run, ``make test-handoff-timing`` at both levels and ``make
test-flat-timing`` ran on this build, each planting its faults in copies.
Each caught every fault: a port delay moved by 10 ps in a plain SDC, a
sign-off figure moved by 10 ps, a missing sign-off report and an SDC that
still sources the helper, at both levels, and the missing tile parasitics,
an unannotated tile net and a tile clock 40 buffers late in flat timing.
The sign-off's ``slack``, ``placement``, ``size``, ``routing`` and ``power``
checks ran again with ``--record`` on this build, and wrote the top's moved
figures into ``runs/signoff.csv`` (setup slack 0.022245 to 0.020502 ns, hold
slack 0.004041 to 0.004045 ns, cell area 2,510.28 to 2,508.37 um2, wire
length 301,578 to 301,631 um, power 93.4271 to 93.4268 mW). After release, the ``drc`` check alone ran with ``--seed 2`` on this
build's top and passed on another draw of 203 of the 1,012 windows (1,746 s).
Some windows of the two draws may be the same.

Run time
--------

Tile from synthesis to views 40 min. Top synthesis to placement 15 min,
clock tree 4.8, routing 28.0, the two ECO rounds 35.9, finish, GDS and views
4.4. The top's sign-off command and own scripts took 37 min (its DRC 2,193
s).

CI
--

``bash .ci/run`` in a fresh clone of the release commit 9438b6a with an
empty ``HOME`` ended with ``11 passed, 0 failed`` after 868 s. Its steps
include the sign-off command's lock, design, bench, coverage and mutant
checks of both levels on the bench of the release commit, which adds the
probes and the core-reset stimulus to the bench that ``release_3`` judged,
and ``make test-gate-mutants`` (301 s).
